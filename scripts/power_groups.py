#!/usr/bin/env python3
"""Power of the block on the workload, by cause: SRAMs, registers, clock gates, tree cells, hold buffers.

Usage: scripts/power_groups.py INSTANCES_TSV REPORT_JSON CONFIG [RUN]

INSTANCES_TSV is the per-instance power table that sign-off writes for the workload (power/instances.tsv),
REPORT_JSON its report (report.json) and CONFIG the sign-off configuration with its includes, whose
[power] macro_mw adds a fixed power to each instance of a macro. The sum of the table and those additions
must match the report's power_mw within 0.1 %. The
classes are those of scripts/clock_breakdown.tcl: tree cells and repair buffers by the names that the flow
gives them, the rest by their cell. The script only groups what sign-off measured; it judges nothing.
It prints POWER-GROUPS FAIL and exits 1 on a missing file, a missing column, a line it cannot read, an empty
table or a sum that does not match.
"""
import json
import os
import tomllib
import re
import sys

# Name classes, in the order of scripts/clock_breakdown.tcl (the first match counts)
NAME_CLASSES = [
    ("tree", r"^clkbuf_"), ("tree", r"^clkbal_"), ("tree", r"^delaybuf_"), ("tree", r"^clkload\d+$"),
    ("tree", r"^clkleaf_\d+$"), ("tree", r"^clktrunk_"), ("tree", r"^clktree_"), ("tree", r"^clkleaf_[a-z]"),
    ("tree", r"^clksram_"), ("tree", r"_leaf_\d+$"),
    ("hold", r"^hold\d+$"),
    ("repair", r"^wire\d+$"), ("repair", r"^load_slew\d+$"), ("repair", r"^fanout\d+$"),
    ("repair", r"^rebuffer\d+$"), ("repair", r"^split\d*$"), ("repair", r"^clone\d+$"),
]
# Tree cells in detail, for the second table
TREE_DETAIL = [
    ("trunk buffers (clktrunk_*)", r"^clktrunk_"), ("tree level buffers (clktree_*)", r"^clktree_"),
    ("SRAM clock buffers (clksram_*)", r"^clksram_"), ("ungated leaf buffers (clkleaf_CLOCK_*)", r"^clkleaf_[a-z]"),
    ("clock gate copies (*_leaf_N)", r"_leaf_\d+$"), ("balancing buffers (clkbal_*)", r"^clkbal_"),
    ("tree buffers (clkbuf_*)", r"^clkbuf_"), ("delay buffers (delaybuf_*)", r"^delaybuf_"),
    ("dummy loads (clkload*)", r"^clkload\d+$"), ("leaf copies (clkleaf_N)", r"^clkleaf_\d+$"),
]
LABELS = {
    "sram": "SRAMs", "register": "registers", "gate": "clock gates of the netlist", "tree": "tree cells",
    "hold": "hold buffers (hold*)", "repair": "other repair buffers", "logic": "other logic", "fill": "taps and fill",
}
ROOT = os.getcwd()
ORDER = ["sram", "register", "gate", "tree", "hold", "repair", "logic", "fill"]


def fail(text):
    print(f"POWER-GROUPS FAIL {text}")
    sys.exit(1)


def macro_power(config, seen=None):
    """[power] macro_mw of a sign-off configuration and of the files that it includes, by macro cell"""
    seen = seen or set()
    if config in seen:
        return {}
    seen.add(config)
    try:
        data = tomllib.load(open(config, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config}: {error}")
    power = {}
    for include in data.get("include", []):
        power.update(macro_power(include if os.path.isabs(include) else os.path.join(ROOT, include), seen))
    for cell, value in data.get("power", {}).get("macro_mw", {}).items():
        if not isinstance(value, (int, float)):
            fail(f"{config}: macro_mw.{cell} is not a number")
        power[cell] = float(value)
    return power


def classify(name, cell):
    for group, pattern in NAME_CLASSES:
        if re.search(pattern, name):
            return group
    if cell.startswith("fakeram"):
        return "sram"
    if re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
        return "fill"
    if cell.startswith("ICG"):
        return "gate"
    if re.match(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)", cell):
        return "register"
    return "logic"


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: power_groups.py INSTANCES_TSV REPORT_JSON CONFIG [RUN]")
    table, report, config = sys.argv[1:4]
    run = sys.argv[4] if len(sys.argv) == 5 else table
    added = macro_power(config)
    try:
        lines = open(table).read().splitlines()
    except OSError as error:
        fail(f"cannot read {table}: {error}")
    try:
        power_mw = float(json.load(open(report))["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no power_mw in {report}: {error}")
    if not lines:
        fail(f"{table} is empty")
    header = lines[0].split("\t")
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if any(column not in header for column in columns):
        fail(f"{table}: header {header} lacks one of {columns}")
    index = [header.index(column) for column in columns]
    groups = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in ORDER}
    detail = {label: [0, 0.0] for label, _ in TREE_DETAIL}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{table}:{number}: {len(fields)} fields, not {len(header)}")
        name, cell = fields[index[0]], fields[index[1]]
        try:
            values = [float(fields[i]) for i in index[2:]]
        except ValueError:
            fail(f"{table}:{number}: a power that is not a number: {line}")
        if any(value != value or abs(value) == float("inf") for value in values):
            fail(f"{table}:{number}: an undefined power: {line}")
        group = classify(name, cell)
        if cell in added:
            values[0] += added[cell] * 1e-3
            values[3] += added[cell] * 1e-3
        entry = groups[group]
        entry[0] += 1
        for i, value in enumerate(values):
            entry[1 + i] += value * 1e3
        if group == "tree":
            label = next(label for label, pattern in TREE_DETAIL if re.search(pattern, name))
            detail[label][0] += 1
            detail[label][1] += values[3] * 1e3
    count = sum(entry[0] for entry in groups.values())
    if count == 0:
        fail(f"{table} has no instances")
    total = sum(entry[4] for entry in groups.values())
    if abs(total - power_mw) > 1e-3 * power_mw:
        fail(f"the table sums to {total:.3f} mW, sign-off's power_mw is {power_mw:.3f} mW")
    print(f"Power on the workload by cause, from {run}")
    for cell, value in sorted(added.items()):
        print(f"(each {cell} carries the configuration's {value} mW in its internal power)")
    print(f"{'class':<40} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6}")
    for group in ORDER:
        cells, internal, switching, leakage, power = groups[group]
        print(f"{LABELS[group]:<40} {cells:>7} {internal:>9.3f} {switching:>9.3f} {leakage:>8.3f} {power:>9.3f}"
              f" {100 * power / total:>5.1f}%")
    print(f"{'total':<40} {count:>7} {'':>9} {'':>9} {'':>8} {total:>9.3f} (sign-off power_mw {power_mw:.3f})")
    print()
    print(f"{'tree cells':<40} {'cells':>7} {'total mW':>9}")
    for label, _ in TREE_DETAIL:
        cells, power = detail[label]
        if cells:
            print(f"{label:<40} {cells:>7} {power:>9.3f}")
    print("POWER-GROUPS DONE")


if __name__ == "__main__":
    main()
