#!/usr/bin/env python3
"""Power by group from a sign-off run, with the SRAMs at the specification's power"""
import argparse
import csv
import hashlib
import json
import sys
from pathlib import Path

GROUPS = [("clock tree", "clock_power_mw"), ("registers", "sequential_power_mw"),
          ("logic", "combinational_power_mw"), ("SRAMs", "macro_power_mw"), ("pads", "pad_power_mw")]
PARTS = ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]
TOLERANCE_MW = 0.01
FLAVOURS = [("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R")]


class Failure(Exception):
    pass


def figures_of(report_path):
    try:
        report = json.loads(Path(report_path).read_text())
    except OSError as error:
        raise Failure(f"cannot read {report_path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{report_path} is no JSON: {error}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise Failure(f"{report_path} has no power check")
    if power.get("status") != "pass":
        raise Failure(f"{report_path}: the power check is {power.get('status')}, not pass")
    figures = {}
    for key in ["power_mw"] + [key for _, key in GROUPS] + PARTS:
        entry = power.get("figures", {}).get(key)
        value = entry.get("value") if isinstance(entry, dict) else None
        if not isinstance(value, (int, float)):
            raise Failure(f"{report_path}: power figure {key} missing")
        figures[key] = float(value)
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), None)
    if total is None:
        raise Failure(f"{report_path}: the power check has no item total")
    return report, figures, total


def flavour_of(cell):
    return next((name for name, suffix in FLAVOURS if cell.endswith(suffix)), None)


def srams_of(instances_path, masters):
    """{instance: (master, total mW, leakage mW)} of the SRAMs, the leakage of all instances and the
    cells' leakage by threshold flavour."""
    srams = {}
    leakage = 0.0
    by_flavour = {name: [0, 0.0] for name, _ in FLAVOURS}
    try:
        with open(instances_path, newline="") as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            if rows.fieldnames is None or not {"instance", "cell", "leakage_w", "total_w"} <= set(rows.fieldnames):
                raise Failure(f"{instances_path}: header is {rows.fieldnames}")
            for number, row in enumerate(rows, 2):
                try:
                    row_leakage = float(row["leakage_w"]) * 1e3
                    row_total = float(row["total_w"]) * 1e3
                except (TypeError, ValueError):
                    raise Failure(f"{instances_path}:{number}: no figures in {row}")
                leakage += row_leakage
                if row["cell"] in masters:
                    srams[row["instance"]] = (row["cell"], row_total, row_leakage)
                    continue
                flavour = flavour_of(row["cell"])
                if flavour is None:
                    if row_leakage > 0.0:
                        raise Failure(f"{instances_path}:{number}: no threshold flavour for cell {row['cell']}")
                    continue
                if row_leakage > 0.0 or row_total > 0.0:
                    by_flavour[flavour][0] += 1
                by_flavour[flavour][1] += row_leakage
    except OSError as error:
        raise Failure(f"cannot read {instances_path}: {error.strerror}")
    if not srams:
        raise Failure(f"{instances_path}: no instance of {', '.join(masters)}")
    return srams, leakage, by_flavour


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--instances", required=True, help="power by instance of the same run (instances.tsv)")
    parser.add_argument("--masters", nargs="+", required=True, help="SRAM masters")
    parser.add_argument("--sram-mw", type=float, required=True, help="power of one SRAM in the specification")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        report, figures, total_text = figures_of(arguments.report)
        srams, instance_leakage, by_flavour = srams_of(arguments.instances, arguments.masters)

        # The groups share out the total, and each group's figure holds its
        # own leakage. The SRAM power that the configuration adds to Liberty
        # is in the SRAM group and the total, but in none of the parts.
        groups = sum(figures[key] for _, key in GROUPS)
        if abs(groups - figures["power_mw"]) > TOLERANCE_MW:
            raise Failure(f"the groups add up to {groups:.3f} mW, the total is {figures['power_mw']:.3f} mW")
        liberty = sum(total for _, total, _ in srams.values())
        added = figures["macro_power_mw"] - liberty
        parts = sum(figures[key] for key in PARTS)
        if abs(parts + added - figures["power_mw"]) > TOLERANCE_MW:
            raise Failure(f"internal, switching and leakage give {parts:.3f} mW and the SRAMs' added power "
                          f"{added:.3f} mW, the total is {figures['power_mw']:.3f} mW")
        if abs(instance_leakage - figures["leakage_power_mw"]) > TOLERANCE_MW:
            raise Failure(f"the instances leak {instance_leakage:.3f} mW, the report says "
                          f"{figures['leakage_power_mw']:.3f} mW")
        flavour_leakage = sum(value for _, value in by_flavour.values())
        sram_leakage = sum(leakage for _, _, leakage in srams.values())
        if abs(flavour_leakage + sram_leakage - figures["leakage_power_mw"]) > TOLERANCE_MW:
            raise Failure(f"the flavours leak {flavour_leakage:.3f} mW and the SRAMs {sram_leakage:.3f} mW, "
                          f"the report says {figures['leakage_power_mw']:.3f} mW")
    except Failure as failure:
        sys.exit(f"power_groups FAIL: {failure}")

    cell_leakage = figures["leakage_power_mw"] - sram_leakage
    count = len(srams)
    budget_srams = count * arguments.sram_mw
    rows = []
    for name, key in GROUPS:
        if key == "pad_power_mw" and figures[key] == 0.0:
            continue
        label = f"SRAMs ({count})" if key == "macro_power_mw" else name
        budget = budget_srams if key == "macro_power_mw" else figures[key]
        rows.append((label, f"{budget:.2f}", f"{figures[key]:.2f}"))
    budget_total = figures["power_mw"] - figures["macro_power_mw"] + budget_srams
    rows.append(("total", f"{budget_total:.2f}", f"{figures['power_mw']:.2f}"))
    rows.append(("of which leakage", f"{cell_leakage:.2f}", f"{figures['leakage_power_mw']:.2f}"))

    layout = next((value for key, value in report.get("inputs", {}).items() if key.endswith("final.def")), None)
    headings = ("Group (mW)", "Budget", "Sign-off")
    widths = [max(len(row[column]) for row in rows + [headings]) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join([row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])])

    text = [f"Power by group, LANES {arguments.lanes}, sign-off run {report.get('name', 'unnamed')} "
            f"({arguments.report}, verdict {report.get('verdict', 'unknown')}, routed DEF sha256 "
            f"{layout[:8] if layout else 'not named'})",
            f"Sign-off: {total_text}", "",
            rule, line(headings), rule, *map(line, rows), rule, "",
            f"Budget counts each SRAM at the specification's {arguments.sram_mw:g} mW. Sign-off counts each at its "
            f"Liberty power ({min(t for _, t, _ in srams.values()):.2f} to {max(t for _, t, _ in srams.values()):.2f} mW) "
            f"plus {added / count:.2f} mW from the configuration, {figures['macro_power_mw'] / count:.2f} mW on average.",
            f"Leakage is inside the groups above and is not added again: {cell_leakage:.2f} mW in the cells and "
            f"{sram_leakage:.2f} mW in the SRAMs' Liberty power, which the budget column replaces.",
            "",
            "Cell leakage by threshold flavour (cells with power, fill and taps aside):",
            *(f"  {name:<5} {cells:>6,} cells  {value:.3f} mW  {100 * value / cell_leakage:5.1f}%"
              for name, (cells, value) in by_flavour.items()),
            "",
            f"power_groups pass: {count} SRAMs, groups add up to the total within {TOLERANCE_MW} mW"]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
