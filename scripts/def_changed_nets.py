"""The nets whose entries in the NETS section differ between two DEFs of one block, one name a line.

Wrote tests/cases/b1_r11_changed_nets.txt from run r11's A0 and B1 DEFs:
    python3 scripts/def_changed_nets.py A0.def B1.def tests/cases/b1_r11_changed_nets.txt
"""
import argparse
import sys


def nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"def_changed_nets: no NETS section in {path}")
    entries = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        entries[entry.split(None, 1)[0]] = entry
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("output")
    args = parser.parse_args()
    before, after = nets(args.before), nets(args.after)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    with open(args.output, "w") as stream:
        stream.write("".join(name + "\n" for name in changed))
    print(f"def_changed_nets: {len(changed)} nets differ, written to {args.output}")


if __name__ == "__main__":
    main()
