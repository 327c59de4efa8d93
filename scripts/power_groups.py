"""Power of a sign-off run by macro group, clock tree, registers and logic.

Reads the per-instance power that sign-off's power check writes (power/instances.tsv) and, optionally, the access
rates that tests/c0/clock_count.py writes, and prints a table in reStructuredText.
"""
import argparse
import csv
import pathlib
import re
import sys

MACRO_GROUPS = {
    "fakeregfile_64x64": "limiter banks",
    "fakeram7_256x34": "flow table ways",
    "fakeram7_256x32": "rate table",
    "fakeregfile_128x64": "queue state",
    "fakeram7_64x256": "staging ring",
}
RATE_GROUPS = {
    "limiter banks low": "limiter banks",
    "limiter banks high": "limiter banks",
    "ways": "flow table ways",
    "rate table": "rate table",
    "sampler state": "queue state",
    "staging ring": "staging ring",
}
CLOCK_NAMES = re.compile(r"(^|/)(clkbuf_|clkload|clock_|bus_clock_root|.*_delay_\d+$)")


def group_of(instance, cell):
    if cell in MACRO_GROUPS:
        return MACRO_GROUPS[cell]
    if cell.startswith("ICG") or CLOCK_NAMES.search(instance):
        return "clock tree and gates"
    if cell.startswith(("SDF", "DFF")):
        return "registers"
    return "logic"


def read_power(path):
    totals = {}
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or "total_w" not in rows.fieldnames:
            sys.exit(f"power groups: {path} has no total_w column")
        for row in rows:
            group = group_of(row["instance"], row["cell"])
            totals[group] = totals.get(group, 0.0) + float(row["total_w"]) * 1e3
    if not totals:
        sys.exit(f"power groups: {path} lists no instance")
    return totals


WINDOW_TABLE = "rates per group, mean of one macro (edges: rising edges of all its clock pins)"
RUN_TABLE = re.compile(r"rates per group over the whole run of (\d+) cycles, mean of one macro$")


def read_table(lines, start, path):
    """one group table of the clock-count report, from the line after its heading: group to (read, write, edges)
    per macro, the mean over the report's groups that make one of this table's groups"""
    rates = {}
    for line in lines[start:]:
        if not line.strip():
            if rates:
                break
            continue
        if line.startswith("group"):
            continue
        match = re.match(r"(\S.*?)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$", line)
        if not match or match[1] not in RATE_GROUPS:
            sys.exit(f"power groups: cannot read the rate line '{line}' of {path}")
        rates.setdefault(RATE_GROUPS[match[1]], []).append(tuple(float(match[i]) for i in (3, 4, 5)))
    if not rates:
        sys.exit(f"power groups: {path} has an empty rate table")
    return {group: tuple(sum(row[i] for row in rows) / len(rows) for i in range(3)) for group, rows in rates.items()}


def read_rates(path):
    """the clock-count report's group tables: mean rates of one macro over the workload's window, and over the whole
    run from power-on, which sign-off's power averages"""
    lines = pathlib.Path(path).read_text().splitlines()
    if WINDOW_TABLE not in lines:
        sys.exit(f"power groups: {path} has no table of rates per group over the window")
    run_lines = [index for index, line in enumerate(lines) if RUN_TABLE.match(line)]
    if len(run_lines) != 1:
        sys.exit(f"power groups: {path} has no table of rates per group over the whole run")
    cycles = int(RUN_TABLE.match(lines[run_lines[0]])[1])
    return (read_table(lines, lines.index(WINDOW_TABLE) + 1, path), read_table(lines, run_lines[0] + 1, path),
            cycles)


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--power", action="append", required=True, metavar="NAME=TSV",
                    help="a revision's name and its power/instances.tsv; repeat for each revision")
parser.add_argument("--rates", help="tests/c0/clock_count.py's report of the workload's accesses")
arguments = parser.parse_args()

columns = []
for entry in arguments.power:
    name, _, path = entry.partition("=")
    if not path or not pathlib.Path(path).is_file():
        sys.exit(f"power groups: cannot read {entry}")
    columns.append((name, read_power(path)))

window_rates, run_rates, run_cycles = read_rates(arguments.rates) if arguments.rates else ({}, {}, 0)
order = list(MACRO_GROUPS.values()) + ["clock tree and gates", "registers", "logic"]
if arguments.rates:
    print(f"Reads and writes are per cycle of the workload's window; clock edges are each macro's rising edges on all its "
          f"clock pins per cycle of the whole run of {run_cycles} cycles, which sign-off's power averages.\n")
print(".. list-table::\n   :header-rows: 1\n")
print("   * - Group")
for name, _ in columns:
    print(f"     - {name} (mW)")
print("     - reads per cycle\n     - writes per cycle\n     - clock edges per cycle, whole run")
for group in order:
    print(f"   * - {group}")
    for _, totals in columns:
        print(f"     - {totals.get(group, 0.0):.1f}")
    if group in window_rates and group in run_rates:
        reads, writes, _ = window_rates[group]
        print(f"     - {reads:.3f}\n     - {writes:.3f}\n     - {run_rates[group][2]:.3f}")
    else:
        print("     -\n     -\n     -")
print("   * - total")
for _, totals in columns:
    print(f"     - {sum(totals.values()):.1f}")
print("     -\n     -\n     -")
