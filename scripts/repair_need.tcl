# Limits and setup on the routed netlist with the repair buffers of global placement taken out

source flow/setup.tcl
source flow/report.tcl
source flow/corners.tcl
load_stage_corners route
read_modes_after_tree
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

proc limits {label} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set slew [regexp -all -line {^\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text]
    lassign [scene_slack ss_func max] wns tns
    lassign [scene_slack ff_func min] whs ths
    puts "$label: limit violations [regexp -all {VIOLATED} $text], setup WNS $wns TNS $tns, hold WNS $whs"
    set channel [open $::env(NEED_OUT)/$label.limits w]
    puts $channel $text
    close $channel
}

limits with_buffers

# Buffers only: remove_buffers keeps the inverters, and an empty list would
# take out every buffer, the clock tree too.
set names {}
set channel [open $env(NEED_LIST)]
foreach line [split [read $channel] \n] {
    if {$line ne ""} { lappend names $line }
}
close $channel
if {![llength $names]} { error "no buffers listed" }
remove_buffers {*}$names
estimate_parasitics -placement
limits without_buffers
