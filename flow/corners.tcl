# FF corner beside SS, for hold repair and the reports after the clock tree

# The FF views are read before any scene is defined, which read_liberty
# requires once there are several. The dates are the platform's own, since
# the kit holds a second, later FF view of the RVT simple cells.
proc read_fast_libraries {} {
    set ::fast_libs {}
    foreach vt $::lib_vts {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            lappend ::fast_libs {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_${date}.lib*]
        }
    }
    foreach file $::fast_libs { read_liberty $file }

    # The SRAMs have one view, which serves both corners.
    foreach master $::sram_masters { lappend ::fast_libs $::platform/lib/NLDM/$master.lib }
}

proc define_fast_scenes {} {
    foreach mode {func shift} {
        define_scene ff_$mode -mode $mode -liberty $::fast_libs
    }
    set_mode func
    set_wire_values
}

proc load_stage_corners {stage} {
    read_fast_libraries
    load_stage $stage
    define_fast_scenes
}

# After the tree the port budgets count from the mean clock arrival, so the
# constraints are read again once the tree stands.
proc read_modes_after_tree {} {
    set ::clock_tree_built 1
    foreach mode {func shift} {
        read_sdc -mode $mode constraints/tfe_$mode.sdc
    }
    set_mode func
}

# Hold on the ingress and scan inputs is repaired against inputs that arrive
# 10 ps before the specification's minimum. Their first registers sit behind
# clock gates (the ingress beat register, the chains' first flops), whose
# clocks share only the trunk with the reference pin of the port delays, so
# the extractions' difference on the tree does not cancel as it does between
# two registers. scan_en ends at gated flops and at the gates themselves, so
# it takes the margin too, in the shift mode. Sign-off read the beat
# register's port hold 10 ps below this extraction at 813.8 ps. The ready
# ports and the reset reach free-running registers through logic, and release
# 2.1 held them at 27 ps or more at FF in sign-off, so they take no margin.
set port_hold_margin 10
set early_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid scan_in[*] scan_en}
proc early_inputs {} {
    set inputs [get_ports $::early_ports]
    foreach mode {func shift} {
        set_mode $mode
        set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$::port_hold_margin}] $inputs
    }
    set_mode func
}

proc report_fast {stage} {
    set report [open $::work/$stage.rpt a]
    foreach scene {ff_func ff_shift} {
        lassign [scene_slack $scene max] wns tns
        lassign [scene_slack $scene min] whs ths
        puts $report [format "%-9s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
            $scene $wns $tns $whs $ths]
    }
    puts $report [format "%-9s scan_en setup %s ps  hold %s ps" ff_shift \
        [port_slack scan_en ff_shift max] [port_slack scan_en ff_shift min]]
    close $report
    foreach scene {ff_func ff_shift} {
        report_checks -scenes $scene -path_delay min -group_path_count 10 -fields {slew cap fanout} \
            > $::work/$stage.$scene.hold.rpt
    }
}
