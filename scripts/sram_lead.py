#!/usr/bin/env python3
"""How much later than its SRAM each lane's write-back registers are clocked, and the hold buffers there.

Usage: scripts/sram_lead.py CORNER_RESULT [CORNER_RESULT ...]

Each CORNER_RESULT is a corner session's result of scripts/clock_breakdown.tcl (build/pinega_bsu/
clock_breakdown/final_fast.txt after ``make clock-breakdown``): its ``arrival`` lines give the clock
arrival of every register and SRAM, and its ``chain`` lines the hold buffer chains with their endpoints.
For each lane the script prints the SRAM's arrival, the mean and minimum arrival of the lane's
``writeback_word`` registers less the SRAM's, and the hold buffers on chains that end at the lane's SRAM.
It reports and judges nothing. It prints SRAM-LEAD FAIL and exits 1 on a missing file, a line that it
cannot read, or a lane without its SRAM or write-back registers.
"""
import re
import statistics
import sys

LANES = 6
ARRIVAL = re.compile(r"^arrival clk (\{[^}]*\}|\S+) (\w+) .* (-?[\d.]+)$")
CHAIN_END = re.compile(r"\{\{g_lane\\\[(\d+)\\\]\.u_lane\.u_sram\.u_ram\} \S+ fakeram")


def fail(text):
    print(f"SRAM-LEAD FAIL {text}")
    sys.exit(1)


def read(path):
    arrivals, buffers = {}, [0] * LANES
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, start=1):
        if line.startswith("arrival clk "):
            match = ARRIVAL.match(line)
            if not match:
                fail(f"{path}:{number}: an arrival line that cannot be read: {line[:120]}")
            arrivals[match.group(1).strip("{}")] = float(match.group(3))
        elif line.startswith("chain ") and "fakeram" in line:
            match = CHAIN_END.search(line)
            if not match:
                fail(f"{path}:{number}: an SRAM chain whose lane cannot be read: {line[:120]}")
            buffers[int(match.group(1))] += line.count(" HB") + line.count(" BUF")
    if "done" not in lines:
        fail(f"{path} does not end its session with 'done'")
    return arrivals, buffers


def main():
    if len(sys.argv) < 2:
        fail("usage: sram_lead.py CORNER_RESULT [CORNER_RESULT ...]")
    for path in sys.argv[1:]:
        arrivals, buffers = read(path)
        print(path)
        print(f"{'lane':>4} {'SRAM ps':>8} {'regs':>5} {'mean after':>11} {'min after':>10} {'hold buffers':>13}")
        for lane in range(LANES):
            prefix = f"g_lane\\[{lane}\\].u_lane."
            sram = arrivals.get(prefix + "u_sram.u_ram")
            regs = [value for name, value in arrivals.items() if name.startswith(prefix + "writeback_word")]
            if sram is None or not regs:
                fail(f"{path}: lane {lane} has no SRAM arrival or no write-back registers")
            print(f"{lane:>4} {sram:>8.1f} {len(regs):>5} {statistics.mean(regs) - sram:>11.1f}"
                  f" {min(regs) - sram:>10.1f} {buffers[lane]:>13}")
    print("SRAM-LEAD DONE")


if __name__ == "__main__":
    main()
