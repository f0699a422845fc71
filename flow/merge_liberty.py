#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_liberty.py : one Liberty library from several, for ABC
# ----------------------------------------------------------------------------
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_groups(text):
    groups = []
    end = 0
    for match in re.finditer(r"^\s*cell\s*\(", text, re.M):
        if match.start() < end:
            continue
        depth = 0
        position = text.index("{", match.start())
        while True:
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        groups.append(text[match.start():position + 1])
        end = position + 1
    return groups


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: merge_liberty.py OUTPUT LIBERTY...")
    first = read(sys.argv[2])
    header = first[:re.search(r"^\s*cell\s*\(", first, re.M).start()]
    cells = []
    for path in sys.argv[2:]:
        found = cell_groups(read(path))
        if not found:
            sys.exit(f"no cell in {path}")
        cells += found
    with open(sys.argv[1], "w") as handle:
        handle.write(header + "\n".join(cells) + "\n}\n")
    print(f"merged {len(cells)} cells from {len(sys.argv) - 2} libraries into {sys.argv[1]}")


main()
