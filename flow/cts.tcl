# Clock trunk and tree, hold at FF, setup at SS
source flow/setup.tcl
source flow/report.tcl
source flow/corners.tcl
source tools/layout_hooks.tcl
load_stage_corners place

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    list [microns $x] [microns $y]
}

# Centroid of the clock sinks
set sum_x 0.0
set sum_y 0.0
set sinks 0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin [$inst findITerm clk]
        lappend srams $inst
    } elseif {[string match SDF* [$master getName]]} {
        set pin [$inst findITerm CLK]
    } else {
        continue
    }
    lassign [pin_xy $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
}
set centre_x [expr {$sum_x / $sinks}]
set centre_y [expr {$sum_y / $sinks}]
puts [format "clock sinks %d, centroid at (%.1f, %.1f) um" $sinks $centre_x $centre_y]

# SRAM clock pins off the net
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from the registers that they talk to. They are hung on the
# register tree once it stands.
foreach inst $srams {
    [$inst findITerm clk] disconnect
}

# Loop registers on leaves of their own
# Each one-cycle loop through a long adder (the NCO's freq and phase, and the
# product and sum registers of one rail of a lane) is clocked from one buffer,
# which the tree builder keeps and balances as a sink. On the builder's own
# leaves, launch and capture of these loops were up to 20 ps apart at SS.
set loop_groups [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_derotator\.(freq|phase)\[} $name]} {
        dict lappend loop_groups nco $inst
    } elseif {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.(sum|product)_([iq])\[} $name -> lane - rail]} {
        dict lappend loop_groups lane${lane}_$rail $inst
    }
}
set loop_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set loop_buffers {}
set loop_nets {}
dict for {group insts} $loop_groups {
    set net [[[lindex $insts 0] findITerm CLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        if {[[$inst findITerm CLK] getNet] ne $net} { error "loop group $group spans clock nets" }
        lassign [pin_xy [$inst findITerm CLK]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set buffer [odb::dbInst_create $block $loop_cell clk_loop_buffer_$group]
    $buffer setLocation [dbu [expr {$sum_x / [llength $insts]}]] [dbu [expr {$sum_y / [llength $insts]}]]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clk_loop_$group]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach inst $insts {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $leaf
    }
    lappend loop_buffers clk_loop_buffer_$group
    lappend loop_nets clk_loop_$group
    puts [format "loop group %s: %d registers" $group [llength $insts]]
}

# Trunk from the corner pin to the centroid
# One strong buffer just inside the corner, then one every 100 um or less,
# the last at the centroid. Each stop costs about 25 ps at SS, and the trunk
# carries 100 um for less than that. The trunk nets keep to M6 and M7 with
# double spacing. The width table of those layers has no double width
# (0.032 um, then 0.16 um), so they take 0.16 um.
# Buffers and nets take different names, since a SPEF reader takes a
# buffer's pin for a node of the net of the same name and leaves that net
# unannotated.
# The trunk keeps SLVT buffers, while the tree below it is LVT. The tree's
# SLVT leaves leaked 0.236 mW of the cells' 0.61 mW at SS, and the three
# trunk stops leak under 2 uW. In LVT they added 8 to 13 ps to the routed
# insertion at SS.
set port_net [[$block findBTerm clk_core] getNet]
set start_x 3.0
set start_y 3.0
set length [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set stops [expr {int(ceil($length / 100.0))}]
set trunk_cell [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set loads [$port_net getITerms]
set trunk_nets [list [$port_net getName]]
set trunk_cells {}
set net $port_net
for {set stop 0} {$stop <= $stops} {incr stop} {
    set x [expr {$start_x + ($centre_x - $start_x) * $stop / $stops}]
    set y [expr {$start_y + ($centre_y - $start_y) * $stop / $stops}]
    set buffer [odb::dbInst_create $block $trunk_cell clk_trunk_buffer_$stop]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clk_trunk_$stop]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend trunk_cells clk_trunk_buffer_$stop
    if {$stop < $stops} { lappend trunk_nets clk_trunk_$stop }
    puts [format "trunk buffer %d at (%.1f, %.1f) um" $stop $x $y]
}
foreach load $loads {
    $load disconnect
    $load connect $net
}
set root_net [$net getName]
global_connect

create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 *2}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
route_nets_on $trunk_nets M6-M7

# The trunk and the loop buffers stay where they are put: the tree builder
# would otherwise take them for its own and move them.
detailed_placement
foreach name [concat $trunk_cells $loop_buffers] {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells [concat $trunk_cells $loop_buffers]]
set_dont_touch [get_nets [concat $trunk_nets $loop_nets]]

# Tree below the trunk
# The leaves aim at 50 ps, 10 ps under the sign-off's clock slew limit of
# 60 ps, for what routing adds to the builder's estimate.
set clock_slew_target 50
# Built from the clock's source, the builder keeps the trunk buffers as the
# design's own and balances the gated branches against the free one.
# Every leaf is a BUFx12f. Given BUFx4 for leaves, the builder used them as
# delay to match the gated branches (515 of them at LANES 8), and sibling
# leaves then differed by up to 20 ps.
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_buffer BUFx12f_ASAP7_75t_L \
    {*}[clock_tree_bounds 30 $clock_slew_target]
set_propagated_clock [all_clocks]

# SRAM clock pins at their writers' clock
# The SRAMs run on every edge, so each takes a buffer of its own on a net of
# the free-running tree. Most registers that write an SRAM sit behind bank
# gates, and as a sibling of the nearest leaf an SRAM was clocked 35 ps after
# them at FF, which with the SRAM's hold time of 50 ps took 761 hold buffers
# into the SRAM pins at LANES 6. Each SRAM's buffer is tried on every net of
# the free-running tree within reach of its clock pin and kept on the one
# that clocks it nearest to 25 ps before the earliest of its writers, by the
# estimate at SS. A write data path (clock to QN, one inverter) takes about
# 53 ps at FF against the SRAM's 50 ps hold time and 8 ps of uncertainty, so
# at equal clocks nearly every write pin needed a buffer. Reads lose nothing
# by an earlier SRAM clock, and the write paths have over 80 ps of setup to
# give.
set sram_lead 25.0
set tree_nets {}
set queue [list [$block findNet $root_net]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { lappend tree_nets $net $driver }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend queue $out }
        }
    }
}
puts "free-running tree nets: [expr {[llength $tree_nets] / 2}]"

