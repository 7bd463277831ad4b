# Leakage recovery: cells with slack to a higher threshold flavour of the same footprint
set started [clock seconds]
source flow/setup.tcl
source flow/report.tcl
source flow/corners.tcl
source tools/layout_hooks.tcl
load_stage_corners eco
read_modes_after_tree
set_propagated_clock [all_clocks]
early_inputs

define_process_corner -ext_model_index 0 X
extract_for_timing $platform/rcx_patterns.rules

# Loop and hop registers
# They are the registers of the closure reports: the stems come from the
# same make variables, and the hop patterns from the report script itself.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc literal {text} { regsub -all {[^A-Za-z0-9_]} $text {\\&} }

set channel [open scripts/closure_paths.tcl]
set lines [split [read $channel] \n]
close $channel
set first [lsearch -regexp $lines {^\s*set risks \{}]
if {$first < 0} { error "scripts/closure_paths.tcl has no list of hops" }
set command ""
foreach line [lrange $lines $first end] {
    append command $line \n
    if {[info complete $command]} break
}
set hops [lindex $command 2]
if {[llength $hops] == 0 || [llength $hops] % 2} { error "cannot read the hops of scripts/closure_paths.tcl" }

set groups [list nco [format {^%s\[[0-9]+\]} [literal [setting CLOSURE_NCO_STEM]]]]
for {set lane 0} {$lane < [setting LANES]} {incr lane} {
    lappend groups lane$lane [format {^g_lane\[%d\]\.%s_[iq]\[[0-9]+\]} $lane [literal [setting CLOSURE_LANE_STEM]]]
}
lappend groups {*}$hops

set registers [all_registers -cells -edge_triggered]
set group_pins [dict create]
set strict_pins {}
foreach {name pattern} $groups {
    set pins {}
    foreach cell $registers {
        if {![regexp $pattern [get_full_name $cell]]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "D"} { lappend pins $pin }
        }
    }
    if {![llength $pins]} { error "group $name ($pattern) matched no register" }
    dict set group_pins $name $pins
    lappend strict_pins {*}$pins
}
set strict_endpoints [dict create]
foreach pin $strict_pins { dict set strict_endpoints $pin 1 }
set strict_cells [dict create]
foreach cell [get_fanin -to $strict_pins -only_cells] { dict set strict_cells [get_full_name $cell] 1 }

# Slacks
# A pin's slack is its worst over the four scenes, so setup at FF and hold
# in both modes are judged with SS.
proc slack {pin side} { get_property $pin slack_$side }

proc output_pins {cell} { get_pins -of_objects $cell -filter "direction == output" }

proc worst {pins side} {
    set result 1e30
    foreach pin $pins { set result [expr {min($result, [slack $pin $side])}] }
    return $result
}

proc group_slacks {} {
    set result [dict create]
    dict for {name pins} $::group_pins {
        dict set result $name [list [worst $pins max] [worst $pins min]]
    }
    return $result
}

proc scene_slacks {} {
    set result [dict create]
    foreach scene {ss_func ss_shift ff_func ff_shift} {
        set setup [lindex [scene_slack $scene max] 0]
        set hold [lindex [scene_slack $scene min] 0]
        if {$setup eq "" || $hold eq ""} { error "scene $scene has no timed endpoint" }
        dict set result $scene [list $setup $hold]
    }
    return $result
}

# Pins over their slew or capacitance limit
proc limit_violators {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {($count == 0) != ([llength $pins] == 0)} { error "read [llength $pins] limit violators where the timer counts $count" }
    return [lsort -unique $pins]
}

# Cells and leakage by flavour
# Leakage is each cell's own at SS, taps and fill aside.
proc flavour_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { return $flavour }
    return ""
}

proc flavour_totals {} {
    set scene [sta::find_scene ss_func]
    set result [dict create]
    foreach flavour {SL L R} { dict set result $flavour [list 0 0.0] }
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        set flavour [flavour_of $master]
        if {$flavour eq "" || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        lassign [dict get $result $flavour] count leakage
        set leakage [expr {$leakage + [lindex [sta::instance_power $cell $scene] 2]}]
        dict set result $flavour [list [incr count] $leakage]
    }
    return $result
}

# State before the swaps
set scenes_before [scene_slacks]
set groups_before [group_slacks]
set flavours_before [flavour_totals]
set violators_before [limit_violators]
set pin_before [dict create]
foreach cell [get_cells *] {
    foreach pin [output_pins $cell] { dict set pin_before $pin [slack $pin max] }
}
set endpoints [sta::endpoints]
set endpoints_before [dict create]
foreach pin $endpoints {
    dict set endpoints_before $pin [list [slack $pin max] [slack $pin min]]
}

