# ============================================================================
# pins.tcl : pin placement by interface and the pin order file
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set ::die_width  [ord::dbu_to_microns [$die xMax]]
set ::die_height [ord::dbu_to_microns [$die yMax]]

# Pins sit on tracks: M4 across the west and east edges, M5 across the north
# and south edges, both at 0.048 um pitch from 0.012 um.
set ::track_offset 0.012
set ::track_pitch  0.048

proc on_track {value} {
    set steps [expr {round(($value - $::track_offset) / $::track_pitch)}]
    return [expr {$::track_offset + $steps * $::track_pitch}]
}

proc expand_bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Every port of the design is placed once; a port missing here stops the step.
set ::placed_pins {}
set ::order_lines {}

proc place_row {edge pins start pitch} {
    set layer [expr {$edge in {west east} ? "M4" : "M5"}]
    set index 0
    foreach pin $pins {
        if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} {
            error "pins: no port $pin"
        }
        set along [on_track [expr {$start + $index * $pitch}]]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $::die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $::die_height] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        lappend ::placed_pins $pin
        lappend ::order_lines [format "%-6s %4d  %-18s %9.3f %9.3f" $edge $index $pin {*}$location]
        incr index
    }
}

# ---------------------------------------------------------------- ingest, west edge
# The ingest pins span the west edge above the codeword buffer band, with
# each hard bit beside its reliability flag.
set ingest_pins [list in_valid in_ready in_first {*}[expand_bus in_id 8]]
for {set bit 0} {$bit < 64} {incr bit} {
    lappend ingest_pins "in_hard\[$bit\]" "in_rel\[$bit\]"
}
set band_top [expr {0.36 * $::die_height}]
set span_top [expr {$::die_height - 2.0}]
set ingest_pitch [expr {($span_top - $band_top) / [llength $ingest_pins]}]
place_row west $ingest_pins $band_top $ingest_pitch

# ---------------------------------------------------------------- output, east edge
set output_pins [list out_valid out_ready out_first out_last {*}[expand_bus out_id 8] \
    {*}[expand_bus out_status 8] {*}[expand_bus out_data 64]]
set output_pitch [expr {($span_top - $band_top) / [llength $output_pins]}]
place_row east $output_pins $band_top $output_pitch

# ---------------------------------------------------------------- AXI4-Lite, north edge centre
set axi_pins [list {*}[expand_bus s_axi_awaddr 12] s_axi_awvalid s_axi_awready \
    {*}[expand_bus s_axi_wdata 32] {*}[expand_bus s_axi_wstrb 4] s_axi_wvalid s_axi_wready \
    {*}[expand_bus s_axi_bresp 2] s_axi_bvalid s_axi_bready \
    {*}[expand_bus s_axi_araddr 12] s_axi_arvalid s_axi_arready \
    {*}[expand_bus s_axi_rdata 32] {*}[expand_bus s_axi_rresp 2] s_axi_rvalid s_axi_rready]
set axi_pitch 0.24
set axi_start [expr {$::die_width / 2 - $axi_pitch * ([llength $axi_pins] - 1) / 2}]
place_row north $axi_pins $axi_start $axi_pitch

# ---------------------------------------------------------------- clock, resets and scan, southwest corner
set corner_pins [list clk axi_phase rst_n axi_rst_n scan_en {*}[expand_bus scan_in 8] {*}[expand_bus scan_out 8]]
place_row south $corner_pins 3.0 0.864

# ---------------------------------------------------------------- completeness and order file
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $::placed_pins} {
        error "pins: port [$bterm getName] has no place"
    }
}

set order_file [open $::env(REPORTS_DIR)/pin_order.txt w]
puts $order_file [format "%-6s %4s  %-18s %9s %9s" edge index pin x_um y_um]
puts $order_file [join $::order_lines "\n"]
close $order_file
puts "pins: [llength $::placed_pins] ports placed"
