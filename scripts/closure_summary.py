#!/usr/bin/env python3
"""Tables of the closure reports: worst slacks, the one-cycle loops and the five worst endpoints."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

TOLERANCE_PS = 2.0
WORST_COUNT = 5
REQUIRED = ["inputs", "annotation", "worst", "exceptions", "setup", "hold", "end"]
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups", "set_logic_zero", "set_logic_one", "set_logic_dc")
KINDS = ("SRAM read", "SRAM write", "sample broadcast", "replica mux", "derotator products", "interpolator products",
         "lane multiply", "NCO phase", "lane accumulate", "port", "scan", "scan from port", "scan to port", "other")
MODULES = {"state_port": "tfe_state", "stream_clock_gate": "tfe_clock_gate", "post_clock_gate": "tfe_clock_gate"}

# Hops of the sample broadcast and the replica mux, as closure_paths.tcl names them
RISKS = {
    "capture_read": "capture SRAMs to their read register",
    "capture_reader": "capture read register to the sample reader",
    "interpolators": "derotator to every interpolator",
    "lane_samples": "interpolators to every lane",
    "bank_mux": "replica banks through the bank mux",
    "lane_codes": "replica mux to every lane",
}

# Paths from scan_en, as closure_paths.tcl groups its enable pins
SCAN_GROUPS = {
    "flops": "SE pins of the scan flops",
    "gates": "test enables of the clock gates",
}

PIN_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
EDGE_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)\s*$")
ARRIVAL_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+data arrival time\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


class ReportError(Exception):
    pass


def sections(path):
    text = path.read_text()
    found = {}
    name = None
    for line in text.splitlines():
        if line.startswith("## "):
            name = line[3:].strip()
            if name in found:
                raise ReportError(f"{path}: section {name} appears twice")
            found[name] = []
        elif name is None:
            raise ReportError(f"{path}: text ahead of the first section")
        else:
            found[name].append(line)
    return found


def parse_paths(lines, where):
    chunks = []
    for line in lines:
        if line.startswith("Startpoint:"):
            chunks.append([])
        if chunks:
            chunks[-1].append(line)
    return [parse_path(chunk, f"{where}, path {number}") for number, chunk in enumerate(chunks, 1)]


def parse_path(lines, where):
    path = {"pins": [], "edges": []}
    for index, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
            path["start_port"] = "(input port" in line + lines[index + 1]
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
            path["end_port"] = "(output port" in line + lines[index + 1]
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            path["type"] = line.split(":", 1)[1].strip()
        elif match := EDGE_LINE.match(line):
            path["edges"].append((match[3], float(match[2])))
        elif (match := PIN_LINE.match(line)) and "arrival" not in path:
            path["pins"].append((match[4], match[5], float(match[2])))
        elif match := ARRIVAL_LINE.match(line):
            path.setdefault("arrival", float(match[1]))
        elif match := SLACK_LINE.match(line):
            path["slack"] = float(match[1])
    missing = [key for key in ("start", "end", "group", "type", "arrival", "slack") if key not in path]
    if missing or len(path["edges"]) != 2 or len(path["pins"]) < 2:
        raise ReportError(f"{where}: cannot parse the path ({', '.join(missing) or 'clock edges or pins'} missing)")
    path["end_pin"] = path["pins"][-1][0]
    path["launch"], path["capture"] = path["edges"][0][1], path["edges"][1][1]
    return path


def unit(name, port):
    if port:
        return f"port {name}"
    if name.endswith(".u_macro"):
        return f"SRAM {name[:-len('.u_macro')]}"
    if match := re.match(r"^g_(\w+)\[(\d+)\]\.", name):
        return f"tfe_{match[1]}[{match[2]}]"
    if match := re.match(r"^u_(\w+?)\.", name):
        return MODULES.get(match[1], f"tfe_{match[1]}")
    return "tfe"


def kind(path, nco, lane):
    start_unit = unit(path["start"], path["start_port"])
    end_unit = unit(path["end"], path["end_port"])
    end_pin = path["end_pin"].rsplit("/", 1)[-1]
    names = (path["start"], path["end"])
    if end_pin in ("SI", "SE") or any(re.match(r"^scan_(in|out|en)\b", name) for name in names):
        return "scan from port" if path["start_port"] else "scan to port" if path["end_port"] else "scan"
    if path["start_port"] or path["end_port"]:
        return "port"
    if re.match(nco, path["end"]):
        return "NCO phase"
    if re.match(lane, path["end"]):
        return "lane accumulate"
    if start_unit.startswith("SRAM"):
        return "SRAM read"
    if end_unit.startswith("SRAM"):
        return "SRAM write"
    if start_unit.startswith("tfe_replica") and end_unit.startswith("tfe_lane"):
        return "replica mux"
    if end_unit.startswith("tfe_interpolator") and not start_unit.startswith("tfe_interpolator"):
        return "sample broadcast"
    if start_unit.startswith("tfe_interpolator") and end_unit.startswith("tfe_lane"):
        return "sample broadcast"
    if start_unit == end_unit == "tfe_derotator":
        return "derotator products"
    if start_unit == end_unit and start_unit.startswith("tfe_interpolator"):
        return "interpolator products"
    if start_unit == end_unit and start_unit.startswith("tfe_lane"):
        return "lane multiply"
    return "other"


def read_run(folder, loops_expected, lanes, scan_expected=False):
    report = folder / "paths.rpt"
    if not report.is_file():
        raise ReportError(f"{report}: missing")
    found = sections(report)
    for name in REQUIRED:
        if name not in found:
            raise ReportError(f"{report}: section {name} missing")
    run = {"folder": folder}
    for line in found["inputs"]:
        words = line.split()
        if words and words[0] in ("mode", "corner", "def", "spef", "sdc"):
            run[words[0]] = words[1]
        elif words[:1] == ["clock"]:
            run["clock"], run["period"] = words[1], float(words[3])
    for key in ("mode", "corner", "clock", "def"):
        if key not in run:
            raise ReportError(f"{report}: no {key} in the inputs")
    counts = [re.match(r"Found (\d+) (unannotated|partially unannotated) drivers", line) for line in found["annotation"]]
    counts = [match for match in counts if match]
    if len(counts) != 2:
        raise ReportError(f"{report}: cannot read the parasitic annotation")
    run["unannotated"] = sum(int(match[1]) for match in counts)
    loaded = [re.match(r"unannotated (\d+) loaded (\d+)$", line) for line in found["annotation"]]
    loaded = [match for match in loaded if match]
    if len(loaded) != 1 or int(loaded[0][1]) != run["unannotated"]:
        raise ReportError(f"{report}: cannot read the unannotated drivers")
    if int(loaded[0][2]):
        raise ReportError(f"{report}: {loaded[0][2]} drivers with loads have no parasitics")
    for line in found["worst"]:
        if match := re.match(r"worst slack (max|min) (-?\d+\.\d+)$", line.strip()):
            run["worst_" + match[1]] = float(match[2])
    if "worst_max" not in run or "worst_min" not in run:
        raise ReportError(f"{report}: cannot read the worst slacks")
    run["exceptions"] = []
    for line in found["exceptions"]:
        source, _, text = line.partition(" ")
        if source == "sdc":
            text = text.split(" ", 1)[1]
        if source not in ("sdc", "timer") or not text.startswith(EXCEPTIONS):
            raise ReportError(f"{report}: cannot read exception line '{line}'")
        run["exceptions"].append((source, text))
    for side in ("setup", "hold"):
        paths = sorted(parse_paths(found[side], f"{report}, {side}"), key=lambda path: path["slack"])
        if len(paths) < WORST_COUNT:
            raise ReportError(f"{report}: {len(paths)} {side} paths, {WORST_COUNT} needed")
        run[side] = paths[:WORST_COUNT]
        run[side + "_all"] = paths
    run["loops"] = {}
    groups = ["nco"] + [f"lane{lane}" for lane in range(lanes)]
    if loops_expected:
        for group in groups:
            header = [name for name in found if name.startswith(f"loop {group} ")]
            if not header:
                raise ReportError(f"{report}: loop {group} missing")
            counts = dict(zip(header[0].split()[2::2], map(int, header[0].split()[3::2])))
            if not counts.get("registers") or not counts.get("data_pins") or not counts.get("reload"):
                raise ReportError(f"{report}: loop {group} matched no register ({header[0]})")
            entry = {"counts": counts, "lines": found[header[0]]}
            for side in ("max", "min"):
                for which in ("worst", "loop", "reload"):
                    name = f"path {group} {side} {which}"
                    if name not in found:
                        raise ReportError(f"{report}: section {name} missing")
                    paths = parse_paths(found[name], f"{report}, {name}")
                    if len(paths) != 1:
                        raise ReportError(f"{report}: {name} holds {len(paths)} paths, one expected")
                    entry[side, which] = check_cycle(paths[0], side, run, f"{report}, {name}")
            run["loops"][group] = entry
    run["risks"] = {}
    if loops_expected:
        for group in RISKS:
            header = [name for name in found if name.startswith(f"risk {group} ")]
            if not header:
                raise ReportError(f"{report}: risk {group} missing")
            counts = dict(zip(header[0].split()[2::2], map(int, header[0].split()[3::2])))
            if not counts.get("registers") or not counts.get("data_pins"):
                raise ReportError(f"{report}: risk {group} matched no register ({header[0]})")
            entry = {"counts": counts}
            for side in ("max", "min"):
                name = f"path {group} {side} worst"
                if name not in found:
                    raise ReportError(f"{report}: section {name} missing")
                paths = parse_paths(found[name], f"{report}, {name}")
                if len(paths) != 1:
                    raise ReportError(f"{report}: {name} holds {len(paths)} paths, one expected")
                entry[side] = check_cycle(paths[0], side, run, f"{report}, {name}")
            run["risks"][group] = entry
    run["patch"] = {}
    if loops_expected:
        header = [name for name in found if name.startswith("patch cells ")]
        if not header:
            raise ReportError(f"{report}: patch section missing")
        count = int(header[0].split()[2])
        entry = {"cells": count}
        if count:
            for side in ("max", "min"):
                name = f"path patch {side} worst"
                if name not in found:
                    raise ReportError(f"{report}: section {name} missing")
                paths = parse_paths(found[name], f"{report}, {name}")
                if len(paths) != 1:
                    raise ReportError(f"{report}: {name} holds {len(paths)} paths, one expected")
                entry[side] = check_cycle(paths[0], side, run, f"{report}, {name}")
        run["patch"] = entry
    run["gates"] = {}
    if loops_expected:
        header = [name for name in found if name.startswith("gates count ")]
        if not header:
            raise ReportError(f"{report}: gates section missing")
        count = int(header[0].split()[2])
        if count == 0:
            raise ReportError(f"{report}: no clock gate found")
        gates = {}
        for line in found[header[0]]:
            match = re.match(r"gate (\S+) setup (-?\d+\.\d+) hold (-?\d+\.\d+)$", line.strip())
            if not match:
                raise ReportError(f"{report}: cannot read gate line '{line}'")
            gates[match[1]] = (float(match[2]), float(match[3]))
        if len(gates) != count:
            raise ReportError(f"{report}: {len(gates)} gate lines for {count} gates")
        entry = {"gates": gates}
        for side in ("max", "min"):
            name = f"path gates {side} worst"
            if name not in found:
                raise ReportError(f"{report}: section {name} missing")
            paths = parse_paths(found[name], f"{report}, {name}")
            if len(paths) != 1:
                raise ReportError(f"{report}: {name} holds {len(paths)} paths, one expected")
            entry[side] = check_cycle(paths[0], side, run, f"{report}, {name}")
        run["gates"] = entry
    run["scan"] = {}
    if scan_expected:
        for group in SCAN_GROUPS:
            header = [name for name in found if name.startswith(f"scan_en {group} ")]
            if not header:
                raise ReportError(f"{report}: scan_en {group} missing")
            counts = dict(zip(header[0].split()[2::2], map(int, header[0].split()[3::2])))
            if not counts.get("pins"):
                raise ReportError(f"{report}: scan_en {group} found no pin ({header[0]})")
            if counts.get("reached") != counts["pins"]:
                raise ReportError(f"{report}: scan_en reaches {counts.get('reached')} of {counts['pins']} {group} pins")
            entry = {"pins": counts["pins"]}
            for side in ("max", "min"):
                name = f"path scan_en {group} {side} worst"
                if name not in found:
                    raise ReportError(f"{report}: section {name} missing")
                paths = parse_paths(found[name], f"{report}, {name}")
                if len(paths) != 1:
                    raise ReportError(f"{report}: {name} holds {len(paths)} paths, one expected")
                if paths[0]["start"] != "scan_en":
                    raise ReportError(f"{report}: {name} starts at {paths[0]['start']}, not scan_en")
                entry[side] = check_cycle(paths[0], side, run, f"{report}, {name}")
            run["scan"][group] = entry
    return run


def check_cycle(path, side, run, where):
    # One full cycle in the clock's own group: the launch at 0 and the
    # capture one period later for setup, at the same edge for hold.
    expected = run["period"] if side == "max" else 0.0
    if path["group"] != run["clock"] or path["launch"] != 0.0 or abs(path["capture"] - expected) > 1e-3:
        raise ReportError(f"{where}: group {path['group']}, launch {path['launch']}, capture {path['capture']}: "
                          f"not one cycle of {run['clock']}")
    return path


def signoff_figures(report, digest):
    if not report:
        return {}
    content = json.loads(Path(report).read_text())
    # Sign-off hashes its inputs when it ends, so a layout rebuilt during the
    # run is named there. The copy that it timed, where kept beside the
    # report, is the one to compare.
    timed = Path(report).parent / "layout" / "final.def"
    if timed.is_file():
        layouts = [hashlib.sha256(timed.read_bytes()).hexdigest()]
    else:
        layouts = [value for key, value in content["inputs"].items() if key.endswith("final.def")]
    if layouts != [digest]:
        raise ReportError(f"{report}: sign-off read another layout ({', '.join(layouts) or 'none named'})")
    figures = content["figures"]
    found = {}
    for key, value in figures.items():
        if match := re.match(r"(setup|hold)_slack_(\w+)_(\w+)_ns$", key):
            found[match[2], match[3], match[1]] = float(value) * 1000
    if not found:
        raise ReportError(f"{report}: no slack figures")
    return found


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def excerpt(path):
    cells = [cell for _, cell, _ in path["pins"][1:-1]]
    return (f"{path['pins'][0][0]} -> {path['end_pin']}: {len(cells)} cells "
            f"({' '.join(cell.replace('_ASAP7_75t', '') for cell in cells)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--signoff", help="sign-off report.json to compare worst slacks with")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--loop-modes", default="func")
    parser.add_argument("--scan-modes", default="shift")
    parser.add_argument("--nco", default=r"^u_derotator\.phase\[")
    parser.add_argument("--lane", default=r"^g_lane\[\d+\]\.u_lane\.sum_[iq]\[")
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    failures = []
    runs = []
    for folder in args.runs:
        try:
            mode = Path(folder).name.split("-")[0]
            runs.append(read_run(Path(folder), mode in args.loop_modes.replace(",", " ").split(), args.lanes,
                                 mode in args.scan_modes.replace(",", " ").split()))
        except ReportError as error:
            failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"CLOSURE FAIL: {failure}")
        sys.exit(1)

    layout = Path(args.layout)
    digest = hashlib.sha256(layout.read_bytes()).hexdigest() if layout.is_file() else "missing"
    try:
        signoff = signoff_figures(args.signoff, digest)
    except (OSError, ValueError, KeyError, ReportError) as error:
        print(f"CLOSURE FAIL: sign-off figures: {error}")
        sys.exit(1)

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    out = [f"Closure paths of {layout} (sha256 {digest[:16]}), checkout at {commit or 'unknown'}", ""]
    for run in runs:
        if run["def"] != args.layout:
            failures.append(f"{run['folder']} read {run['def']}, not {args.layout}")

    # Worst slacks against sign-off
    rows = []
    for run in runs:
        row = [run["mode"], run["corner"], f"{run['worst_max']:.1f}", f"{run['worst_min']:.1f}", run["unannotated"]]
        for side, key in (("setup", "worst_max"), ("hold", "worst_min")):
            figure = signoff.get((run["mode"], run["corner"], side))
            if figure is None:
                row.append("not given")
                if args.signoff:
                    failures.append(f"sign-off gives no {side} slack for {run['mode']} {run['corner']}")
                continue
            row.append(f"{figure:.1f}")
            if abs(figure - run[key]) > TOLERANCE_PS:
                failures.append(f"{run['mode']} {run['corner']} {side}: {run[key]:.1f} ps here, {figure:.1f} ps in sign-off")
        rows.append(row)
    out += ["Worst slack (ps)", "----------------", ""]
    out += table(["Mode", "Corner", "Setup", "Hold", "Unannotated drivers", "Sign-off setup", "Sign-off hold"], rows)

    # Exceptions
    out += ["Exceptions", "----------", ""]
    for mode in dict.fromkeys(run["mode"] for run in runs):
        run = next(run for run in runs if run["mode"] == mode)
        for source, text in run["exceptions"]:
            out.append(f"- {mode}, {'SDC' if source == 'sdc' else 'timer'}: ``{text}``")
    out.append("")

    # Loops
    by_corner = {(run["mode"], run["corner"]): run for run in runs}
    loop_runs = [run for run in runs if run["loops"]]
    if loop_runs:
        setup_run = by_corner.get((loop_runs[0]["mode"], "SS"), loop_runs[0])
        hold_run = by_corner.get((loop_runs[0]["mode"], "FF"), loop_runs[-1])
        out += [f"One-cycle loops ({setup_run['mode']} setup {setup_run['corner']}, hold {hold_run['corner']}; ps)",
                "-------------------------------------------------", ""]
        rows = []
        for group, entry in setup_run["loops"].items():
            hold = hold_run["loops"][group]
            rows.append([group, entry["counts"]["registers"],
                         f"{entry['max', 'worst']['slack']:.1f}", f"{entry['max', 'loop']['slack']:.1f}",
                         f"{entry['max', 'reload']['slack']:.1f}", f"{hold['min', 'worst']['slack']:.1f}",
                         f"{hold['min', 'loop']['slack']:.1f}", f"{hold['min', 'reload']['slack']:.1f}"])
        out += table(["Group", "Registers", "Setup", "Setup loop", "Setup reload", "Hold", "Hold loop",
                      "Hold reload"], rows)
        out.append("Every loop path above is timed in the clock's own group over one full period.")
        out.append("")
        for group, entry in setup_run["loops"].items():
            out.append(f"- {group} setup: {excerpt(entry['max', 'worst'])}")
            out.append(f"- {group} setup reload: {excerpt(entry['max', 'reload'])}")
            out.append(f"- {group} hold: {excerpt(hold_run['loops'][group]['min', 'worst'])}")
        out.append("")

    # Known risks
    risk_runs = [run for run in runs if run["risks"]]
    if risk_runs:
        setup_run = by_corner.get((risk_runs[0]["mode"], "SS"), risk_runs[0])
        hold_run = by_corner.get((risk_runs[0]["mode"], "FF"), risk_runs[-1])
        title = f"Sample broadcast and replica mux ({setup_run['mode']} setup {setup_run['corner']}, hold {hold_run['corner']}; ps)"
        out += [title, "-" * len(title), ""]
        rows = []
        for group, entry in setup_run["risks"].items():
            hold = hold_run["risks"][group]
            rows.append([group, RISKS[group], entry["counts"]["registers"], f"{entry['max']['slack']:.1f}",
                         f"{hold['min']['slack']:.1f}", entry["max"]["start"]])
        out += table(["Group", "Hop", "Registers", "Setup", "Hold", "Worst setup from"], rows)
        out.append("Every path above is timed in the clock's own group over one full period.")
        out.append("")

    # Paths through the patch's spare cells
    patch_runs = [run for run in runs if run["patch"]]
    if patch_runs:
        setup_run = by_corner.get((patch_runs[0]["mode"], "SS"), patch_runs[0])
        hold_run = by_corner.get((patch_runs[0]["mode"], "FF"), patch_runs[-1])
        title = f"Metal-only patch ({setup_run['mode']} setup {setup_run['corner']}, hold {hold_run['corner']}; ps)"
        out += [title, "-" * len(title), ""]
        if not setup_run["patch"]["cells"]:
            out.append("No spare cell drives a net: the layout holds no patch.")
        else:
            out.append(f"{setup_run['patch']['cells']} spare cells drive nets of the patch.")
            out.append("")
            out.append(f"- setup {setup_run['patch']['max']['slack']:.1f}: {excerpt(setup_run['patch']['max'])}")
            out.append(f"- hold {hold_run['patch']['min']['slack']:.1f}: {excerpt(hold_run['patch']['min'])}")
        out.append("")

    # Clock gate enables
    gate_runs = [run for run in runs if run["gates"]]
    if gate_runs:
        setup_run = by_corner.get((gate_runs[0]["mode"], "SS"), gate_runs[0])
        hold_run = by_corner.get((gate_runs[0]["mode"], "FF"), gate_runs[-1])
        gates = setup_run["gates"]["gates"]
        title = f"Clock gate enables ({setup_run['mode']} setup {setup_run['corner']}, hold {hold_run['corner']}; ps)"
        out += [title, "-" * len(title), ""]
        out.append(f"{len(gates)} gates. Worst enable setup {setup_run['gates']['max']['slack']:.1f} ps "
                   f"({setup_run['gates']['max']['end_pin']} from {setup_run['gates']['max']['start']}), "
                   f"worst enable hold {hold_run['gates']['min']['slack']:.1f} ps "
                   f"({hold_run['gates']['min']['end_pin']}).")
        out.append("")
        hold_gates = hold_run["gates"]["gates"]
        rows = [[name, f"{gates[name][0]:.1f}", f"{hold_gates[name][1]:.1f}" if name in hold_gates else "not timed"]
                for name in sorted(gates, key=lambda name: gates[name][0])[:WORST_COUNT * 2]]
        out += table(["Gate", "Enable setup", "Enable hold"], rows)
        out.append("Every enable path above is timed in the clock's own group over one full period.")
        out.append("")

    # Paths from scan_en
    scan_runs = [run for run in runs if run["scan"]]
    if scan_runs:
        title = f"Scan enable ({scan_runs[0]['mode']}, ps)"
        out += [title, "-" * len(title), ""]
        rows = []
        for group, label in SCAN_GROUPS.items():
            for run in scan_runs:
                entry = run["scan"][group]
                rows.append([label, entry["pins"], run["corner"], f"{entry['max']['slack']:.1f}",
                             f"{entry['min']['slack']:.1f}", entry["max"]["end_pin"], entry["min"]["end_pin"]])
        out += table(["Pins", "Count", "Corner", "Setup", "Hold", "Worst setup at", "Worst hold at"], rows)
        out.append("Every path above starts at scan_en and is timed in the clock's own group over one full period.")
        out.append("")

    # Worst path of each kind
    for mode, corner, side in (("func", "SS", "setup"), ("func", "FF", "hold")):
        run = by_corner.get((mode, corner))
        if not run:
            continue
        worst = {}
        for path in run[side + "_all"]:
            worst.setdefault(kind(path, args.nco, args.lane), path)
        title = f"Worst {side} path by kind, {mode} {corner}, among the {len(run[side + '_all'])} worst endpoints"
        out += [title, "-" * len(title), ""]
        rows = [[name, f"{path['slack']:.1f}", path["end_pin"], path["start"]]
                for name, path in sorted(worst.items(), key=lambda item: item[1]["slack"])]
        out += table(["Kind", "Slack", "Endpoint", "Start point"], rows)
        missing = ", ".join(name for name in KINDS if name not in worst) or "none"
        out.append(f"Kinds not reached, so above {run[side + '_all'][-1]['slack']:.1f} ps: {missing}.")
        out.append("")

    # Five worst endpoints
    for run in runs:
        for side in ("setup", "hold"):
            title = f"{run['mode']} {run['corner']} {side}"
            out += [title, "-" * len(title), ""]
            rows = [[f"{path['slack']:.1f}", path["end_pin"], path["start"],
                     unit(path["end"], path["end_port"]), unit(path["start"], path["start_port"]),
                     kind(path, args.nco, args.lane)] for path in run[side]]
            out += table(["Slack", "Endpoint", "Start point", "End unit", "Start unit", "Kind"], rows)

    Path(args.out).write_text("\n".join(out))
    print("\n".join(out))
    if failures:
        for failure in failures:
            print(f"CLOSURE FAIL: {failure}")
        sys.exit(1)
    print(f"CLOSURE PASS: {len(runs)} runs, written to {args.out}")


if __name__ == "__main__":
    main()
