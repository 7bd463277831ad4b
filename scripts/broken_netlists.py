#!/usr/bin/env python3
"""Copies of a layout netlist with one planted fault each, for the scan and reset simulations."""
import re
import sys
from pathlib import Path
from netlist import Netlist, is_buffer, is_inverter, trace_chain

netlist = Netlist(sys.argv[1])
folder = Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)


def write(case, changes, what):
    (folder / f"{case}.v").write_text(netlist.edited(changes))
    print(f"{case}: {what}")


# Two chain segments swapped
# The tails of chains 2 and 9 change places at different depths, so each
# scan_in reaches the other chain's scan_out through a chain of another length.
first, first_flops = 2, trace_chain(netlist, 2)[0]
second, second_flops = 9, trace_chain(netlist, 9)[0]
if len(first_flops) < 500 or len(second_flops) < 500:
    sys.exit("chains 2 and 9 are too short to swap their tails")
first_flop = first_flops[300]
second_flop = second_flops[450]
write("scan_swap",
      [(first_flop, "SI", netlist.net(second_flop, "SI")), (second_flop, "SI", netlist.net(first_flop, "SI"))],
      f"tails of chain {first} from flop 300 and chain {second} from flop 450 swapped")

# One scan input cut
cut_chain = 5
cut_flop = trace_chain(netlist, cut_chain)[0][0]
write("scan_cut", [(cut_flop, "SI", "")], f"scan_in[{cut_chain}] no longer reaches {cut_flop.strip()}")

# Chains working but out of balance
# The last 100 flops of chain 3 move to the end of chain 4, whose output
# buffer then takes them, so both chains still shift.
short_flops = trace_chain(netlist, 3)[0]
long_flops = trace_chain(netlist, 4)[0]
short_buffer = netlist.drivers.get("scan_out[3]", ("", ""))[0]
long_buffer = netlist.drivers.get("scan_out[4]", ("", ""))[0]
if not short_buffer or not long_buffer or len(short_flops) < 200:
    sys.exit("chains 3 and 4 end in no output buffer or are too short")
moved = short_flops[-100]
write("scan_unbalanced",
      [(short_buffer, "A", netlist.net(short_flops[-101], "QN")),
       (moved, "SI", netlist.net(long_buffer, "A")),
       (long_buffer, "A", netlist.net(short_buffer, "A"))],
      "last 100 flops of chain 3 moved to the end of chain 4")

# A chain flop under a spare cell's name
# Spare flops must stay off the chains, so the trace has to reject a chain
# that runs through one.
spare_flop = trace_chain(netlist, 7)[0][100]
start, end = netlist.spans[spare_flop]
block = netlist.text[start:end].replace(spare_flop, "spare_900_0 ", 1)
(folder / "spare_on_chain.v").write_text(netlist.text[:start] + block + netlist.text[end:])
print(f"spare_on_chain: {spare_flop.strip()} of chain 7 renamed spare_900_0")

# Flops without their reset
# The reset term of the flop's next-state logic is tied to its value outside
# reset, as if the reset had been left out of the RTL for this one flop.
reset_flop = next((name for name in netlist.cells if re.match(r"\\?rst\$", name)), None)
if reset_flop is None:
    sys.exit("no reset register rst in the netlist")

# rst is high in reset, so its QN and the nets buffered from it are high outside it
outside_reset = {netlist.net(reset_flop, "QN"): 1}
pending = list(outside_reset)
while pending:
    net = pending.pop()
    for name, pin in netlist.loads.get(net, []):
        master = netlist.master(name)
        if pin == "A" and (is_buffer(master) or is_inverter(master)):
            out = netlist.net(name, "Y")
            if out not in outside_reset:
                outside_reset[out] = outside_reset[net] ^ is_inverter(master)
                pending.append(out)


def without_reset(case, register):
    """Tie off the first reset term found in the logic that only this flop reads."""
    pattern = rf"\\?{re.escape(register)}\$"
    flop = next((name for name in netlist.cells if re.match(pattern, name)), None)
    if flop is None:
        sys.exit(f"no flop of {register} in the netlist")
    cone = [netlist.net(flop, "D")]
    change = None
    for _ in range(3):
        following = []
        for net in cone:
            if net not in netlist.drivers or len(netlist.loads[net]) != 1:
                continue
            gate = netlist.drivers[net][0]
            for pin, source in netlist.cells[gate][1].items():
                if source in outside_reset and change is None:
                    change = (gate, pin, f"1'b{outside_reset[source]}")
                elif pin != netlist.drivers[net][1]:
                    following.append(source)
        cone = following
    if change is None:
        sys.exit(f"no reset term found in the next-state logic of {flop}")
    write(case, [change], f"{flop.strip()} loses its reset ({change[0]} pin {change[1]} tied to {change[2]})")


without_reset("flag_reset", "u_state_port.user_active[0]")
without_reset("tlast_reset", "u_egress.m_axis_tlast")
