# Read the hand-off views back: abstract, timing models and parasitics
set platform $env(PLATFORM_DIR)
set views $env(HANDOFF_DIR)
set corners {ss tt ff}
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# Netlist and its ports
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master {fakeram_256x128 fakeram7_64x256} { read_lef $platform/lef/$master.lef }
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
    }
}
foreach master {fakeram_256x128 fakeram7_64x256} { read_liberty $platform/lib/NLDM/$master.lib }
read_verilog $views/tfe.v
link_design tfe
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
puts "netlist: [llength $ports] ports"

# Parasitics
# Each file is read under its own name, so that one file cannot hide the
# nets that another lacks.
foreach corner $corners {
    set file $views/tfe_$corner.spef
    if {![file exists $file]} {
        fail "spef $corner: no file $file"
        continue
    }
    read_spef -name $corner $file
}
# The extraction writes no net without a wire, so a driver whose net has no
# load stays unannotated. Only drivers with a load count as missing.
foreach corner $corners {
    if {![file exists $views/tfe_$corner.spef]} continue
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated -name $corner
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "spef $corner: no annotation report"
        continue
    }
    set loaded {}
    set dangling 0
    foreach name [regexp -all -inline -line {^ (\S+)$} $text] {
        if {[string index $name 0] eq " "} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
        if {$loads == 0 && ($net eq "" || [get_ports -quiet -of_objects $net] eq "")} {
            incr dangling
        } else {
            lappend loaded $name
        }
    }
    if {$dangling + [llength $loaded] != $unannotated} {
        fail "spef $corner: $unannotated unannotated drivers, of which [expr {$dangling + [llength $loaded]}] were listed"
    } elseif {[llength $loaded] || $partial} {
        fail "spef $corner: [llength $loaded] drivers with loads unannotated, $partial partly annotated: [lrange $loaded 0 9]"
    } else {
        puts "pass spef $corner: every driver with a load annotated ($dangling drivers without a load)"
    }
}

# Mode constraints on the netlist
foreach mode {func shift} {
    set file $views/tfe_$mode.sdc
    if {![file exists $file] || [catch {read_sdc $file} message]} {
        fail "sdc $mode: $file not read"
    } else {
        puts "pass sdc $mode: read on the netlist"
    }
}

# Abstract
set die_def $env(HANDOFF_DEF)
set channel [open $die_def]
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1]} break
}
close $channel
set die_width [expr {($x1 - $x0) / double($units)}]
set die_height [expr {($y1 - $y0) / double($units)}]

read_lef $views/tfe.lef
set master [[ord::get_db] findMaster tfe]
if {$master eq "NULL"} {
    fail "lef: no macro tfe"
} else {
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
        fail "lef: size $width x $height um, die $die_width x $die_height um"
    } else {
        puts "pass lef size: $width x $height um equals the die"
    }

    set pins {}
    set layers {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        lappend pins $name
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend layers $name [[$box getTechLayer] getName]
            }
        }
    }
    set missing [lmap port $ports { if {$port in $pins} continue; set port }]
    if {[llength $missing]} {
        fail "lef: [llength $missing] ports without a pin: [lrange $missing 0 9]"
    } else {
        puts "pass lef pins: all [llength $ports] ports"
    }
    set blocked [lmap box [$master getObstructions] { [$box getTechLayer] getName }]
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        if {$layer ni $blocked} { fail "lef: no obstruction on $layer" }
    }
    set signal_layers {}
    foreach port $ports {
        if {[dict exists $layers $port]} { dict incr signal_layers [lsort -unique [dict get $layers $port]] }
    }
    puts "lef signal pins by layer: $signal_layers"
}

# Timing models
# The arcs that each mode must hold, as port role pairs
set modes {func shift}
dict set required_arcs func {s_axis_tvalid setup s_axis_tvalid hold upd_ready setup m_axis_tready setup
                             m_axis_tvalid {Reg Clk to Q} upd_valid {Reg Clk to Q} s_axis_tready {Reg Clk to Q}}
dict set required_arcs shift {scan_in[0] setup scan_in[0] hold scan_in[15] setup scan_in[15] hold
                              scan_en setup scan_en hold scan_out[0] {Reg Clk to Q} scan_out[15] {Reg Clk to Q}}
foreach mode $modes {
    foreach corner $corners {
        set library tfe_${mode}_$corner
        set file $views/$library.lib
        if {![file exists $file] || [catch {read_liberty $file} message]} {
            fail "lib $mode $corner: $file not read"
            continue
        }
        set cell [get_lib_cells -quiet $library/tfe]
        if {$cell eq ""} {
            fail "lib $mode $corner: no cell tfe in library $library"
            continue
        }
        set missing [lmap port $ports { if {[$cell find_liberty_port $port] ne "NULL"} continue; set port }]
        if {[llength $missing]} {
            fail "lib $mode $corner: [llength $missing] ports missing: [lrange $missing 0 9]"
        } else {
            puts "pass lib $mode $corner pins: all [llength $ports] ports"
        }
        set clock [get_lib_pins -quiet $library/tfe/clk_core]
        if {$clock eq "" || ![get_property $clock is_clock]} {
            fail "lib $mode $corner: clk_core is no clock pin"
        }
        set arcs {}
        foreach arc_set [$cell timing_arc_sets] {
            set from [$arc_set from]
            if {$from ne "NULL" && [$from name] eq "clk_core"} { dict lappend arcs [[$arc_set to] name] [$arc_set role] }
        }
        set before $failures
        foreach {port role} [dict get $required_arcs $mode] {
            if {![dict exists $arcs $port] || $role ni [dict get $arcs $port]} {
                fail "lib $mode $corner: no $role arc from clk_core to $port"
            }
        }
        if {$failures == $before} { puts "pass lib $mode $corner arcs: clk_core is a clock pin with checks and clock to output" }
    }
}

# Corners against each other
# Clock to output and clock insertion at zero load must fall from SS to TT to FF.
dict set compared func {clk_core m_axis_tvalid upd_valid s_axis_tready scan_out[0]}
dict set compared shift {clk_core scan_out[0] scan_out[15]}
foreach mode $modes {
    puts [format "%-16s %10s %10s %10s" "delay $mode (ps)" SS TT FF]
    foreach port [dict get $compared $mode] {
        set delays {}
        foreach corner $corners {
            set pin [get_lib_pins -quiet tfe_${mode}_$corner/tfe/$port]
            lappend delays [expr {$pin eq "" ? "" : [get_property $pin intrinsic_delay]}]
        }
        puts [format "%-16s %10s %10s %10s" $port {*}[lmap delay $delays { if {$delay eq ""} { string cat - } else { format %.1f $delay } }]]
        lassign $delays ss tt ff
        if {"" in $delays || !($ss > $tt && $tt > $ff)} {
            fail "lib $mode $port: delays $delays are not falling from SS to FF"
        }
    }
}

puts "handoff check: $failures failures"
exit [expr {$failures > 0}]
