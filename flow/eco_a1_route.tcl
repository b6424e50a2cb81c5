# ============================================================================
# eco_a1_route.tcl : nets of the metal patch routed on M2 to M4
# ============================================================================

# Every other net turns special here, so the router takes its wires as fixed
# shapes and can change neither them nor their layers. Only the patch's
# nets are routed, between M2 and M4: new nets and nets routed again whole
# have no wires, and the others keep theirs and get branches to their new
# pins. This session works on a scratch copy of the patched layout, and
# only the patch's nets go back into it.
set eco_dir $::env(ECO_DIR)
set started [clock seconds]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $eco_dir/patched_trimmed.def
set block [ord::get_db_block]

set file [open $eco_dir/touched_nets.txt]
set touched [split [string trim [read $file]] \n]
close $file

# ---------------------------------------------------------------- branches
# A net that keeps its wires is held like the others here. The pins that
# it gained move to a branch net, with the nearest of its own cell pins as
# the tap where the branch meets its wires; in the layout the branch and
# the net are one, joined at the tap.
set kept {}
set file [open $eco_dir/gained_pins.txt]
foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line name inst_name pin_name
    dict lappend kept $name [[$block findInst $inst_name] findITerm $pin_name]
}
close $file

proc centre_of {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set branches {}
set index 0
dict for {name gained} $kept {
    set net [$block findNet $name]
    set points [lmap iterm $gained { centre_of $iterm }]
    set target_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set target_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set tap ""
    foreach iterm [$net getITerms] {
        if {$iterm in $gained} continue
        lassign [centre_of $iterm] x y
        set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$tap eq "" || $cost < [lindex $tap 1]} { set tap [list $iterm $cost] }
    }
    if {$tap eq ""} { error "eco_a1_route: $name has no cell pin to tap" }
    set branch [odb::dbNet_create $block "eco_a1_branch_$index"]
    $branch setSigType SIGNAL
    foreach iterm [concat $gained [list [lindex $tap 0]]] {
        $iterm disconnect
        $iterm connect $branch
    }
    dict set branches [$branch getName] $name
    lappend touched [$branch getName]
    incr index
}
set file [open $eco_dir/branches.txt w]
dict for {branch name} $branches { puts $file "$branch $name" }
close $file

# ---------------------------------------------------------------- held nets
set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set shapes 0
set routed [lmap name $touched { expr {[dict exists $kept $name] ? [continue] : $name} }]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} continue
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
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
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

# ---------------------------------------------------------------- places to avoid
# A rule violation found on the spliced layout in an earlier round gets a
# blockage of one track around it on its layer.
set avoided 0
if {[file exists $eco_dir/avoid.txt]} {
    set tech [[ord::get_db] getTech]
    set file [open $eco_dir/avoid.txt]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        set margin [$layer getPitch]
        odb::dbObstruction_create $block $layer \
            [expr {round($x1 * 1000) - $margin}] [expr {round($y1 * 1000) - $margin}] \
            [expr {round($x2 * 1000) + $margin}] [expr {round($y2 * 1000) + $margin}]
        incr avoided
    }
    close $file
}
puts "eco_a1_route: $avoided places avoided"

# ---------------------------------------------------------------- routing
set_routing_layers -signal M2-M4
global_route -verbose
set report $eco_dir/route_drc.rpt
detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M4 -droute_end_iter 40 -verbose 1

# Violations between held shapes alone come from splitting regular wires
# into special shapes and are not counted; nor are those between a branch
# and its own net.
set file [open $report]
set text [read $file]
close $file
set violations 0
set listed [regexp -all {violation type} $text]
foreach item [lrange [split [string map [list "violation type" \x01] $text] \x01] 1 end] {
    set sources [lmap {- net} [regexp -all -inline {net:(\S+)} $item] { set net }]
    set routed_sources [lmap net $sources { expr {$net in $routed ? $net : [continue]} }]
    if {![llength $routed_sources]} continue
    if {[llength [lsort -unique [lmap net $sources {
            expr {[dict exists $branches $net] ? [dict get $branches $net] : $net} }]]] == 1} continue
    incr violations
    puts "eco_a1_route: violation [string range [string map {\n { }} $item] 0 200]"
}
if {$listed == 0 && [string trim $text] ne ""} {
    error "eco_a1_route: cannot read the router's violation report $report"
}
puts "eco_a1_route: $violations violations on the routed nets, [expr {$listed - $violations}] others in held shapes ([expr {[clock seconds] - $started}] s)"
if {$violations} { error "eco_a1_route: $violations routing violations on the routed nets, see $report" }

foreach name $routed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} { error "eco_a1_route: $name has no route" }
}
write_def $eco_dir/routed_scratch.def
