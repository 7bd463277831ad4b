# Cells that the layout flow added, each with what it drives and what drives it

source flow/setup.tcl
load_stage $env(ADDED_STAGE)

set block [ord::get_db_block]
set added {}
set channel [open $env(ADDED_LIST)]
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    dict set added [string map {\\ {}} [lindex [split $line \t] 0]] [lindex [split $line \t] 1]
}
close $channel

proc plain {name} { string map {\\ {}} $name }
proc is_added {inst} { dict exists $::added [plain [$inst getName]] }
proc is_repeater {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

# Endpoints behind a net, through added repeaters and through logic
proc endpoints {net} {
    set found {}
    set queue [list $net 0]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net depth]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found port:[$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                lappend found sram:$pin
            } elseif {[string match SDF* [$master getName]]} {
                lappend found flop:$pin
            } elseif {[string match ICG* [$master getName]]} {
                lappend found gate:$pin
            } elseif {[is_added $inst] && [is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] $depth }
                }
            } elseif {$depth < 30} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] [expr {$depth + 1}] }
                }
            } else {
                lappend found deep
            }
        }
    }
    return [lsort -unique $found]
}

# First driver ahead of a net that the flow did not add
proc source_of {net} {
    for {set step 0} {$step < 200} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return port:[$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        if {!([is_added $inst] && [is_repeater $inst])} {
            set master [$inst getMaster]
            if {[$master isBlock]} { return sram:[$inst getName] }
            if {[string match SDF* [$master getName]]} { return flop:[$inst getName] }
            return logic:[$master getName]:[$inst getName]
        }
        set input NULL
        foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set input [$iterm getNet] } }
        if {$input eq "NULL"} { return none }
        set net $input
    }
    return deep
}

set out [open $env(ADDED_OUT) w]
foreach inst [$block getInsts] {
    if {![is_added $inst]} continue
    set name [plain [$inst getName]]
    set output NULL
    set input NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        if {[$iterm isInputSignal] && $input eq "NULL"} { set input [$iterm getNet] }
    }
    set loads 0
    set ends {}
    if {$output ne "NULL"} {
        set loads [expr {[$output getITermCount] + [$output getBTermCount] - 1}]
        if {[is_repeater $inst]} { set ends [endpoints $output] }
    }
    set from [expr {$input ne "NULL" && [is_repeater $inst] ? [source_of $input] : "-"}]
    puts $out [join [list $name [dict get $added $name] [[$inst getMaster] getName] $loads $from [join $ends ,]] \t]
}
close $out
