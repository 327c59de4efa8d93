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


def read_rates(path):
    """the group table of the clock-count report: mean accesses per cycle of one macro over the workload's window"""
    lines = pathlib.Path(path).read_text().splitlines()
    if "rates per group, mean of one macro (edges: rising edges of all its clock pins)" not in lines:
        sys.exit(f"power groups: {path} has no table of rates per group")
    rates = {}
    for line in lines[lines.index("rates per group, mean of one macro (edges: rising edges of all its clock pins)") + 1:]:
        if not line.strip():
            if rates:
                break
            continue
        if line.startswith("group"):
            continue
        match = re.match(r"(\S.*?)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$", line)
        if not match or match[1] not in RATE_GROUPS:
            sys.exit(f"power groups: cannot read the rate line '{line}'")
        group = RATE_GROUPS[match[1]]
        rates.setdefault(group, []).append((float(match[3]), float(match[4])))
    return {group: (sum(r for r, _ in pairs) / len(pairs), sum(w for _, w in pairs) / len(pairs))
            for group, pairs in rates.items()}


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

rates = read_rates(arguments.rates) if arguments.rates else {}
order = list(MACRO_GROUPS.values()) + ["clock tree and gates", "registers", "logic"]
print(".. list-table::\n   :header-rows: 1\n")
print("   * - Group")
for name, _ in columns:
    print(f"     - {name} (mW)")
print("     - reads per cycle\n     - writes per cycle")
for group in order:
    print(f"   * - {group}")
    for _, totals in columns:
        print(f"     - {totals.get(group, 0.0):.1f}")
    if group in rates:
        reads, writes = rates[group]
        print(f"     - {reads:.3f}\n     - {writes:.3f}")
    else:
        print("     -\n     -")
print("   * - total")
for _, totals in columns:
    print(f"     - {sum(totals.values()):.1f}")
print("     -\n     -")
