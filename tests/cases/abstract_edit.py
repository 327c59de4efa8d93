import argparse
import fnmatch
import json
import sys

parser = argparse.ArgumentParser(description="copy of a LEF abstract with one case's edits applied")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--case", required=True)
parser.add_argument("--cases", default="tests/cases/abstract_bad.json")
arguments = parser.parse_args()

edits = json.load(open(arguments.cases))[arguments.case]
lines = open(arguments.source).read().split("\n")


# Sections are PIN, OBS and MACRO blocks, found by their first line and closed by the END that matches it.
def sections(pattern):
    found = []
    for start, line in enumerate(lines):
        words = line.split()
        if not words or words[0] not in ("PIN", "OBS", "MACRO") or not fnmatch.fnmatchcase(" ".join(words), pattern):
            continue
        closing = ["END"] + words[1:2]
        end = next(index for index in range(start + 1, len(lines)) if lines[index].split() == closing)
        found.append((start, end))
    if not found:
        sys.exit(f"{arguments.source} has no section {pattern}")
    return found


for edit in edits:
    for start, end in reversed(sections(edit["section"])):
        if "replace" in edit:
            old, new = edit["replace"]
            hits = [index for index in range(start, end + 1) if old in lines[index]]
            if not hits:
                sys.exit(f"no {old!r} in {edit['section']}")
            for index in hits:
                lines[index] = lines[index].replace(old, new)
        elif "insert" in edit:
            lines[end:end] = edit["insert"]
        elif edit.get("remove"):
            del lines[start:end + 1]
    print(f"{arguments.case}: {edit}")

open(arguments.target, "w").write("\n".join(lines))
