# Abstract, parasitics and mode constraints of the routed block for integration
source flow/setup.tcl
set out $env(HANDOFF_DIR)

set clock_tree_built 1
load_stage final

# Abstract
# Every layer that the block uses is blocked over the die, because the top
# routes no signal across the block and needs only the pins.
write_abstract_lef -bloat_occupied_layers $out/tfe.lef

# The M9 obstruction is cut open over the supply straps, which are the block's
# supply pins. A cluster strap laid on a pin would otherwise overlap the
# obstruction.
set block [ord::get_db_block]
set die [$block getDieArea]
set columns {}
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M9"} { lappend columns [list [$box xMin] [$box xMax]] }
        }
    }
}
if {![llength $columns]} { error "no supply pin on M9 to leave open" }

set x [$die xMin]
set blocked {}
foreach column [lsort -integer -index 0 $columns] {
    lassign $column low high
    if {$low > $x} { lappend blocked [list $x $low] }
    set x [expr {max($x, $high)}]
}
if {$x < [$die xMax]} { lappend blocked [list $x [$die xMax]] }
set rects ""
foreach span $blocked {
    set corners [lmap value [list [lindex $span 0] [$die yMin] [lindex $span 1] [$die yMax]] {
        format %.4f [ord::dbu_to_microns $value]
    }]
    append rects "     RECT  [join $corners { }] ;\n"
}

set channel [open $out/tfe.lef]
set abstract [read $channel]
close $channel
set obstruction [string first "\n  OBS\n" $abstract]
if {$obstruction < 0 || ![regexp -start $obstruction -indices {\n    LAYER M9 ;\n((?:     RECT [^\n]*\n)+)} $abstract -> found]} {
    error "no M9 obstruction in $out/tfe.lef"
}
set abstract [string replace $abstract [lindex $found 0] [lindex $found 1] $rects]
set channel [open $out/tfe.lef w]
puts -nonewline $channel $abstract
close $channel

# Parasitics
# The platform's rules hold one process model, so the SS, TT and FF files
# carry the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $out/tfe_$corner.spef
}

# Modes
set_propagated_clock [all_clocks]
foreach mode {func shift} {
    write_sdc -mode $mode $out/tfe_$mode.sdc
}