# Candidates
# Registers stay as they are, because their clock pins load the tree. In a
# trial at LANES 6, SLVT to LVT swaps that took the SLVT registers along left
# the worst hold at FF at 11.98 ps, against 12.07 ps without them. The clock
# tree and gates, tie cells, taps, fill, the spares and the metal revision
# gates (all dont_touch) and the SRAMs are not touched either.
set original [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} $base]} continue
    if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
    if {[regexp {u_metal_revision\.} [get_full_name $cell]]} continue
    set clocked 0
    foreach pin [output_pins $cell] {
        if {[llength [get_property $pin clocks]]} { set clocked 1 }
    }
    if {$clocked} continue
    dict set original $cell $flavour
}

# Setup floors at SS, in this extraction, which read up to 4.1 ps optimistic
# against sign-off. An endpoint below its floor before the stage keeps the
# slack it had, within the loss below.
# Every endpoint keeps 25 ps, so at least 20.9 ps at sign-off.
set setup_floor 25
# Below its floor an endpoint may lose a fraction of a picosecond to swaps
# off its path, which change the slews and loads that the timer sees there.
set below_floor_loss 0.5
# The one-cycle loops take no timing exception and the hops cross the die to
# every lane, so their paths keep 80 ps.
set loop_floor 80

proc floor_of {cell} {
    expr {[dict exists $::strict_cells [get_full_name $cell]] ? $::loop_floor : $::setup_floor}
}

# Pins that a swap can slow: the cell's outputs, and the outputs of the
# gates that it drives, whose output slew is the worst over their inputs
proc watched_pins {cell} {
    set pins {}
    foreach pin [output_pins $cell] {
        lappend pins [list $pin [floor_of $cell]]
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set gate [get_property $load instance]
            if {[get_property $gate is_sequential] || [get_property $gate is_macro]} continue
            foreach output [output_pins $gate] { lappend pins [list $output [floor_of $gate]] }
        }
    }
    return $pins
}

set masters [dict create]
proc master_of {name} {
    if {![dict exists $::masters $name]} {
        set cells [get_lib_cells */$name]
        if {![llength $cells] || [[ord::get_db] findMaster $name] eq "NULL"} { error "no cell $name in the libraries" }
        dict set ::masters $name [lindex $cells 0]
    }
    dict get $::masters $name
}

proc swap {cell flavour} {
    regsub {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] _ASAP7_75t_$flavour name
    replace_cell $cell [master_of $name]
}

# Loops first
# A loop register under its floor gets faster twins on its worst path, one
# flavour step a cell (RVT to LVT, LVT to SLVT), before any swap to a slower
# one. A step stays if the drivers of the cell's inputs keep their floor or
# their slack, and its outputs keep the hold margin or their hold slack.
set loop_pins {}
dict for {name pins} $group_pins {
    if {[regexp {^(nco|lane[0-9]+)$} $name]} { lappend loop_pins {*}$pins }
}

proc faster_of {flavour} { dict get {R L L SL SL {}} $flavour }

proc speed_cell {cell} {
    set master [get_property $cell ref_name]
    set flavour [flavour_of $master]
    if {$flavour eq "" || [faster_of $flavour] eq ""} { return 0 }
    if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} { return 0 }
    if {[regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} $master]} { return 0 }
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} { return 0 }
    set watched {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} continue
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            lappend watched [list $driver max [slack $driver max] [floor_of [get_property $driver instance]]]
        }
    }
    foreach output [output_pins $cell] {
        lappend watched [list $output min [slack $output min] $::hold_floor]
    }
    swap $cell [faster_of $flavour]
    foreach entry $watched {
        lassign $entry pin side before floor
        if {[slack $pin $side] < min($before, $floor)} {
            swap $cell $flavour
            return 0
        }
    }
    return 1
}

set hold_floor 12
set sped 0
for {set round 0} {$round < 8} {incr round} {
    set changed 0
    foreach pin $loop_pins {
        if {[slack $pin max] >= $loop_floor} continue
        set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
        if {$path eq ""} continue
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} continue
            if {[slack $pin max] >= $loop_floor} break
            incr changed [speed_cell [get_property $point_pin instance]]
        }
    }
    incr sped $changed
    if {!$changed} break
}
set loops_sped [worst $loop_pins max]
puts "loops: $sped faster twins, worst loop register at $loops_sped ps"

# The swaps judge each pin against its slack after this step.
foreach cell [get_cells *] {
    foreach pin [output_pins $cell] { dict set pin_before $pin [slack $pin max] }
}
foreach pin $endpoints {
    dict set endpoints_before $pin [list [slack $pin max] [slack $pin min]]
}

