# Supply pins and obstructions of the abstract against the routed block's straps
set platform $env(PLATFORM_DIR)
set abstract $env(HANDOFF_LEF)
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master {fakeram_256x128 fakeram7_64x256} { read_lef $platform/lef/$master.lef }
read_def $env(HANDOFF_DEF)
set block [ord::get_db_block]
if {![file exists $abstract] || [catch {read_lef $abstract} message]} {
    fail "supply: abstract $abstract not read"
    puts "supply check: $failures failures"
    exit 1
}
set master [[ord::get_db] findMaster tfe]
if {$master eq "NULL"} {
    fail "supply: no macro tfe in $abstract"
    puts "supply check: $failures failures"
    exit 1
}

proc microns {value} { format %.3f [ord::dbu_to_microns $value] }
proc rect {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Straps on M8 and M9 of the routed block, by net
set straps {}
foreach net {VDD VSS} {
    set found [$block findNet $net]
    if {$found eq "NULL"} {
        fail "supply $net: no net $net in the routed block"
        continue
    }
    foreach wire [$found getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {M8 M9}} { dict lappend straps $net,$layer [rect $box] }
        }
    }
}

# Pins of the abstract and of the block
proc pin_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend shapes [list [[$box getTechLayer] getName] {*}[rect $box]] }
    }
    return $shapes
}
proc block_pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend shapes [list [[$box getTechLayer] getName] {*}[rect $box]] }
    }
    return $shapes
}

# A row of straps told by count, width, pitch and extent
proc describe {rects} {
    set first [lindex $rects 0]
    set vertical [expr {[lindex $first 2] - [lindex $first 0] < [lindex $first 3] - [lindex $first 1]}]
    # Across and along the straps: x and y for vertical ones, y and x else
    set order [expr {$vertical ? {0 1 2 3} : {1 0 3 2}}]
    set rects [lsort -real -index 0 [lmap r $rects { lmap i $order { lindex $r $i } }]]
    set widths [lsort -unique -real [lmap r $rects { format %.3f [expr {[lindex $r 2] - [lindex $r 0]}] }]]
    set pitches {}
    for {set i 1} {$i < [llength $rects]} {incr i} {
        lappend pitches [format %.3f [expr {[lindex $rects $i 0] - [lindex $rects $i-1 0]}]]
    }
    set pitches [lsort -unique -real $pitches]
    set lows [lsort -unique -real [lmap r $rects { lindex $r 1 }]]
    set highs [lsort -unique -real [lmap r $rects { lindex $r 3 }]]
    lassign [expr {$vertical ? {x y} : {y x}}] across along
    format "%2d x %s um, pitch %s um, %s %s to %s um, %s %s to %s um" [llength $rects] [join $widths /] \
        [expr {[llength $pitches] ? [join $pitches /] : "-"}] $across [lindex $rects 0 0] [lindex $rects end 2] \
        $along [join $lows /] [join $highs /]
}

puts [format "%-6s %-34s %s" net view shapes]
set pins {}
foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
        fail "supply $net: the abstract has no pin $net"
        continue
    }
    if {[$mterm getSigType] ne $use} { fail "supply $net: pin $net is [$mterm getSigType], not $use" }
    set shapes [pin_shapes $mterm]
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    if {$layers ne "M9"} {
        fail "supply $net: pin shapes on [expr {[llength $layers] ? $layers : {no layer}}], not on M9 alone"
        continue
    }
    set abstract_rects [lsort [lmap shape $shapes { lrange $shape 1 end }]]
    dict set pins $net $abstract_rects
    set strap_rects [lsort [expr {[dict exists $straps $net,M9] ? [dict get $straps $net,M9] : {}}]]
    set bterm [$block findBTerm $net]
    set block_rects [expr {$bterm eq "NULL" ? {} : [lsort [lmap shape [block_pin_shapes $bterm] { lrange $shape 1 end }]]}]

    puts [format "%-6s %-34s %s" $net "abstract pin on M9" [describe $abstract_rects]]
    puts [format "%-6s %-34s %s" $net "routed block, M9 straps" [expr {[llength $strap_rects] ? [describe $strap_rects] : "none"}]]
    puts [format "%-6s %-34s %s" $net "routed block, pin" [expr {[llength $block_rects] ? [describe $block_rects] : "none"}]]
    if {[dict exists $straps $net,M8]} {
        puts [format "%-6s %-34s %s" $net "routed block, M8 straps" [describe [dict get $straps $net,M8]]]
    }

    if {![llength $strap_rects]} {
        fail "supply $net: the routed block has no M9 strap"
    } elseif {$abstract_rects ne $strap_rects} {
        set extra [lmap r $abstract_rects { if {$r in $strap_rects} continue; set r }]
        set missing [lmap r $strap_rects { if {$r in $abstract_rects} continue; set r }]
        fail "supply $net: abstract pin differs from the M9 straps, [llength $missing] straps without a pin ([lrange $missing 0 2]), [llength $extra] pin shapes off the straps ([lrange $extra 0 2])"
    } else {
        puts "pass supply $net: [llength $abstract_rects] pin shapes on M9, equal to the routed block's M9 straps"
    }
    if {$block_rects ne $strap_rects} { fail "supply $net: the routed block's own pin differs from its M9 straps" }
}

# Obstructions
set die [list 0.000 0.000 [microns [$master getWidth]] [microns [$master getHeight]]]
set die_area [expr {[lindex $die 2] * [lindex $die 3]}]
set obstructions {}
foreach box [$master getObstructions] { dict lappend obstructions [[$box getTechLayer] getName] [rect $box] }

proc area {rects} {
    set total 0.0
    foreach r $rects { set total [expr {$total + ([lindex $r 2] - [lindex $r 0]) * ([lindex $r 3] - [lindex $r 1])}] }
    return $total
}
proc overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# M1 to M8 must be blocked over the whole die. On M9 exactly the supply pin
# columns must stay open, or the cluster's straps cannot land on the pins.
set pin_rects [concat {*}[dict values $pins]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
    set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set share [expr {100.0 * [area $rects] / $die_area}]
    if {$layer ne "M9"} {
        puts [format "obstruction %-4s %3d shapes, %5.1f%% of the die" $layer [llength $rects] $share]
        if {$layer ne "Pad" && ([llength $rects] != 1 || [lindex $rects 0] ne $die)} {
            fail "supply: $layer is not blocked over the whole die"
        }
        continue
    }
    set open_area [expr {$die_area - [area $rects]}]
    puts [format "obstruction %-4s %3d shapes, %5.1f%% of the die, %.1f um2 open" $layer [llength $rects] $share $open_area]
    if {![llength $pin_rects]} continue
    set covered [lmap pin $pin_rects {
        if {![llength [lmap r $rects { if {![overlap $pin $r]} continue; set r }]]} continue
        set pin
    }]
    set columns 0.0
    foreach pin $pin_rects { set columns [expr {$columns + ([lindex $pin 2] - [lindex $pin 0]) * [lindex $die 3]}] }
    if {[llength $covered]} {
        fail "supply: M9 obstruction covers [llength $covered] of [llength $pin_rects] supply pin shapes"
    } elseif {abs($open_area - $columns) > 0.01} {
        fail [format "supply: M9 leaves %.1f um2 open, the supply pin columns are %.1f um2" $open_area $columns]
    } else {
        puts "pass supply: M9 open over the [llength $pin_rects] supply pin columns alone"
    }
}

puts "supply check: $failures failures"
exit [expr {$failures > 0}]
