# Port timing of the routed block or of its Liberty model, at one corner
set platform $env(PLATFORM_DIR)
set view $env(PORT_VIEW)
set corner $env(PORT_CORNER)
set constraints $env(PORT_SDC)
set out $env(PORT_OUT)

set sram_masters {fakeram_256x128 fakeram7_64x256}
set kit_corner [string toupper $corner]

# The sequential cells come from copies whose clock gates pass the clock
# unconditionally, as in the libraries that sign-off reads. With the kit's
# own views the timer stops the clock at every gate whose enable or test
# enable is held at 1.
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set folder [expr {$group eq "SEQ" ? $env(PORT_SEQ_DIR) : "$platform/lib/NLDM"}]
        lappend libs {*}[glob $folder/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${date}.lib*]
    }
}
foreach master $sram_masters { lappend libs $platform/lib/NLDM/$master.lib }

# Design
# Only this corner's views are read, because a second corner in the session
# would give its delays to this one.
if {$view eq "flat"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach master $sram_masters { read_lef $platform/lef/$master.lef }
    foreach file $libs { read_liberty $file }
    read_def $env(PORT_DEF)
} elseif {$view eq "model"} {
    # The model is read first, since the first library sets the units of
    # the constraints. The SRAM views are read only so that their derate
    # lines find a cell.
    set model $env(PORT_LIB)
    read_liberty $model
    foreach master $sram_masters { read_liberty $platform/lib/NLDM/$master.lib }
    set cell [lindex [get_lib_cells */tfe] 0]
    if {$cell eq ""} { error "no cell tfe in $model" }

    # A top that holds one instance of the model, with the block's own ports
    set buses {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses $bus $bit
            dict set directions $bus $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set wrapper [file rootname $out].v
    set channel [open $wrapper w]
    puts $channel "module tfe_model_top ([join [dict keys $buses] {, }]);"
    dict for {name bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        puts $channel "  [dict get $directions $name] $range$name;"
    }
    puts $channel "  tfe u_tfe ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design tfe_model_top
} else {
    error "PORT_VIEW is flat or model, not $view"
}

# Constraints
# The clock is still ideal while the constraints are read, so every port
# delay counts from the edge at clk_core and no register stands in as
# reference. Both views then see the same port delays and loads.
read_sdc $constraints
set_propagated_clock [all_clocks]
if {$view eq "flat"} { read_spef $env(PORT_SPEF) }
set_cmd_units -time ps -capacitance fF

# Arrivals asked of a pin before the first search crash the timer.
sta::worst_slack_cmd max

# Every port's worst path, in ps and against the edge at clk_core: setup and
# hold as the model holds them (data delay from the port, less or plus the
# capture clock delay and the register's own check), clock to output as the
# arrival at the port. Clock uncertainty stays out, as in the model.
set channel [open $out w]
puts $channel "# corner\tview\tport\tdirection\tcheck\tps\tsram"

# Whether a port's fan-in or fan-out cone holds an SRAM pin
proc touches_sram {pin direction} {
    if {$direction eq "input"} {
        set ends [get_fanout -from $pin -flat -endpoints_only]
    } else {
        set ends [get_fanin -to $pin -flat -startpoints_only]
    }
    foreach end $ends {
        if {[$end is_top_level_port]} continue
        set cell [[$end instance] liberty_cell]
        if {$cell ne "NULL" && [string match fakeram* [$cell name]]} { return 1 }
    }
    return 0
}

set ports [lsort [lmap port [get_ports *] {
    if {[get_property $port direction] ni {input output}} continue
    if {[get_full_name $port] eq "clk_core"} continue
    get_full_name $port
}]]
foreach name $ports {
    set port [get_ports $name]
    set pin [sta::get_port_pin_error port $port]
    set direction [get_property $port direction]
    set sram [expr {$view eq "flat" ? [touches_sram $pin $direction] : ""}]
    if {$direction eq "input"} {
        set checks {setup max -from hold min -from}
    } else {
        set checks {late max -to early min -to}
    }
    foreach {check side from_to} $checks {
        set ends [find_timing_paths $from_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            puts $channel "$corner\t$view\t$name\t$direction\t$check\tnone\t$sram"
            continue
        }
        set end [lindex $ends 0]
        if {[$end is_output_delay] && $direction eq "input"} { error "$name reaches an output, which the figures here do not cover" }
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        if {$direction eq "input"} {
            set clock_delay [sta::time_sta_ui [$end target_clk_delay]]
            set margin [sta::time_sta_ui [$end margin]]
            # Asked last, because a property query frees the path ends.
            set start [get_property $pin arrival_${side}_rise]
        }
        switch $check {
            setup { set figure [expr {$arrival - $start - $clock_delay + $margin}] }
            hold { set figure [expr {$clock_delay + $margin - ($arrival - $start)}] }
            default { set figure $arrival }
        }
        puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%s" $corner $view $name $direction $check $figure $sram]
    }
}
puts $channel "# end of [llength $ports] ports"
close $channel
puts "port timing: [llength $ports] ports of the $view view at $corner written to $out"
