"""Static IR drop of both rails from the log of flow/ir.tcl, against the specification's 2% per rail.

flow/ir.tcl runs the flow's own grid analysis with the specification's macro powers and the bump model's feed
points. It stands in for sign-off's ir check while that check's figure is pending (see signoff/pending and the
README). Each of VDD and VSS must be reported exactly once; a missing rail or an unparsed figure fails.
"""
import argparse
import re
import sys

LIMIT = 2.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="output of flow/ir.tcl")
    args = parser.parse_args()
    try:
        text = open(args.log).read()
    except OSError as error:
        print(f"ir: cannot read {args.log}: {error}")
        print("ir FAIL")
        return 1
    drops = {}
    failures = []
    for block in text.split("########## IR report #################")[1:]:
        net = re.search(r"^Net\s*:\s*(\S+)", block, re.M)
        drop = re.search(r"^Percentage drop\s*:\s*([0-9.eE+-]+)\s*%", block, re.M)
        if not net or not drop:
            failures.append("an IR report without a net or a percentage drop")
            continue
        if net.group(1) in drops:
            failures.append(f"{net.group(1)} is reported twice")
        drops[net.group(1)] = float(drop.group(1))
    for rail in ("VDD", "VSS"):
        if rail not in drops:
            failures.append(f"no IR report for {rail}")
            continue
        print(f"ir: {rail} {drops[rail]:.2f}% (at most {LIMIT:.0f}%)")
        if drops[rail] > LIMIT:
            failures.append(f"{rail} drop {drops[rail]:.2f}% is above {LIMIT:.0f}%")
    for failure in failures:
        print(f"ir: {failure}")
    print("ir FAIL" if failures else "ir PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
