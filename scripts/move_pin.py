"""Move one port of a DEF to the middle of another edge, to prove that the layout check catches it."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def-in", required=True)
    parser.add_argument("--def-out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--edge", required=True, choices=("north", "south", "east", "west"))
    args = parser.parse_args()

    text = open(args.def_in).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = map(int, die.groups())
    place = {"north": ((x0 + x1) // 2, y1), "south": ((x0 + x1) // 2, y0),
             "east": (x1, (y0 + y1) // 2), "west": (x0, (y0 + y1) // 2)}[args.edge]

    pattern = re.compile(r"(- " + re.escape(args.pin) + r" \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))",
                         re.S)
    text, count = pattern.subn(lambda match: f"{match.group(1)}{place[0]} {place[1]}{match.group(2)}", text, count=1)
    if count != 1:
        sys.exit(f"pin {args.pin} not found in {args.def_in}")
    open(args.def_out, "w").write(text)
    print(f"moved {args.pin} to the {args.edge} edge at {place}")


if __name__ == "__main__":
    main()
