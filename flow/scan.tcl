# Every flop becomes its scan twin, to be stitched after global placement
source flow/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNx2 becomes SDFHx2, DFFLQNx1 becomes SDFLx1 and so on, in the same Vt.
# The scan flops have only QN, so a flop with a Q output gets an inverter on D
# and then stores the complement, which QN turns back.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])Q(N?)x(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> edge qn size vt]} continue
    set name [$inst getName]
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "$name ([$master getName]) has no scan twin" }
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm [expr {$qn eq "N" ? "QN" : "Q"}]] getNet]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    if {$qn eq ""} {
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_d_inv]
        set inverted_data [odb::dbNet_create $block ${name}_d_n]
        [$inverter findITerm A] connect $data
        [$inverter findITerm Y] connect $inverted_data
        set data $inverted_data
        incr inverted
    }
    [$scan findITerm D] connect $data
    [$scan findITerm CLK] connect $clock
    if {$output ne "NULL"} { [$scan findITerm QN] connect $output }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops for scan flops, $inverted of them behind an inverter"

# Flops left without a scan twin would break a chain.
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { error "[$inst getName] is not a scan flop" }
}

save_stage scan
