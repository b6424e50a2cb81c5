# ============================================================================
# layout_picture.tcl : small picture of the final layout
# ============================================================================

# Usage: LAYOUT_DEF=DEF PICTURE=PNG openroad -no_init scripts/layout_picture.tcl
# with QT_QPA_PLATFORM=offscreen.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_32x46} {
    read_lef $platform/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros and pins only: wires and fill would hide the floorplan at
# this size.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Pin Markers" visible true
save_image -width 800 $::env(PICTURE)
exit