set_propagated_clock [all_clocks]
set sram_reach 60.0
set sram_buffer_cell [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_buffers {}
foreach inst $srams {
    set name [$inst getName]
    set pin [$inst findITerm clk]
    lassign [pin_xy $pin] x y

    # Earliest writer
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set target 1e9
    set writer ""
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_port]} continue
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
        if {$clock_pin eq ""} continue
        set arrival [get_property $clock_pin arrival_max_rise]
        if {$arrival ne "" && $arrival - $sram_lead < $target} {
            set target [expr {$arrival - $sram_lead}]
            set writer [get_full_name $clock_pin]
        }
    }
    if {$writer eq ""} { error "no register writes $name" }

    set index [llength $sram_buffers]
    set buffer [odb::dbInst_create $block $sram_buffer_cell clk_sram_buffer_$index]
    $buffer setLocation [dbu [expr {$x - 1.0}]] [dbu [expr {$y - 3.0}]]
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block clk_sram_$index]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net

    # Every tree net within reach, kept if nearer the target
    set best ""
    set best_error 1e9
    set best_arrival 0
    set tried 0
    foreach {net driver} $tree_nets {
        lassign [pin_xy $driver] dx dy
        if {abs($dx - $x) + abs($dy - $y) > $sram_reach} continue
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        [$buffer findITerm A] disconnect
        incr tried
        if {abs($arrival - $target) < $best_error} {
            set best $net
            set best_error [expr {abs($arrival - $target)}]
            set best_arrival $arrival
        }
    }
    if {$best eq ""} { error "no tree net within $sram_reach um of $name" }
    [$buffer findITerm A] connect $best
    lappend sram_buffers clk_sram_buffer_$index
    puts [format "%s clock from %s on %s: %.1f ps at SS, aimed at %.1f ps before writer %s (%d nets tried)" \
        $name [$buffer getName] [$best getName] $best_arrival $target $writer $tried]
}
global_connect

# Timing with the tree
read_modes_after_tree
set_propagated_clock [all_clocks]
early_inputs
estimate_parasitics -placement
# Setup keeps 10 ps. This stage's estimate was up to 78 ps optimistic on
# sign-off's worst 2,000 endpoints, most of it from the route stage's
# resizing, and the route stage repairs setup again. Hold is repaired here
# only where it misses. Placement estimates were up to 30 ps optimistic at
# the SRAM pins, and the route stage repairs hold again on global routes.
repair_timing -setup -setup_margin 10
repair_hold 0
detailed_placement
check_placement -verbose

# Scan enable tree
set queue [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
set enables 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            incr buffers
            lappend queue [[$inst findITerm Y] getNet]
        } else {
            incr enables
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
puts "scan_en reaches $enables pins through $buffers buffers, largest fanout $widest"

estimate_parasitics -placement
report_stage cts
report_fast cts
report_clock_skew > $work/cts.skew.rpt
save_stage cts
