# Libraries, views and stage handling shared by every layout stage

set platform $env(PLATFORM_DIR)
set work $env(FLOW_WORK)
set sram_masters {fakeram_256x128 fakeram7_64x256}
set vts {L R SL}
set lib_vts {LVT RVT SLVT}

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }

# Timing views at SS
set slow_libs {}
foreach vt $lib_vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach master $sram_masters { lappend slow_libs $platform/lib/NLDM/$master.lib }
foreach file $slow_libs { read_liberty $file }

# Modes, each timed at SS
proc read_modes {} {
    foreach mode {func shift} {
        read_sdc -mode $mode constraints/tfe_$mode.sdc
        define_scene ss_$mode -mode $mode -liberty $::slow_libs
    }
    set_mode func
}

# Wire estimates
# M8 and M9 get a resistance, without which the drop analysis stops.
proc set_wire_values {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_stage {stage} {
    read_db $::work/$stage.odb
    read_modes
    set_wire_values
}

proc save_stage {stage} {
    write_db $::work/$stage.odb.new
    write_def $::work/$stage.def
    file rename -force $::work/$stage.odb.new $::work/$stage.odb
}

# Instances of a master whose name holds the given level, whatever the hierarchy
proc find_macro {master level} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${level}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "expected one $master named like $level, found [llength $found]" }
    return [lindex $found 0]
}

proc microns {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
proc dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }
