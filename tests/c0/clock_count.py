#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent
MONITOR = [HERE / "c0_clock_pin_count.sv", HERE / "c0_clock_binds.sv"]

# the 23 macros by group, with the model and clock pins of each
GROUPS = [
    ("limiter banks low", ".u_low.", "fakeregfile_64x64", 8, ("rclk", "wclk")),
    ("limiter banks high", ".u_high.", "fakeregfile_64x64", 8, ("rclk", "wclk")),
    ("ways", ".u_ways.", "fakeram7_256x34", 4, ("clk",)),
    ("rate table", ".u_rate_table.", "fakeram7_256x32", 1, ("clk",)),
    ("sampler state", ".u_sampler.u_state.", "fakeregfile_128x64", 1, ("rclk", "wclk")),
    ("staging ring", ".u_builder.u_ring.", "fakeram7_64x256", 1, ("clk",)),
]

FIELDS = ("edges", "accesses", "lost", "extra", "reads", "writes", "cycles", "window", "window_edges", "window_reads",
          "window_writes")
NUMBERS = "".join(f" {name} (\\d+)" for name in FIELDS)
COUNT_LINE = re.compile(r"^CLOCK_COUNT (\S+)\.u_\w+_count (\w+) (\w+)" + NUMBERS + "$")

FIRST_LINE = re.compile(r"^CLOCK_(LOST|EXTRA) (\S+)\.u_\w+_count (\w+) (\w+) cycle (\d+)$")
FIRST_TEXT = {"LOST": "access without an edge", "EXTRA": "edge without an access"}


class CheckError(Exception):
    pass


def group_table(macros, prefix, cycles):
    """the lines of one table of rates per group: each group's mean reads, writes and clock edges of one macro per
    cycle, from the counts whose names start with prefix, over the given number of cycles"""
    lines = [f"{'group':<19} {'macros':>6} {'read':>7} {'write':>7} {'edges':>7}"]
    for name, _, _, _, _ in GROUPS:
        members = [macro for macro in macros.values() if macro["group"] == name]
        if not members:
            continue
        reads, writes, edges = (sum(numbers[prefix + field] for macro in members for numbers in macro["pins"].values())
                                for field in ("reads", "writes", "edges"))
        scale = cycles * len(members)
        lines.append(f"{name:<19} {len(members):>6} {reads / scale:>7.4f} {writes / scale:>7.4f} {edges / scale:>7.4f}")
    return lines


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} ran past {timeout} s (log {log})")
    return result.returncode


# design.json names files under the folder that c0-src wrote, and a patched copy keeps the same layout
def source_files(source):
    design = json.loads((source / "design.json").read_text())
    names = design["files"] + design["bench"]["files"]
    original = Path(design["files"][0]).parent.parent
    files = []
    for name in names:
        path = Path(name)
        if original not in path.parents:
            raise CheckError(f"{name} is not under {original}, the folder of design.json's first file")
        files.append(source / path.relative_to(original))
    files += sorted((source / "tb" / "macros").glob("*.sv")) + sorted((source / "tb" / "cells").glob("*.sv"))
    missing = [str(path) for path in files + MONITOR if not path.is_file()]
    if missing:
        raise CheckError(f"missing files: {', '.join(missing)}")
    return design, files


def build(design, files, work, timeout):
    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", design["bench"]["top"],
               "-Mdir", str(objects), "-o", "bench"] + [str(path) for path in files + MONITOR]
    log = work / "build.log"
    if run(command, log, timeout) != 0:
        tail = "".join(log.read_text().splitlines(keepends=True)[-15:])
        raise CheckError(f"verilator failed (log {log}):\n{tail}")
    return objects / "bench"


def group_of(path, model):
    for name, part, group_model, _, pins in GROUPS:
        if part in f".{path}." and model == group_model:
            return name, pins
    raise CheckError(f"{path} ({model}) belongs to no macro group")


