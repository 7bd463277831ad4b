# Scan chains by location

# The core is cut into as many columns as chains, each holding the same number
# of flops. A chain climbs the west half of its column from scan_in and comes
# back down the east half to scan_out, both of which sit below the column.
proc stitch_chains {count} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set report {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set column [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $column] / 2}]
        set order [concat \
            [by_clock [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]] \
            [by_clock [lsort -integer -decreasing -index 2 [lrange $column $half end]]]]
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $previous
        }
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $previous
            }
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        if {$tied ne "NULL"} { remove_idle_drivers $tied }
        lappend report $chain [llength $order]
    }
    return $report
}

# Flops of one clock net together within each window of a chain
# Neighbours on different clock gates see the skew between two branches of
# the tree, and at LANES 6 597 of the 602 hold buffers on scan inputs served
# such hops, while 46% of all hops crossed a gate. Within a window of 64
# flops in chain order, the flops of each clock net go together, the net
# that ended the previous window first, so the chain crosses a gate a few
# times per window and runs no further.
proc by_clock {flops} {
    set window 64
    set order {}
    set last ""
    for {set start 0} {$start < [llength $flops]} {incr start $window} {
        set nets {}
        set groups [dict create]
        foreach flop [lrange $flops $start [expr {$start + $window - 1}]] {
            set net [lindex $flop 3]
            if {![dict exists $groups $net]} { lappend nets $net }
            dict lappend groups $net $flop
        }
        if {[dict exists $groups $last]} {
            set nets [concat [list $last] [lsearch -all -inline -not -exact $nets $last]]
        }
        foreach net $nets { lappend order {*}[dict get $groups $net] }
        set last [lindex $order end 3]
    }
    return $order
}

# Buffers and ties that drove a scan output and now drive nothing
proc remove_idle_drivers {net} {
    if {[llength [$net getBTerms]] > 0} return
    set loads 0
    set driver NULL
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }
    }
    if {$loads > 0} return
    if {$driver ne "NULL" && [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        set input NULL
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} { set input [$term getNet] }
        }
        odb::dbInst_destroy $driver
        if {$input ne "NULL"} { remove_idle_drivers $input }
    }
    odb::dbNet_destroy $net
}
