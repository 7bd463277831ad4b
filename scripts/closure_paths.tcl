# Worst paths and the one-cycle loops of the routed block, one mode and corner per session

proc input {name} {
    if {![info exists ::env(CLOSURE_$name)] || $::env(CLOSURE_$name) eq ""} { error "CLOSURE_$name is not set" }
    return $::env(CLOSURE_$name)
}

proc present {files} {
    foreach file $files { if {![file readable $file]} { error "cannot read $file" } }
    return $files
}

proc section {args} {
    set channel [open $::report a]
    puts $channel "## [join $args]"
    close $channel
}

proc note {args} {
    set channel [open $::report a]
    puts $channel [join $args]
    close $channel
}

# Registers whose full name matches the pattern, in name order
proc registers {pattern} {
    set found {}
    foreach cell $::registers {
        if {[regexp $pattern [get_full_name $cell]]} { lappend found [list [get_full_name $cell] $cell] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "D"} { lappend pins $pin }
        }
    }
    return $pins
}

proc literal {text} { regsub -all {[^A-Za-z0-9_]} $text {\\&} }

if {[catch {
    set mode [input MODE]
    set corner [input CORNER]
    set report [file join [input OUT] paths.rpt]
    file mkdir [input OUT]
    file delete $report

    set spef [present [input SPEF]]
    present [concat [input LEFS] [input DEF] [input LIBS] [input SDC]]

    # Design and libraries
    foreach lef [input LEFS] { read_lef $lef }
    read_def [input DEF]
    foreach lib [input LIBS] { read_liberty $lib }

    # Parasitics ahead of the constraints: the port delays in the SDC count
    # from the mean clock arrival, which has to see the extracted tree.
    read_spef $spef
    set ::clock_tree_built 1
    foreach sdc [input SDC] { source $sdc }
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    section inputs
    note mode $mode
    note corner $corner
    note def [input DEF]
    note spef $spef
    note sdc [input SDC]
    note libraries [llength [input LIBS]]
    foreach clock [all_clocks] { note clock [get_full_name $clock] period [format %.4f [get_property $clock period]] }

    # Parasitics
    # A driver without a load (an adder's unused carry) has nothing to
    # annotate, so only loaded drivers count as missing.
    set listing [file join [input OUT] unannotated.txt]
    report_parasitic_annotation -report_unannotated > $listing
    set channel [open $listing]
    set drivers [lmap line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [string match Found* $line]} continue
        string trim $line
    }]
    close $channel
    set loaded 0
    foreach name $drivers {
        set name [string map {\\ {}} $name]
        set pin [[ord::get_db_block] findITerm $name]
        if {$pin eq "NULL"} { set pin [[ord::get_db_block] findBTerm $name] }
        if {$pin eq "NULL"} { error "unannotated driver $name is not in the layout" }
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { incr loaded }
    }
    section annotation
    report_parasitic_annotation >> $report
    note unannotated [llength $drivers] loaded $loaded

    section worst
    report_worst_slack -max -digits 4 >> $report
    report_worst_slack -min -digits 4 >> $report

    # Exceptions as written in the SDC and as the timer holds them
    set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis set_disable_timing
                    set_clock_groups set_logic_zero set_logic_one set_logic_dc}
    section exceptions
    foreach sdc [input SDC] {
        set channel [open $sdc]
        set number 0
        foreach line [split [read $channel] \n] {
            incr number
            if {[lindex [split [string trim $line]] 0] in $exceptions} { note sdc [file tail $sdc]:$number $line }
        }
        close $channel
    }
    write_sdc -no_timestamp [file join [input OUT] timer.sdc]
    set channel [open [file join [input OUT] timer.sdc]]
    foreach line [split [read $channel] \n] {
        if {[lindex [split [string trim $line]] 0] in $exceptions} { note timer $line }
    }
    close $channel

    # Worst endpoints, one path each
    # The tables take the first five. The rest give the worst path of each
    # kind that reaches this depth.
    section setup
    report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -sort_by_slack -format full -digits 4 >> $report
    section hold
    report_checks -path_delay min -group_path_count 300 -endpoint_path_count 1 -sort_by_slack -format full -digits 4 >> $report

    # One-cycle loops: the NCO phase and each lane's sums
    # Each group reports its worst path, the loop from its own registers
    # and the reload, from the registers that select or carry the reload value.
    if {[input LOOPS]} {
        set ::registers [all_registers -cells -edge_triggered]
        set groups [list nco [list [format {^%s\[[0-9]+\]} [literal [input NCO_STEM]]] \
                                   {^u_derotator\.start_phase\[[0-9]+\]|^u_sample_reader\.x_first\$}]]
        for {set lane 0} {$lane < [input LANES]} {incr lane} {
            lappend groups lane$lane [list [format {^g_lane\[%d\]\.%s_[iq]\[[0-9]+\]} $lane [literal [input LANE_STEM]]] \
                                           [format {^g_lane\[%d\]\.u_lane\.product_first\$} $lane]]
        }
        foreach {name patterns} $groups {
            lassign $patterns target reload_pattern
            set cells [registers $target]
            set pins [data_pins $cells]
            set reload [registers $reload_pattern]
            section loop $name registers [llength $cells] data_pins [llength $pins] reload [llength $reload]
            note pattern $target
            note reload_pattern $reload_pattern
            if {![llength $pins] || ![llength $reload]} continue
            note first [get_full_name [lindex $cells 0]]
            note last [get_full_name [lindex $cells end]]
            foreach side {max min} {
                section path $name $side worst
                report_checks -path_delay $side -to $pins -format full -digits 4 >> $report
                section path $name $side loop
                report_checks -path_delay $side -from $cells -to $pins -format full -digits 4 >> $report
                section path $name $side reload
                report_checks -path_delay $side -from $reload -to $pins -format full -digits 4 >> $report
            }
        }

        # Long wires of the known risks: the sample broadcast from the capture
        # SRAMs through the reader and derotator to every interpolator and
        # lane, and the replica bank mux with its fan-out to every lane. Each
        # hop is timed into its capturing registers.
        set risks {
            capture_read     {^u_capture\.rd_data\[}
            capture_reader   {^u_sample_reader\.word\[}
            interpolators    {^g_interpolator\[[0-9]+\]\.u_interpolator\.window_[iq]\[3\]}
            lane_samples     {^g_lane\[[0-9]+\]\.u_lane\.sample_[iq]\[}
            bank_mux         {^u_replica\.rep_data\[}
            lane_codes       {^g_lane\[[0-9]+\]\.u_lane\.code\[}
        }
        foreach {name pattern} $risks {
            set cells [registers $pattern]
            set pins [data_pins $cells]
            section risk $name registers [llength $cells] data_pins [llength $pins]
            note pattern $pattern
            if {![llength $pins]} continue
            foreach side {max min} {
                section path $name $side worst
                report_checks -path_delay $side -to $pins -format full -digits 4 >> $report
            }
        }
    }

    # Patched paths: the worst path through any spare cell that the metal-only
    # patch took, one whose output now drives a net
    if {[input LOOPS]} {
        set patched {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match spare_* [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_*_low [[$iterm getNet] getName]]} {
                    lappend patched [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
                }
            }
        }
        section patch cells [llength $patched]
        if {[llength $patched]} {
            foreach side {max min} {
                section path patch $side worst
                report_checks -path_delay $side -through [join $patched] -format full -digits 4 >> $report
            }
        }
    }

    # Clock gate enables
    # Each gate samples its enable at its own clock pin, which sees the edge
    # before the registers behind it. One line per gate, then the worst path
    # of each side.
    if {[input LOOPS]} {
        set gates [lsort -dictionary [lmap cell [get_cells *] {
            if {![string match ICG* [get_property $cell ref_name]]} continue
            get_full_name $cell
        }]]
        set enables {}
        foreach gate $gates { lappend enables [get_pins $gate/ENA] }
        section gates count [llength $gates]
        foreach gate $gates {
            set pin [get_pins $gate/ENA]
            note gate $gate setup [format %.4f [get_property $pin slack_max]] hold [format %.4f [get_property $pin slack_min]]
        }
        if {[llength $enables]} {
            foreach side {max min} {
                section path gates $side worst
                report_checks -path_delay $side -to $enables -format full -digits 4 >> $report
            }
        }
    }

    # Scan enable
    # scan_en to the SE pins of the scan flops and to the test enables of the
    # clock gates, in a mode that leaves it free. Each group counts its pins
    # and those that scan_en reaches, then gives its worst path of each side.
    # The spare flops are on no chain and their SE is tied.
    if {[input SCAN_ENABLE]} {
        set port [get_ports scan_en]
        set reached [dict create]
        foreach pin [get_fanout -from $port -flat -endpoints_only] { dict set reached [get_full_name $pin] 1 }
        set enable_pins [dict create flops {} gates {}]
        foreach cell [get_cells *] {
            set master [get_property $cell ref_name]
            if {[string match spare_* [get_full_name $cell]]} {
                continue
            } elseif {[string match ICG* $master]} {
                set group gates
            } elseif {[string match SDF* $master]} {
                set group flops
            } else {
                continue
            }
            dict lappend enable_pins $group {*}[get_pins -of_objects $cell -filter "lib_pin_name == SE"]
        }
        dict for {group pins} $enable_pins {
            set count 0
            foreach pin $pins { if {[dict exists $reached [get_full_name $pin]]} { incr count } }
            section scan_en $group pins [llength $pins] reached $count
            if {![llength $pins]} continue
            foreach side {max min} {
                section path scan_en $group $side worst
                report_checks -path_delay $side -from $port -to $pins -format full -digits 4 >> $report
            }
        }
    }

    section end
} message]} {
    puts "Error: $message"
    exit 1
}
