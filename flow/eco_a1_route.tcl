# ============================================================================
# eco_a1_route.tcl : nets of the metal patch routed on M2 to M4
# ============================================================================

# Every other net turns special here, so the router takes its wires as fixed
# shapes and can change neither them nor their layers. Only the patch's
# nets are routed, between M2 and M4. This session works on a scratch copy
# of the patched layout, and only the patch's nets go back into it.
set eco_dir $::env(ECO_DIR)
set started [clock seconds]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $eco_dir/patched.def
set block [ord::get_db_block]

set file [open $eco_dir/touched_nets.txt]
set touched [split [string trim [read $file]] \n]
close $file

# ---------------------------------------------------------------- held nets
set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set point [$path_shape cget -point]
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] ROUTED
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] ROUTED
                }
                incr shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_a1_route: $held nets held with $shapes shapes, [llength $touched] to route ([expr {[clock seconds] - $started}] s)"

# ---------------------------------------------------------------- routing
set_routing_layers -signal M2-M4
global_route -verbose
set report $eco_dir/route_drc.rpt
detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M4 -droute_end_iter 40 -verbose 1

set file [open $report]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
    error "eco_a1_route: cannot read the router's violation report $report"
}
puts "eco_a1_route: router DRC violations $violations ([expr {[clock seconds] - $started}] s)"
if {$violations} { error "eco_a1_route: $violations routing violations left, see $report" }

foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} { error "eco_a1_route: $name has no route" }
}
write_def $eco_dir/routed_scratch.def
