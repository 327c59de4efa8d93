#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "reset_x_tb.sv"


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s (log {log})")
    if result.returncode != 0:
        tail = "".join(open(log).readlines()[-15:])
        raise CheckError(f"{command[0]} failed with code {result.returncode} (log {log}):\n{tail}")


# a copy of the sources with the edit applied, for the bad case
def edited_sources(files, edit, work):
    copy = work / "source"
    if copy.exists():
        shutil.rmtree(copy)
    for name in files:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)
    touched = re.findall(r"^\+\+\+ b/(\S+)", edit.read_text(), re.M)
    if not touched or any(name not in files for name in touched):
        raise CheckError(f"{edit} must edit files of design.json, it names {touched}")
    run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(edit.resolve())], work / "patch.log", 60)
    for name in touched:
        if (copy / name).read_text() == (ROOT / name).read_text():
            raise CheckError(f"{edit} changed nothing in {name}")
    return [copy / name for name in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build/reset_sim"))
    parser.add_argument("--edit", help="a patch applied to a copy of the RTL")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="the design's file list, whose paths count from the project's root")
    parser.add_argument("--tb", default=str(ROOT / "tb"),
                        help="the folder of the reset bench, the macro models and the cell models")
    arguments = parser.parse_args()
    tb = Path(arguments.tb).resolve()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    problems = []
    try:
        for tool in ("iverilog", "vvp") + (("patch",) if arguments.edit else ()):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        design_file = Path(arguments.design)
        if not design_file.is_file():
            raise CheckError(f"missing {design_file}")
        design = json.loads(design_file.read_text())
        files = design["files"]
        sources = [ROOT / name for name in files]
        if arguments.edit:
            sources = edited_sources(files, Path(arguments.edit), work)
        macros = [tb / "macros" / f"{name}.sv" for name in design["macros"]]
        cells = sorted((tb / "cells").glob("*.sv"))
        if not cells:
            raise CheckError(f"no cell models in {tb / 'cells'}")
        bench = tb / BENCH
        for path in sources + macros + [bench]:
            if not path.is_file():
                raise CheckError(f"missing {path}")

        # every flop and memory starts unknown, as Icarus leaves them
        start = time.time()
        image = work / "reset_x.vvp"
        run(["iverilog", "-g2012", "-o", str(image), "-s", "reset_x_tb"] + [str(path) for path in sources + macros + cells]
            + [str(bench)], work / "compile.log", arguments.timeout)
        run(["vvp", "-n", str(image)], work / "simulation.log", arguments.timeout, cwd=ROOT)
        seconds = time.time() - start

        lines = (work / "simulation.log").read_text().splitlines()
        for line in lines:
            if "$finish called" not in line and not line.startswith("RESET SIM"):
                print(line)
        print(f"compile and simulation {seconds:.0f} s")
        if not any(line.strip() == "RESET SIM PASS" for line in lines):
            problems.append("the bench did not report a pass")

        # a failed assertion in the RTL, unknown conditions included
        reports = [line.strip() for line in lines if line.startswith("ERROR:") or re.search(r"assert", line, re.I)]
        for line in reports[:10]:
            problems.append(f"simulator reports: {line}")
        if len(reports) > 10:
            problems.append(f"{len(reports) - 10} more reports from the simulator")
        if not any("$finish called" in line for line in lines):
            problems.append("the simulation did not reach its end")
    except CheckError as error:
        problems.append(str(error))

    for problem in problems:
        print(f"error: {problem}")
    print("RESET SIM FAIL" if problems else "RESET SIM PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
