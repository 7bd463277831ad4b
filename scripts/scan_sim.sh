#!/usr/bin/env bash
# Scan shift through every chain: scan_sim.sh NETLIST FOLDER MODEL...
set -uo pipefail
netlist=$1
folder=$2
shift 2
mkdir -p "$folder"

# Chains as the netlist connects them
python3 scripts/scan_chains.py "$netlist" "$folder/scan_chains.svh" > "$folder/trace.log" 2>&1
traced=$?
grep -E '^trace' "$folder/trace.log" || tail -3 "$folder/trace.log"

# Shift at the scan period with the traced lengths and polarities
printf '%s\n' "$@" "$netlist" tb/scan_shift_tb.sv > "$folder/files.f"
$NETLIST_SIM --top scan_shift_tb -f "$folder/files.f" +incdir+"$folder" \
    +period_ns="$SHIFT_PERIOD_NS" > "$folder/sim.log" 2>&1
simulated=$?
grep -E '^(chain|shift|SHIFT)' "$folder/sim.log" || tail -5 "$folder/sim.log"

if [ "$traced" -eq 0 ] && [ "$simulated" -eq 0 ] && grep -q '^SHIFT PASS' "$folder/sim.log" \
    && ! grep -q '^SHIFT FAIL' "$folder/sim.log"; then
    echo "scan_sim pass: $(sed -n 's/^shift: //p' "$folder/sim.log")"
    exit 0
fi
echo "scan_sim FAIL: trace exit $traced, simulation exit $simulated"
exit 1
