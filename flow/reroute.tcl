# Routing of the patched nets alone, with every other wire held
#
# The router moves neighbours and clock trunks even when their wires are
# FIXED, so in this session every net but the patched ones becomes a special
# net whose shapes are special wires, which the router only avoids. The
# patched nets are then routed on Metal2 and Metal3, and flow/splice.py puts
# their wires into the patched DEF. This session works from the DEF, because
# the special nets would not survive into the stage's database.
source flow/setup.tcl
read_def $work/patch.def
set block [ord::get_db_block]

set patched {}
foreach line [split [read [set handle [open $work/patch.nets]]] \n] {
    if {$line ne ""} { dict set patched $line 1 }
}
close $handle

# Held nets
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $patched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "net [$net getName] has no wire but is not patched"
        }
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held nets $held, patched nets [dict size $patched]"

# Patched nets
set_routing_layers -signal M2-M3
global_route -verbose
detailed_route -output_drc $work/reroute.drc.rpt -bottom_routing_layer M2 -top_routing_layer M3 -verbose 1

write_def $work/reroute.def
