# Stage reports: slack per mode at SS, area, utilization and cell counts

# Worst slack and total negative slack of one scene, from its endpoints
proc scene_slack {scene delay} {
    with_output_to_variable text {
        report_checks -scenes $scene -path_delay $delay -format end -group_path_count 1000000
    }
    set worst ""
    set total 0.0
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} { set total [expr {$total + $slack}] }
        }
    }
    return [list $worst $total]
}

# Worst slack of the paths from one input port in one scene, or "none"
proc port_slack {port scene delay} {
    with_output_to_variable text {
        report_checks -scenes $scene -path_delay $delay -from [get_ports $port] -format end
    }
    if {[regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)} $text -> slack]} { return $slack }
    return none
}

proc report_stage {stage} {
    set block [ord::get_db_block]
    set report [open $::work/$stage.rpt w]

    # Timing at SS
    foreach scene {ss_func ss_shift} {
        lassign [scene_slack $scene max] wns tns
        lassign [scene_slack $scene min] whs ths
        puts $report [format "%-9s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
            $scene $wns $tns $whs $ths]
    }
    puts $report [format "%-9s scan_en setup %s ps  hold %s ps" ss_shift \
        [port_slack scan_en ss_shift max] [port_slack scan_en ss_shift min]]

    # Area and cells
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    set counts [dict create L 0 R 0 SL 0]
    set cells 0
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        if {[string match SDF* [$master getName]]} { incr flops }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
    }
    puts $report [format "core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
        $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    puts $report [format "cells %d (taps and fill aside), flops %d, LVT %d, RVT %d, SLVT %d (%.1f%%)" \
        $cells $flops [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
        [expr {100.0 * [dict get $counts SL] / $cells}]]
    close $report

    # Worst paths of each mode
    foreach scene {ss_func ss_shift} {
        report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {slew cap fanout} \
            > $::work/$stage.$scene.paths.rpt
    }
}
