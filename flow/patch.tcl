# Metal-only patch of release 1.2: read target 8 answers the build identification
#
# The RTL change (TFE_BASE_1_2 off) makes three differences in the netlist,
# as the equivalence of release 1.2's layout with the new netlist lists them:
# the status register's format-error bit lets target 8 through, the state
# SRAM's read leaves target 8 out, and the reply value register ORs the
# identification word in. Each is built here from spare cells, named by
# group and slot, and joined to the base's nets by the register pins that
# lead to them. No cell is added, removed or moved.
source flow/setup.tcl
set from_stage [expr {[info exists env(PATCH_FROM)] ? $env(PATCH_FROM) : "base"}]
set to_stage [expr {[info exists env(PATCH_TO)] ? $env(PATCH_TO) : "patch"}]
load_stage $from_stage

set block [ord::get_db_block]
set lanes $env(LANES)

# Identification word bits that are 1, and the metal revision
# Word format 1 in [31:28], base layers of release 1.2 (8'h12) in [15:8],
# the lane count in [7:0]. The metal revision in [19:16] takes one gate a
# bit, so that a later metal-only change alters it by moving the gates' tie
# pins between the tie-low and tie-high nets.
set word_ones [list 28 9 12 {*}[lmap bit {0 1 2 3 4 5 6 7} { if {($lanes >> $bit) & 1} { set bit } else continue }]]
set metal_revision 1
set metal_bits {16 17 18 19}

# Spare slots of a group, in the order of flow/spares.tcl
if {![regexp {set spare_kinds \{([^\}]*)\}} [read [set handle [open flow/spares.tcl]]] -> kinds]} {
    error "flow/spares.tcl: no spare_kinds list"
}
close $handle
set slot_kinds [list TIELOx1]
foreach {kind count} $kinds { lappend slot_kinds {*}[lrepeat $count $kind] }

