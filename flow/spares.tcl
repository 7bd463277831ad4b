# Spare cells for metal-only changes

# Kinds and counts of one group, in the RVT flavour that the netlist uses,
# with one tie cell for all inputs. The kit has no mux cell, so an AO22 with
# one of the group's inverters on the select serves as the 2-input mux.
set spare_kinds {
    INVx1 2 INVx2 1 BUFx2 1 BUFx4 1
    NAND2xp5 2 NOR2xp33 2
    AOI21xp5 1 AOI22xp33 1 OAI21xp5 1 OAI22xp5 1
    AO22x1 1
    SDFHx1 2
}
set spare_tie TIELOx1
set spare_suffix _ASAP7_75t_R
set spare_share 0.01
set spare_rows 3

# Groups for 1% of the cells, taps and macros aside
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { incr cells }
}
set spare_masters [list [[ord::get_db] findMaster $spare_tie$spare_suffix]]
foreach {kind count} $spare_kinds {
    lappend spare_masters {*}[lrepeat $count [[ord::get_db] findMaster $kind$spare_suffix]]
}
if {"NULL" in $spare_masters} { error "a spare kind has no master in the libraries" }
set wanted [expr {max(1, round($spare_share * $cells / [llength $spare_masters]))}]

# Slots of one group, each master in the least filled of its rows
set widths [lrepeat $spare_rows 0]
set slots {}
foreach master $spare_masters {
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lappend slots [list $master $row [lindex $widths $row]]
    lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$widths]

# Rows, less the blockages over them
set rows {}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set row_area [expr {$row_area - double([$box dx]) * [$box dy]}]
}

# Row that holds a strip of the given width whole, clear of every blockage
proc row_under {x y width} {
    foreach box $::blockages {
        lassign $box left bottom right top
        if {$x < $right && $left < $x + $width && $y < $top && $bottom < $y + $::row_height} { return {} }
    }
    foreach row $::rows {
        lassign $row left bottom right top
        if {$y >= $bottom && $y < $top && $x >= $left && $x + $width <= $right} { return $row }
    }
    return {}
}

# Group sites on a square grid over the core
# The pitch starts from the row area that one group gets and shrinks by 5%
# until enough grid points fall on rows, which keeps the groups off the
# macro band, its halo and the blockages.
set core [$block getCoreArea]
set pitch [expr {sqrt($row_area / $wanted)}]
while 1 {
    set sites {}
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
            set left [expr {round($x - $group_width / 2)}]
            set group_rows {}
            for {set n 0} {$n < $spare_rows} {incr n} {
                set row [row_under $left [expr {round($y) + $n * $row_height}] $group_width]
                if {$row eq ""} break
                lappend group_rows $row
            }
            if {[llength $group_rows] == $spare_rows} { lappend sites [list $left $group_rows] }
        }
    }
    if {[llength $sites] >= $wanted} break
    set pitch [expr {0.95 * $pitch}]
}

# Groups
# Cells are named spare_<group>_<n>, the tie being n = 0. Inputs go to the
# group's tie and outputs stay open. The flops are clocked from the clock
# port's net, so the tree reaches them, and with D, SI and SE low they stay
# off the chains. They take no dont_touch, because the tree builder stops on
# a dont_touch sink.
set clock [[$block findBTerm clk_core] getNet]
set group 0
foreach site $sites {
    lassign $site left group_rows
    set low [odb::dbNet_create $block spare_${group}_low]
    set n 0
    foreach slot $slots {
        lassign $slot master row offset
        lassign [lindex $group_rows $row] row_left row_bottom row_right row_top orient
        set inst [odb::dbInst_create $block $master spare_${group}_$n]
        $inst setOrient $orient
        $inst setLocation [expr {$left + $offset}] $row_bottom
        $inst setPlacementStatus PLACED
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
                if {$n == 0} { $term connect $low }
            } elseif {[$term isInputSignal]} {
                $term connect [expr {[[$term getMTerm] getName] eq "CLK" ? $clock : $low}]
            }
        }
        if {![string match SDF* [$master getName]]} { $inst setDoNotTouch 1 }
        incr n
    }
    # The tie's net keeps its one tie, where the flow's tie repair would
    # give each input a tie of its own.
    $low setDoNotTouch 1
    incr group
}
global_connect

set spares [expr {$group * [llength $spare_masters]}]
puts [format "spares: %d groups of %d cells on a %.1f um grid, %d cells, %.2f%% of %d" $group \
    [llength $spare_masters] [microns [expr {round($pitch)}]] $spares [expr {100.0 * $spares / $cells}] $cells]
