# Clock insertion delay and skew at every flop and SRAM clock pin, one corner a session
set platform $env(PLATFORM_DIR)
set insertion_limit $env(CLOCK_INSERTION_LIMIT)
set skew_limit $env(CLOCK_SKEW_LIMIT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master {fakeram_256x128 fakeram7_64x256} { read_lef $platform/lef/$master.lef }

# Only this corner's libraries are loaded, so no delay of another corner can
# reach the figures.
set corner $env(CLOCK_CORNER)
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
}
foreach master {fakeram_256x128 fakeram7_64x256} { lappend libs $platform/lib/NLDM/$master.lib }
foreach file $libs { read_liberty $file }
read_def $env(CLOCK_DEF)

set clock_tree_built 1
read_sdc -mode func constraints/tfe_func.sdc

# Routed wires are extracted, placed ones estimated with clock wires on M5.
# The extraction reaches the scenes as a SPEF file of its own, and the wire
# values are set only once the scenes exist, which the estimate needs.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    # The rules hold one RC model, so the first corner's extraction serves all.
    set spef [file rootname $env(CLOCK_DEF)].clock.spef
    if {![info exists env(CLOCK_REUSE_SPEF)]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
    }
    read_spef -name routed $spef
    define_scene [string tolower $corner] -mode func -liberty $libs -spef routed
    set_propagated_clock [all_clocks]
} else {
    define_scene [string tolower $corner] -mode func -liberty $libs
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# A clock net that the extraction missed in part would read too fast.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

# Sinks: every register clock pin and each SRAM's clk pin. The clock gates
# are no sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $cell] || [string match fakeram* $cell]} { lappend sinks $pin }
}

set failures 0
if {$routed && $partial} {
    puts "FAIL extraction: $partial drivers only partly annotated"
    puts [string range $annotation [string first "partially" $annotation] end]
    incr failures
}
set head "(clk_core ^) r "
foreach scene [string tolower $corner] {
    set latest ""
    set earliest ""
    set missing 0
    foreach pin $sinks {
        set name [get_full_name $pin]
        sta::redirect_string_begin
        report_arrival -scene $scene -digits 2 $pin
        set text [sta::redirect_string_end]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            incr missing
            continue
        }
        if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $name] }
        if {$earliest eq "" || $late < [lindex $earliest 0]} { set earliest [list $late $name] }
    }
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    puts [format "%s: %d sinks, insertion %.1f ps at %s, earliest %.1f ps at %s" [string toupper $scene] \
        [llength $sinks] $insertion [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1]]
    if {$missing} {
        puts "FAIL $scene: $missing sinks have no clock arrival"
        incr failures
    }
    if {$insertion > $insertion_limit} {
        puts [format "FAIL %s insertion: %.1f ps over the limit of %s ps" $scene $insertion $insertion_limit]
        incr failures
    } else {
        puts [format "pass %s insertion: %.1f ps within %s ps" $scene $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
        puts [format "FAIL %s skew: %.1f ps over the limit of %s ps" $scene $skew $skew_limit]
        incr failures
    } else {
        puts [format "pass %s skew: %.1f ps within %s ps" $scene $skew $skew_limit]
    }
}
if {[llength $sinks] == 0} {
    puts "FAIL no clock sinks in $env(CLOCK_DEF)"
    incr failures
}
exit [expr {$failures > 0}]