# Nets by the pins that reach them
proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc pin_net {name pin} {
    set iterm [[inst_of $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$name/$pin has no net" }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Source of a net behind any buffers that repair put on it
proc source_net {net} {
    while 1 {
        set iterm [driver $net]
        if {$iterm eq "NULL" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { return $net }
        set net [[[$iterm getInst] findITerm A] getNet]
    }
}

proc flop {register} {
    set names [list "${register}\$_DFF_P_" "${register}\$_SDFF_PP0_"]
    foreach name $names {
        if {[$::block findInst $name] ne "NULL"} { return $name }
    }
    error "no flop for $register"
}

# Pin of a gate that a given source reaches, through buffers
proc pin_from {inst source} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [source_net [$iterm getNet]] eq $source} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "[$inst getName]: [llength $found] pins reached from [$source getName], expected one"
    }
    return [lindex $found 0]
}

# Points of the base netlist
set status_flop [flop u_ingress.cfg_status\[1\]]
set target_flops [lmap bit {0 1 2 3} { flop u_ingress.cfg_target\[$bit\] }]
set status_low_flop [flop u_ingress.cfg_status\[0\]]
set sram_flop [flop u_state_port.reply_from_sram]

# Format-error bit: its gate takes the next target bit 3 (read and header
# bit 3), straight or through an inverter. That pin gets read and bit 3 and
# any of bits 2 to 0 instead.
set target_next [lmap name $target_flops { source_net [pin_net $name D] }]
set status_gate [[driver [source_net [pin_net $status_flop D]]] getInst]
set bad_target_pin {}
foreach iterm [$status_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [source_net [$iterm getNet]]
    if {$net eq [lindex $target_next 3]} {
        lappend bad_target_pin [list $iterm 0]
        continue
    }
    set from [driver $net]
    if {$from ne "NULL" && [string match INV* [[[$from getInst] getMaster] getName]]
        && [source_net [[[$from getInst] findITerm A] getNet]] eq [lindex $target_next 3]} {
        lappend bad_target_pin [list $iterm 1]
    }
}
if {[llength $bad_target_pin] != 1} {
    error "[$status_gate getName]: no single pin with the target bit 3"
}
lassign [lindex $bad_target_pin 0] bad_target_pin bad_target_inverted

# State SRAM read: its gate takes NOT target bit 2 from the register; that
# pin gets NOT bit 2 and NOT bit 3.
set read_gate [[driver [source_net [pin_net $sram_flop D]]] getInst]
set target2_pin [pin_from $read_gate [source_net [pin_net [lindex $target_flops 2] QN]]]

# Spare groups by their tie cell
proc spare_groups {} {
    set groups {}
    foreach inst [$::block getInsts] {
        if {[regexp {^spare_([0-9]+)_0$} [$inst getName] -> group]} {
            set box [$inst getBBox]
            lappend groups [list $group [$box xMin] [$box yMin]]
        }
    }
    return $groups
}
# Patch gates
# Each gate is a name, a spare kind and its pins. A pin joins a net of the
# base (base:NET), a net of the patch (new:NAME), the tie-high net (high) or
# stays on its group's tie (low). A cut moves a base pin onto a patch net.
set gates {}
set cuts {}
proc gate {name kind args} { lappend ::gates [list $name $kind $args] }
proc near {name other} { dict set ::near_of $name $other }
set near_of [dict create]
proc cut {iterm net} { lappend ::cuts [list $iterm $net] }
proc base {net} { return "base:[$net getName]" }

gate bad_target_low  NOR2xp33 A [base [lindex $target_next 1]] B [base [lindex $target_next 0]] Y new:bad_target_low
gate bad_target_any  INVx1    A new:bad_target_low Y new:bad_target_any
gate bad_target_n    OAI21xp5 A1 [base [lindex $target_next 2]] A2 new:bad_target_any \
    B [base [lindex $target_next 3]] Y new:bad_target_n
if {$bad_target_inverted} {
    cut $bad_target_pin bad_target_n
} else {
    gate bad_target INVx1 A new:bad_target_n Y new:bad_target
    cut $bad_target_pin bad_target
}

gate read_target_n   NAND2xp5 A [base [$target2_pin getNet]] B [base [pin_net [lindex $target_flops 3] QN]] Y new:read_target_n
gate read_target     INVx1    A new:read_target_n Y new:read_target
cut $target2_pin read_target

gate identify_status NAND2xp5 A [base [pin_net $status_flop QN]] B [base [pin_net $status_low_flop QN]] Y new:identify_status
gate identify_near   NOR2xp33 A [base [pin_net [lindex $target_flops 3] QN]] B new:identify_status Y new:identify_near

# Each bit ORs the select into the old value. Where an inverter drives the
# old value, a NAND2 (an OAI21 for a metal bit) of the inverter's input and
# the inverted select takes its place on the path. Elsewhere an AO22 whose
# pairs take the old value twice and the select with itself (or with a tie)
# adds one gate, or, with no AO22 within 15 um of the flop, a NOR2 or AOI21
# and an inverter add two.
set ao22_taken {}
foreach bit [lsort -integer [concat $word_ones $metal_bits]] {
    set value_flop [flop u_state_port.reply_value\[$bit\]]
    set old_net [pin_net $value_flop D]
    set old [base $old_net]
    set metal [expr {$bit in $metal_bits}]
    set one [expr {$metal ? ($metal_revision >> ($bit - [lindex $metal_bits 0])) & 1 : 1}]
    set tie [expr {$one ? "high" : "low"}]
    set tie_n [expr {$one ? "low" : "high"}]
    set from [driver $old_net]
    if {[string match INVx* [[[$from getInst] getMaster] getName]]} {
        set old_n [base [[[$from getInst] findITerm A] getNet]]
        if {$metal} {
            gate value_$bit OAI21xp5 A1 new:identify_n A2 $tie_n B $old_n Y new:value_$bit
        } else {
            gate value_$bit NAND2xp5 A $old_n B new:identify_n Y new:value_$bit
        }
        cut [[inst_of $value_flop] findITerm D] value_$bit
        continue
    }
    set box [[inst_of $value_flop] getBBox]
    set near {}
    foreach group [spare_groups] {
        lassign $group number left bottom
        set distance [microns [expr {hypot($left - [$box xMin], $bottom - [$box yMin])}]]
        if {$distance < 15 && $number ni $ao22_taken && ($near eq "" || $distance < [lindex $near 0])} {
            set near [list $distance $number]
        }
    }
    if {$near ne ""} {
        lappend ao22_taken [lindex $near 1]
        gate value_$bit AO22x1 A1 $old A2 $old B1 new:identify B2 [expr {$metal ? $tie : "new:identify"}] Y new:value_$bit
    } elseif {$metal} {
        gate value_${bit}_n AOI21xp5 A1 new:identify A2 $tie B $old Y new:value_${bit}_n
        gate value_$bit INVx1 A new:value_${bit}_n Y new:value_$bit
    } else {
        gate value_${bit}_n NOR2xp33 A $old B new:identify Y new:value_${bit}_n
        gate value_$bit INVx1 A new:value_${bit}_n Y new:value_$bit
    }
    cut [[inst_of $value_flop] findITerm D] value_$bit
}
gate high INVx1 A low Y new:high

# The select reaches nine gates over some 80 um of the state port, which a
# small NOR gate can't drive in time: a spare buffer beside it drives the way
# there, and a spare inverter amid the gates gives the inverted select.
near identify identify_near
gate identify   BUFx2 A new:identify_near Y new:identify
gate identify_n INVx2 A new:identify Y new:identify_n

# Spares
# A gate takes the nearest slot of its kind, from the centre of the base pins
# that it joins, or of the patch gates placed before it. A slot that is
# missing, of another kind or already in use stops the patch.
set groups [spare_groups]
if {[llength $groups] == 0} { error "no spare groups" }

# A broken copy for the patch's own test: PATCH_BREAK gives "missing NAME"
# or "used NAME" for a spare that the patch takes
if {[info exists env(PATCH_BREAK)] && $env(PATCH_BREAK) ne ""} {
    lassign $env(PATCH_BREAK) how name
    set inst [inst_of $name]
    $inst setDoNotTouch 0
    foreach net [$block getNets] {
        if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 0 }
    }
    if {$how eq "missing"} {
        odb::dbInst_destroy $inst
    } else {
        [$inst findITerm Y] connect [odb::dbNet_create $block broken_$name]
    }
}

