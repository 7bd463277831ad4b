# Power of a layout stage at SS on the workload, from a sign-off run's activity

proc input {name} {
    if {![info exists ::env(STAGE_POWER_$name)] || $::env(STAGE_POWER_$name) eq ""} {
        error "STAGE_POWER_$name is not set"
    }
    return $::env(STAGE_POWER_$name)
}

if {[catch {
    set stage [input STAGE]
    set activity_file [input ACTIVITY]
    set out [input OUT]
    foreach file [list $::env(FLOW_WORK)/$stage.odb $activity_file] {
        if {![file readable $file]} { error "cannot read $file" }
    }

    source flow/setup.tcl
    load_stage $stage
    set_mode func

    # Before the tree the clock stays ideal, since one net to every flop
    # would give the clock pins a slew that no tree has.
    if {$stage in {cts route eco recover final}} { set_propagated_clock [all_clocks] }
    if {$stage in {route eco recover final}} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    } else {
        estimate_parasitics -placement
    }

    # Activity of the ports, the register outputs and the SRAM outputs
    # Only sequential outputs and ports are taken from the run. The gates
    # between them differ from netlist to netlist, so their activity is
    # propagated from these.
    set period [expr {[get_property [get_clocks clk_core] period] * 1e-12}]
    set handle [open $activity_file]
    set found 0
    set missing 0
    while {[gets $handle line] >= 0} {
        # The table of figures ends where the run's own commands begin
        if {![string match {set "::so::activity(*} $line]} break
        if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
            error "activity line not understood: $line"
        }
        set name [string map {\\ {}} $name]
        if {[regexp {^(.+)\.(QN|Q|CLK|GCLK|dout\[[0-9]+\]|rd_out\[[0-9]+\])$} $name -> inst pin]} {
            set object [get_pins -quiet "$inst/$pin"]
        } elseif {[string first . $name] < 0} {
            set object [get_ports -quiet $name]
        } else {
            continue
        }
        if {[llength $object] == 0} {
            incr missing
            continue
        }
        if {[get_property $object direction] eq "input" && [string first . $name] >= 0 && $pin ne "CLK"} continue
        incr found
        set per_cycle [expr {$density * $period}]
        if {[string first . $name] < 0} {
            set_power_activity -input_ports $object -activity $per_cycle -duty $duty
        } else {
            set_power_activity -pins $object -activity $per_cycle -duty $duty
        }
    }
    close $handle
    if {$found == 0} { error "no activity read from $activity_file" }

    # Every flop of this stage must be annotated
    set flops 0
    set bare 0
    foreach inst [get_cells * -filter "is_sequential"] {
        if {[string match fakeram* [get_property $inst ref_name]]} continue
        incr flops
        set pin [get_pins -quiet [get_full_name $inst]/QN]
        if {[llength $pin] == 0} { set pin [get_pins -quiet [get_full_name $inst]/Q] }
        if {[llength $pin] == 0 || [lindex [get_property $pin activity] 2] ne "user"} { incr bare }
    }
    if {$flops == 0 || $bare > 0.02 * $flops} {
        error "$bare of $flops flops have no activity from $activity_file"
    }

    # Leakage of the standard cells by threshold flavour
    set leakage [dict create SL 0.0 L 0.0 R 0.0]
    foreach inst [get_cells *] {
        if {![regexp {_ASAP7_75t_(SL|L|R)$} [get_property $inst ref_name] -> flavour]} continue
        dict set leakage $flavour [expr {[dict get $leakage $flavour] + [lindex [sta::instance_power $inst [sta::find_scene ss_func]] 2]}]
    }

    file mkdir $out
    report_power -scene ss_func > $out/$stage.power.rpt
    set report [open $out/$stage.power.rpt a]
    puts $report [format "leakage mW: SLVT %.4f LVT %.4f RVT %.4f" \
        [expr {1e3 * [dict get $leakage SL]}] [expr {1e3 * [dict get $leakage L]}] [expr {1e3 * [dict get $leakage R]}]]
    puts $report "annotated $found pins and ports, $missing names of the run not in this stage, $bare of $flops flops bare"
    close $report
    puts "stage power of $stage written to $out/$stage.power.rpt"
} error]} {
    puts "FAIL stage power: $error"
    exit 1
}
