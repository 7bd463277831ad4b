# Clock slew at every register and SRAM clock pin, one corner, with the leaf nets that set the worst
set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master {fakeram_256x128 fakeram7_64x256} { read_lef $platform/lef/$master.lef }

set corner $env(SLEW_CORNER)
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
}
foreach master {fakeram_256x128 fakeram7_64x256} { lappend libs $platform/lib/NLDM/$master.lib }
foreach file $libs { read_liberty $file }
read_def $env(SLEW_DEF)

set clock_tree_built 1
read_sdc -mode func constraints/tfe_func.sdc
read_spef -name routed $env(SLEW_SPEF)
define_scene [string tolower $corner] -mode func -liberty $libs -spef routed
set_propagated_clock [all_clocks]

# Pins by slew
set rows {}
foreach pin [all_registers -clock_pins] {
    lappend rows [list [get_property $pin slew_max_rise] [get_full_name $pin]]
}
if {![llength $rows]} {
    puts "FAIL no clock pins found"
    exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]
puts [format "%s: %d clock pins, worst %.1f ps" $corner [llength $rows] [lindex $rows 0 0]]

# Leaf nets of the worst pins
set seen {}
foreach row $rows {
    lassign $row slew name
    if {$slew < [lindex $rows 0 0] - 10.0} break
    set net [get_nets -of_objects [get_pins $name]]
    set net_name [get_full_name $net]
    if {$net_name in $seen} continue
    lappend seen $net_name
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set srams [llength [lsearch -all [lmap load $loads {get_property [get_cells -of_objects $load] ref_name}] fakeram*]]
    puts [format "  %.1f ps at %s: net %s, driver %s (%s), %d loads, %d of them SRAMs" $slew $name \
        $net_name [get_full_name $driver] [get_property $driver ref_name] [llength $loads] $srams]
}

# Spread
set counts [dict create]
foreach row $rows { dict incr counts [expr {int([lindex $row 0] / 5) * 5}] }
foreach bin [lsort -integer [dict keys $counts]] {
    puts [format "  %2d-%2d ps: %d pins" $bin [expr {$bin + 5}] [dict get $counts $bin]]
}