# the counts of one run, with the problems that its lines show
def read_run(lines, top):
    def short(path):
        path = path.removeprefix(f"{top}.dut.")
        return re.sub(r"\.g_\w+\.u_macro$", "", path)

    # The first lost access and the first extra edge of each pin are printed when they happen, so they show even
    # when the bench stops early. The counts come once the test is done.
    pins = {}
    problems = []
    for line in lines:
        if line.startswith("CLOCK_LOST") or line.startswith("CLOCK_EXTRA"):
            match = FIRST_LINE.match(line)
            if not match:
                raise CheckError(f"unparsed line: {line}")
            kind, path, _, pin, cycle = match.groups()
            problems.append(f"{short(path)} {pin}: first {FIRST_TEXT[kind]} in cycle {cycle}")
        elif line.startswith("CLOCK_COUNT"):
            match = COUNT_LINE.match(line)
            if not match:
                raise CheckError(f"unparsed line: {line}")
            numbers = dict(zip(FIELDS, map(int, match.groups()[3:])))
            numbers["model"] = match.group(2)
            pins[(short(match.group(1)), match.group(3))] = numbers

    if not pins:
        return pins, problems + ["no counts, since the run stopped before its test was done"]
    macros = {}
    for (path, pin), numbers in pins.items():
        group, group_pins = group_of(path, numbers["model"])
        if pin not in group_pins:
            problems.append(f"{path} has an unexpected clock pin {pin}")
        macros.setdefault(path, {"group": group, "pins": {}})["pins"][pin] = numbers
    for name, _, model, count, group_pins in GROUPS:
        members = [path for path, macro in macros.items() if macro["group"] == name]
        if len(members) != count:
            problems.append(f"group {name} has {len(members)} macros of {model}, {count} planned")
        for path in members:
            for pin in group_pins:
                if pin not in macros[path]["pins"]:
                    problems.append(f"{path} {pin}: no count")
    if len(macros) != 23:
        problems.append(f"{len(macros)} macros counted, 23 planned")

    # each pin's edges against its own port's accesses
    for (path, pin), numbers in sorted(pins.items()):
        if numbers["lost"]:
            problems.append(f"{path} {pin}: {numbers['lost']} accesses without an edge")
        if numbers["extra"]:
            problems.append(f"{path} {pin}: {numbers['extra']} edges without an access")
        if numbers["edges"] != numbers["accesses"]:
            problems.append(f"{path} {pin}: {numbers['edges']} edges against {numbers['accesses']} accesses")
    return pins, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="build/c0/src")
    parser.add_argument("--work", default="build/c0/tests/clock_count")
    parser.add_argument("--report", help="the rate table, by default in the work folder")
    parser.add_argument("--timeout", type=int, default=60)
    parser.add_argument("--build-timeout", type=int, default=900)
    arguments = parser.parse_args()

    source = ROOT / arguments.source
    work = ROOT / arguments.work
    work.mkdir(parents=True, exist_ok=True)
    report = ROOT / arguments.report if arguments.report else work / "clock_rates.txt"
    if report.exists():
        report.unlink()
    problems = []
    runs = {}

    # The workload gives the rates. Every other run of the bench is counted too, since resets, register accesses
    # and lookups reach ports that the workload leaves idle.
    try:
        design, files = source_files(source)
        top = design["bench"]["top"]
        plusargs = design["bench"]["plusargs"]
        if "+test=workload" not in plusargs:
            raise CheckError("the bench has no +test=workload run")
        bench = build(design, files, work, arguments.build_timeout)
        period = design["clocks"][0]["period_ns"]
        for plusarg in plusargs:
            name = plusarg.replace("+", "").replace(" ", ",")
            log = work / f"run.{name}.log"
            code = run([str(bench)] + plusarg.split() + [f"+period_ns={period}"], log, arguments.timeout)
            lines = log.read_text().splitlines()
            pins, run_problems = read_run(lines, top)
            if code != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
                run_problems.insert(0, f"the run did not pass (code {code}, log {log})")
            problems += [f"[{name}] {problem}" for problem in run_problems]
            runs[name] = (pins, lines)
    except CheckError as error:
        print(f"clock-count: FAIL: {error}")
        return 1

    # the workload's window against the bench's own count of it
    pins, lines = runs["test=workload"]
    figures = [line.split()[2] for line in lines if line.startswith("FIGURE cycles ")]
    windows = sorted({numbers["window"] for numbers in pins.values()})
    if len(figures) != 1:
        problems.append("[test=workload] the run printed no FIGURE cycles")
    if pins and (len(windows) != 1 or windows[0] == 0):
        problems.append(f"[test=workload] the measured window differs between pins or is empty: {windows}")
    elif pins and figures and str(windows[0]) != figures[0]:
        problems.append(f"[test=workload] the measured window has {windows[0]} cycles, the bench counts {figures[0]}")
    for (path, pin), numbers in sorted(pins.items()):
        if numbers["window_reads"] + numbers["window_writes"] == 0:
            problems.append(f"[test=workload] {path} {pin}: no access in the measured window")

    # A single-port pin that no run writes shows its gate on reads alone. The locked bench decides this, so it is
    # noted and not failed.
    written = {key for pins_of_run, _ in runs.values() for key, numbers in pins_of_run.items() if numbers["writes"]}
    notes = [f"note: {path} {pin} is written in no run, so its gate is shown on reads alone"
             for path, pin in sorted(pins) if pin == "clk" and (path, pin) not in written]

    # the table
    window = max(windows, default=0) or 1
    macros = {}
    for (path, pin), numbers in pins.items():
        macros.setdefault(path, {"group": group_of(path, numbers["model"])[0], "model": numbers["model"],
                                 "pins": {}})["pins"][pin] = numbers
    text = ["# generated by tests/c0/clock_count.py from the runs of the locked testbench",
            f"# sources {arguments.source}, rates in accesses per cycle over the workload's measured window of "
            f"{window} cycles",
            "", "clock pins of the workload run from power-on to the end of the test, scan_en low", "",
            f"{'macro':<38} {'pin':<5} {'edges':>6} {'accesses':>8} {'reads':>6} {'writes':>6} {'lost':>5} "
            f"{'extra':>5}"]
    for (path, pin), numbers in sorted(pins.items()):
        text.append(f"{path:<38} {pin:<5} {numbers['edges']:>6} {numbers['accesses']:>8} {numbers['reads']:>6} "
                    f"{numbers['writes']:>6} {numbers['lost']:>5} {numbers['extra']:>5}")
    text += ["", "rates per macro", "", f"{'macro':<38} {'model':<19} {'read':>7} {'write':>7} {'edges':>7}"]
    for path, macro in sorted(macros.items()):
        reads = sum(numbers["window_reads"] for numbers in macro["pins"].values())
        writes = sum(numbers["window_writes"] for numbers in macro["pins"].values())
        edges = sum(numbers["window_edges"] for numbers in macro["pins"].values())
        text.append(f"{path:<38} {macro['model']:<19} {reads / window:>7.4f} {writes / window:>7.4f} "
                    f"{edges / window:>7.4f}")
    text += ["", "rates per group, mean of one macro (edges: rising edges of all its clock pins)", ""]
    text += group_table(macros, "window_", window)
    # Sign-off's power averages each pin's activity over the whole run from power-on, whose cycles before and after the
    # window the gates leave closed, so this table gives the rates that its power follows.
    cycles = sorted({numbers["cycles"] for numbers in pins.values()})
    if len(cycles) != 1 or cycles[0] == 0:
        problems.append(f"[test=workload] the run's cycle count differs between pins or is empty: {cycles}")
    run_cycles = max(cycles, default=0) or 1
    text += ["", f"rates per group over the whole run of {run_cycles} cycles, mean of one macro", ""]
    text += group_table(macros, "", run_cycles)
    text += ["", "every run, all clock pins together", "",
             f"{'run':<16} {'pins':>4} {'edges':>7} {'accesses':>8} {'lost':>5} {'extra':>5}"]
    for name, (pins_of_run, _) in runs.items():
        total = {field: sum(numbers[field] for numbers in pins_of_run.values())
                 for field in ("edges", "accesses", "lost", "extra")}
        text.append(f"{name:<16} {len(pins_of_run):>4} {total['edges']:>7} {total['accesses']:>8} "
                    f"{total['lost']:>5} {total['extra']:>5}")
    text += [""] + notes if notes else []
    print("\n".join(text))

    if problems:
        for problem in problems:
            print(f"clock-count: FAIL: {problem}")
        print(f"clock-count: FAIL, {len(problems)} problems")
        return 1
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(text) + "\n")
    print(f"clock-count: PASS, {len(pins)} clock pins of {len(macros)} macros in {len(runs)} runs, every edge an "
          f"access of its own port (table in {report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
