# NCO adder and lane accumulate against release 2.0's arithmetic; yosys -c
yosys -import

set rtl [expr {[info exists ::env(PROOF_RTL)] ? $::env(PROOF_RTL) : "rtl"}]
set out [expr {[info exists ::env(PROOF_OUT)] ? $::env(PROOF_OUT) : "build/proofs"}]

# One pair, given as its top and parameters
if {$argc > 0} {
    set top [lindex $argv 0]
    set files [list $rtl/tfe_adder.sv tests/proofs/adder_reference.sv]
    if {$top eq "tfe_accumulate"} {
        lappend files $rtl/tfe_accumulate.sv
    }
    set overrides {}
    foreach parameter [lrange $argv 1 end] {
        lappend overrides -G $parameter
    }
    read_slang {*}$files --top $top --top ${top}_reference {*}$overrides
    yosys proc
    miter -equiv -flatten -make_assert $top ${top}_reference miter
    hierarchy -check -top miter
    opt -fast
    sat -verify -prove-asserts -show-ports miter
    return
}

# Every pair in a yosys of its own, because a failed sat -verify ends the run.
# A pair passes only when sat reports the proof done with no counterexample.
set pairs {
    {tfe_accumulate SUM_WIDTH=30 PRODUCT_WIDTH=19}
    {tfe_adder WIDTH=19}
    {tfe_adder WIDTH=32}
}
set failed 0
file mkdir $out
foreach pair $pairs {
    set label [join $pair " "]
    set log $out/[string map {" " _ = ""} $label].log
    file delete $log
    set status [catch {exec yosys -q -l $log -c [info script] -- {*}$pair 2>@1}]
    if {!$status && ![catch {exec grep -q {no model found: SUCCESS} $log}]} {
        puts "pass $label"
    } elseif {![catch {exec grep -q {model found: FAIL} $log}]} {
        puts "FAIL $label: counterexample in $log"
        set failed 1
    } else {
        puts "FAIL $label: no verdict, see $log"
        set failed 1
    }
}
if {$failed} {
    exit 1
}
