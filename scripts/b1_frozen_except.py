#!/usr/bin/env python3
"""Write the frozen check's exceptions of B1's sign-off configuration from the B1 build's list of nets whose
wires differ from A0's (flow/b1.tcl writes it). The list in the configuration is generated; --check only
compares it with the build's list."""
import argparse
import re
import sys

BEGIN = "# exceptions written by scripts/b1_frozen_except.py from the B1 build's list of rerouted nets\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    names = []
    with open(args.nets) as stream:
        for line in stream:
            name = line.strip()
            if not name:
                continue
            if not re.fullmatch(r"[A-Za-z0-9_/.\\\[\]$]+", name):
                sys.exit(f"b1-except: unexpected net name {name!r} in {args.nets}")
            names.append(name.replace("\\[", "[").replace("\\]", "]"))
    if not names:
        sys.exit(f"b1-except: {args.nets} names no net")

    with open(args.config) as stream:
        text = stream.read()
    block = BEGIN + "except = [\n" + "".join(f'  "{name}",\n' for name in sorted(set(names))) + "]\n"
    pattern = re.compile(re.escape(BEGIN) + r"except = \[\n(?:  \"[^\"\n]*\",\n)*\]\n")
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"b1-except: {args.config} must hold exactly one generated exception list, found {len(found)}")
    if args.check:
        if found[0] != block:
            sys.exit(f"b1-except: the exceptions in {args.config} differ from the {len(names)} nets of {args.nets}")
        print(f"b1-except: {args.config} lists exactly the {len(names)} nets of {args.nets}")
        return
    with open(args.config, "w") as stream:
        stream.write(pattern.sub(lambda match: block, text))
    print(f"b1-except: {len(names)} nets written to {args.config}")


if __name__ == "__main__":
    main()