# Swaps, one cell at a time
# The cells go in order of their margin over the floor. A swap stays only if
# every watched pin keeps its floor or, below it, its slack before the stage.
proc recover {cells from to} {
    set ranked {}
    foreach cell $cells {
        if {[flavour_of [get_property $cell ref_name]] ne $from} continue
        lappend ranked [list $cell [expr {[worst [output_pins $cell] max] - [floor_of $cell]}]]
    }
    set kept 0
    foreach item [lsort -real -decreasing -index 1 $ranked] {
        set cell [lindex $item 0]

        # Under 1 ps above its floor a cell has no room for the slower twin.
        if {[worst [output_pins $cell] max] - [floor_of $cell] < 1.0} continue

        set watched [watched_pins $cell]
        swap $cell $to
        set good 1
        foreach entry $watched {
            lassign $entry pin floor
            if {[slack $pin max] < min([dict get $::pin_before $pin], $floor)} {
                set good 0
                break
            }
        }
        if {$good} { incr kept } else { swap $cell $from }
    }
    puts "$from to $to: [llength $ranked] tried, $kept swapped, [expr {[clock seconds] - $::started}] s"
}

set slvt {}
set lvt {}
dict for {cell flavour} $original {
    if {$flavour eq "SL"} { lappend slvt $cell } else { lappend lvt $cell }
}
recover $slvt SL L
recover $lvt L R
recover $slvt L R

# Endpoints checked
# Setup against the floors and hold against the margin, on every endpoint.
# A setup miss takes back the swapped gates of its worst path and the
# swapped drivers of their inputs, whose slew the gates pass on. A hold miss
# takes back the swapped loads of the path's nets, whose input pins, smaller
# than their faster twins', speed those nets up. The check then runs again.
proc swapped {cell} {
    expr {[dict exists $::original $cell] && [flavour_of [get_property $cell ref_name]] ne [dict get $::original $cell]}
}

proc revert {cell} {
    swap $cell [dict get $::original $cell]
}

# Hold keeps the margin of the routed repair.
set hold_margin 12

proc endpoint_misses {} {
    set misses {}
    foreach pin $::endpoints {
        lassign [dict get $::endpoints_before $pin] setup hold
        set floor [expr {[dict exists $::strict_endpoints $pin] ? $::loop_floor : $::setup_floor}]
        if {[slack $pin max] < min($setup - $::below_floor_loss, $floor)} { lappend misses [list $pin max] }
        if {[slack $pin min] < min($hold, $::hold_margin)} { lappend misses [list $pin min] }
    }
    return $misses
}

proc path_suspects {pin side} {
    set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
    if {$path eq ""} { return {} }
    set pins {}
    set gates [dict create]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        lappend pins $pin
        dict set gates [get_property $pin instance] 1
    }
    set suspects {}
    if {$side eq "max"} {
        foreach pin $pins {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_property $load instance]
                if {![dict exists $gates $cell] && [swapped $cell]} { lappend suspects $cell }
            }
        }
        foreach gate [dict keys $gates] {
            if {[swapped $gate]} { lappend suspects $gate }
            foreach input [get_pins -of_objects $gate -filter "direction == input"] {
                set net [get_nets -quiet -of_objects $input]
                if {$net eq ""} continue
                foreach driver [get_pins -of_objects $net -filter "direction == output"] {
                    set cell [get_property $driver instance]
                    if {[swapped $cell]} { lappend suspects $cell }
                }
            }
        }
    } else {
        foreach pin $pins {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_property $load instance]
                if {![dict exists $gates $cell] && [swapped $cell]} { lappend suspects $cell }
            }
        }
    }
    return $suspects
}

proc limit_suspects {name} {
    set pin [get_pins $name]
    set suspects {}
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_property $driver instance]
        if {[swapped $cell]} { lappend suspects $cell }
    }
    return $suspects
}

set reverted 0
for {set round 0} {$round < 5} {incr round} {
    set misses [endpoint_misses]
    set new_violators {}
    foreach name [limit_violators] {
        if {$name ni $violators_before} { lappend new_violators $name }
    }
    puts "check $round: [llength $misses] endpoint misses, [llength $new_violators] new limit violators"
    if {![llength $misses] && ![llength $new_violators]} break
    set suspects {}
    foreach miss $misses { lappend suspects {*}[path_suspects {*}$miss] }
    foreach name $new_violators { lappend suspects {*}[limit_suspects $name] }
    foreach cell [lsort -unique $suspects] {
        revert $cell
        incr reverted
    }
}

# State after the swaps
set scenes_after [scene_slacks]
set groups_after [group_slacks]
set flavours_after [flavour_totals]
set swaps [dict create SL-L 0 SL-R 0 L-R 0]
dict for {cell flavour} $original {
    set now [flavour_of [get_property $cell ref_name]]
    if {$now ne $flavour} { dict incr swaps $flavour-$now }
}

