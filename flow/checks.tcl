# Flow checks that CI holds the placed design to
source flow/setup.tcl
load_stage $env(CHECK_STAGE)

set block [ord::get_db_block]
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# Unconstrained endpoints and unclocked registers in each mode
foreach mode {func shift} {
    set_mode $mode
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay }
    if {[string trim $text] ne ""} { fail "constraints of mode $mode:\n$text" }
}
set_mode func

# Macros: placed and fixed, inside the core, apart from each other and from rows
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach other $macros {
        set far [$other getBBox]
        if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$box xMin] < [$rbox xMax] && [$rbox xMin] < [$box xMax] && [$box yMin] < [$rbox yMax] && [$rbox yMin] < [$box yMax]} {
            fail "$name overlaps row [$row getName]"
            break
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 7} { fail "found [llength $macros] macros, expected 7" }

# Supply pins of every instance on their supply nets, and both grids whole
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "[$inst getName]/[[$term getMTerm] getName] is not on a $type net"
        }
    }
}
# Before legalization the cells stand off the rails, so the grid is checked as
# at the floorplan.
set legal [expr {$env(CHECK_STAGE) ni {gpl}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $work/checks_$net.rpt {*}[expr {$legal ? "" : "-floorplanning"}]} message]} {
        fail "power grid $net: $message"
    }
}

if {$failures > 0} {
    puts "$failures flow checks failed"
    exit 1
}
puts "flow checks passed"
