"""Write an SDC with the files that it sources from beside itself written in."""

import argparse
import os
import re
import sys

# A speed grade's SDC sets the core period and sources the base's SDC by a
# path from its own folder, which a copy written elsewhere (the SDC of a
# partition's timing views) cannot follow. Any other use of that path stops
# the script, so that no constraint is lost unseen.
RELATIVE_SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]((?:\s+[\w.-]+)+)\]\s*$")


def flatten(path, drop, depth=0):
    if depth > 8:
        sys.exit(f"flatten_sdc: {path}: sources nested more than 8 deep")
    lines = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            match = RELATIVE_SOURCE.match(line)
            if match:
                target = os.path.join(os.path.dirname(path), *match.group(1).split())
                lines.append(f"# {os.path.normpath(target)}\n")
                lines.extend(flatten(target, drop, depth + 1))
                continue
            if "info script" in line:
                sys.exit(f"flatten_sdc: {path}:{number}: a relative path that this script cannot follow")
            words = line.split()
            if words and words[0] in drop:
                continue
            lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the SDC to write out")
    parser.add_argument("--drop", action="append", default=[], help="command whose lines are left out")
    parser.add_argument("--out", required=True, help="the flat SDC")
    args = parser.parse_args()
    lines = flatten(args.sdc, set(args.drop))
    with open(args.out, "w") as file:
        file.writelines(lines)


if __name__ == "__main__":
    main()