# SLVT and LVT cells left alone by rule: the clock tree and gates, and the registers
set scene [sta::find_scene ss_func]
set apart [dict create clock {0 0.0} registers {0 0.0}]
foreach cell [get_cells *] {
    if {[flavour_of [get_property $cell ref_name]] ni {SL L}} continue
    set kind ""
    if {[get_property $cell is_clock_gate]} {
        set kind clock
    } elseif {[get_property $cell is_sequential]} {
        set kind registers
    } else {
        foreach pin [output_pins $cell] {
            if {[llength [get_property $pin clocks]]} { set kind clock }
        }
    }
    if {$kind eq ""} continue
    lassign [dict get $apart $kind] count leakage
    dict set apart $kind [list [incr count] [expr {$leakage + [lindex [sta::instance_power $cell $scene] 2]}]]
}

# Margins of the stage
set failures {}
dict for {scene before} $scenes_before {
    lassign $before setup hold
    lassign [dict get $scenes_after $scene] setup_after hold_after
    if {$setup_after < min($setup - $below_floor_loss, $setup_floor)} { lappend failures "$scene setup $setup_after ps" }
    if {$hold_after < min($hold, $hold_margin)} { lappend failures "$scene hold $hold_after ps" }
}
dict for {name before} $groups_before {
    lassign $before setup hold
    lassign [dict get $groups_after $name] setup_after hold_after
    if {$setup_after < min($setup - $below_floor_loss, $loop_floor)} { lappend failures "$name setup $setup_after ps" }
    if {$hold_after < min($hold, $hold_margin)} { lappend failures "$name hold $hold_after ps" }
}
set misses [endpoint_misses]
if {[llength $misses]} { lappend failures "[llength $misses] endpoints below their floor or hold margin" }
foreach name [limit_violators] {
    if {$name ni $violators_before} { lappend failures "$name over its slew or capacitance limit" }
}

# Report
set names {SL SLVT L LVT R RVT}
set report [open $work/recover.rpt w]
puts $report [format "leakage recovery, LANES %s: %d swaps, %d taken back by the endpoint check, %d s" \
    [setting LANES] [expr {[dict get $swaps SL-L] + [dict get $swaps SL-R] + [dict get $swaps L-R]}] $reverted \
    [expr {[clock seconds] - $started}]]
puts $report [format "swaps     SLVT->LVT %6d  SLVT->RVT %6d  LVT->RVT %6d" \
    [dict get $swaps SL-L] [dict get $swaps SL-R] [dict get $swaps L-R]]
puts $report [format "loops     %d cells to a faster twin first, worst loop register %.2f ps after that step" $sped $loops_sped]
puts $report ""
puts $report "flavour      cells before   after   leakage at SS before     after (uW)"
set total_before 0.0
set total_after 0.0
foreach {flavour name} $names {
    lassign [dict get $flavours_before $flavour] count_before leakage_before
    lassign [dict get $flavours_after $flavour] count_after leakage_after
    set total_before [expr {$total_before + $leakage_before}]
    set total_after [expr {$total_after + $leakage_after}]
    puts $report [format "%-12s %12d %7d   %20.1f %9.1f" $name $count_before $count_after \
        [expr {$leakage_before * 1e6}] [expr {$leakage_after * 1e6}]]
}
puts $report [format "%-12s %12s %7s   %20.1f %9.1f" total "" "" [expr {$total_before * 1e6}] [expr {$total_after * 1e6}]]
lassign [dict get $apart clock] count leakage
puts $report [format "left alone: clock tree and gates %d cells, %.1f uW" $count [expr {$leakage * 1e6}]]
lassign [dict get $apart registers] count leakage
puts $report [format "left alone: registers %d cells, %.1f uW" $count [expr {$leakage * 1e6}]]
puts $report ""
puts $report "scene        setup WNS before   after   hold WNS before   after (ps)"
dict for {scene before} $scenes_before {
    lassign $before setup hold
    lassign [dict get $scenes_after $scene] setup_after hold_after
    puts $report [format "%-12s %16.2f %7.2f %15.2f %7.2f" $scene $setup $setup_after $hold $hold_after]
}
puts $report ""
puts $report "group (D pins, worst scene)   setup before   after   hold before   after (ps)"
dict for {name before} $groups_before {
    lassign $before setup hold
    lassign [dict get $groups_after $name] setup_after hold_after
    puts $report [format "%-16s %5d pins %15.2f %7.2f %13.2f %7.2f" $name [llength [dict get $group_pins $name]] \
        $setup $setup_after $hold $hold_after]
}
puts $report ""
puts $report [format "slew and capacitance violators: %d before, %d after" \
    [llength $violators_before] [llength [limit_violators]]]
foreach failure $failures { puts $report "FAIL $failure" }
close $report

set channel [open $work/recover.rpt]
puts [read -nonewline $channel]
close $channel

if {[llength $failures]} { error "recovery ends below its margins: [join $failures {, }]" }

save_stage recover