proc center {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc check_free {inst group} {
    set low "spare_${group}_low"
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { error "[$inst getName] is already used: [[$iterm getMTerm] getName] drives [$net getName]" }
        } elseif {$net eq "NULL" || [$net getName] ne $low} {
            error "[$inst getName] is already used: [[$iterm getMTerm] getName] is not on $low"
        }
    }
}

set taken {}
set placed [dict create]
set nets [dict create]
proc patch_net {name} {
    if {![dict exists $::nets $name]} {
        set net [odb::dbNet_create $::block id_$name]
        if {$net eq "NULL"} { error "net id_$name exists in the base" }
        dict set ::nets $name $net
    }
    return [dict get $::nets $name]
}

# Base pins first, then the patch gates that lead to them
set order {}
foreach entry $gates {
    if {[string match *base:* [lindex $entry 2]]} { lappend order $entry }
}
foreach entry $gates {
    if {![string match *base:* [lindex $entry 2]]} { lappend order $entry }
}

set report [open $work/$to_stage.rpt w]
puts $report [format "%-18s %-10s %-12s %8s %8s %6s  %s" gate kind spare x_um y_um um pins]
foreach entry $order {
    lassign $entry name kind pins

    # Centre of the base pins and patch gates that the gate joins
    set anchors {}
    foreach {pin signal} $pins {
        if {[regexp {^base:(.*)$} $signal -> net_name]} {
            foreach iterm [[$block findNet $net_name] getITerms] { lappend anchors [$iterm getInst] }
        }
    }
    foreach cut_entry $cuts {
        lassign $cut_entry iterm net_name
        if {"new:$net_name" in $pins} { lappend anchors [$iterm getInst] }
    }
    foreach {pin signal} $pins {
        if {![regexp {^new:(.*)$} $signal -> net_name] && $signal ne "high"} continue
        if {$signal eq "high"} { set net_name high }
        foreach other [dict keys $placed] {
            if {$net_name in [lrange [dict get $placed $other] 1 end]} {
                lappend anchors [inst_of [lindex [dict get $placed $other] 0]]
            }
        }
    }
    if {[dict exists $near_of $name]} {
        set anchors [list [inst_of [lindex [dict get $placed [dict get $near_of $name]] 0]]]
    }
    if {[llength $anchors] == 0} { error "gate $name joins nothing that is placed" }
    lassign [center $anchors] x y

    # Nearest free slot of the kind
    set best {}
    foreach group $groups {
        lassign $group number left bottom
        set distance [expr {hypot($left - $x, $bottom - $y)}]
        for {set slot 1} {$slot < [llength $slot_kinds]} {incr slot} {
            if {[lindex $slot_kinds $slot] ne $kind || "spare_${number}_$slot" in $taken} continue
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $number $slot] }
            break
        }
    }
    if {$best eq ""} { error "no $kind slot left for gate $name" }
    lassign $best distance group slot
    set spare_name spare_${group}_$slot
    set inst [$block findInst $spare_name]
    if {$inst eq "NULL"} { error "spare $spare_name ($kind) is missing" }
    if {![string match ${kind}_* [[$inst getMaster] getName]]} {
        error "spare $spare_name is [[$inst getMaster] getName], not $kind"
    }
    check_free $inst $group
    lappend taken $spare_name

    # Connections
    # Spares are dont_touch, which also guards them against later repair, so
    # the flag is lifted only while the pins move.
    set low [$block findNet spare_${group}_low]
    $inst setDoNotTouch 0
    $low setDoNotTouch 0
    set joined [list $spare_name]
    foreach {pin signal} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$spare_name has no pin $pin" }
        if {$signal eq "low"} continue
        if {[regexp {^base:(.*)$} $signal -> net_name]} {
            set net [$block findNet $net_name]
        } else {
            set net [patch_net [regsub {^new:} [expr {$signal eq "high" ? "new:high" : $signal}] {}]]
        }
        $iterm disconnect
        $iterm connect $net
        lappend joined [regsub {^(new|base):} $signal {}]
    }
    $inst setDoNotTouch 1
    $low setDoNotTouch 1
    dict set placed $name $joined
    set box [$inst getBBox]
    set text {}
    foreach {pin signal} $pins { lappend text "$pin=[regsub {^(new|base):} $signal {}]" }
    puts $report [format "%-18s %-10s %-12s %8.3f %8.3f %6.1f  %s" $name $kind $spare_name \
        [microns [$box xMin]] [microns [$box yMin]] [microns $distance] [join $text]]
}

# Cuts
puts $report ""
puts $report "cuts"
set cut_nets {}
foreach cut_entry $cuts {
    lassign $cut_entry iterm net_name
    set old [$iterm getNet]
    lappend cut_nets [$old getName]
    set new [patch_net $net_name]
    $iterm disconnect
    $iterm connect $new
    puts $report "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [$old getName] -> [$new getName]"
}

# Nets to route: every net that gained or lost a pin, wires taken off
set touched $cut_nets
foreach entry $order {
    lassign $entry name kind pins
    foreach {pin signal} $pins {
        if {[regexp {^base:(.*)$} $signal -> net_name]} { lappend touched $net_name }
    }
}
foreach spare_name $taken {
    regexp {^spare_([0-9]+)_} $spare_name -> group
    lappend touched spare_${group}_low
}
foreach name [dict keys $nets] { lappend touched id_$name }
set touched [lsort -unique $touched]

puts $report ""
puts $report "nets to route [llength $touched]: [join $touched]"
close $report

set handle [open $work/$to_stage.nets w]
foreach net_name $touched {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $handle $net_name
}
close $handle

save_stage $to_stage
