#!/usr/bin/env bash
# Reset from an unknown or random start and a capture before configuration: reset_sim.sh NETLIST FOLDER MODEL...
# RESET_START names the start (unknown by default); NETLIST_SIM must start the flops that way.
set -uo pipefail
netlist=$1
folder=$2
shift 2
start=${RESET_START:-unknown}
mkdir -p "$folder"

printf '%s\n' "$@" "$netlist" tb/reset_tb.sv > "$folder/files.f"
$NETLIST_SIM --top reset_tb -f "$folder/files.f" +period_ns="$FUNC_PERIOD_NS" +start="$start" > "$folder/sim.log" 2>&1
simulated=$?
grep -E '^(reset|RESET)' "$folder/sim.log" || tail -5 "$folder/sim.log"

if [ "$simulated" -eq 0 ] && grep -q '^RESET PASS' "$folder/sim.log" && ! grep -q '^RESET FAIL' "$folder/sim.log"; then
    echo "reset_sim pass ($start start)"
    exit 0
fi
echo "reset_sim FAIL ($start start): simulation exit $simulated"
exit 1
