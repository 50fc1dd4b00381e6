"""Damage a copy of the revision's DEF so that one of its checks must fail."""

import argparse
import re
import sys

SITE_WIDTH = 54


def components_section(text):
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS$", text, re.S | re.M)
    if not match:
        sys.exit("no COMPONENTS section")
    return match


def move_cells(text, percent):
    """Moves the given share of the logic cells one site east."""
    match = components_section(text)
    lines = match.group(1).split("\n")
    logic = [index for index, line in enumerate(lines)
             if re.match(r"\s*- \S+ (?!FILLER|DECAP|TAPCELL)\S+ .*\+ PLACED \(", line)]
    count = int(len(logic) * percent / 100) + 1
    for index in logic[:count]:
        lines[index] = re.sub(r"\+ PLACED \( (-?\d+) ", lambda m: f"+ PLACED ( {int(m.group(1)) + SITE_WIDTH} ",
                              lines[index], count=1)
    print(f"moved {count} of {len(logic)} cells one site east")
    return text[:match.start(1)] + "\n".join(lines) + text[match.end(1):]


def resize_clock_cell(text):
    """Gives the driver of the first buffered clock net another drive strength."""
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.S | re.M)
    for statement in nets.group(1).split(";"):
        if not re.search(r"\+\s*USE\s+CLOCK\b", statement):
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0]):
            if pin != "Y":
                continue
            line = re.search(rf"^\s*- {re.escape(inst)} (BUFx\w+) ", text, re.M)
            if not line:
                continue
            master = line.group(1)
            other = "BUFx16f_ASAP7_75t_SL" if master != "BUFx16f_ASAP7_75t_SL" else "BUFx12f_ASAP7_75t_SL"
            print(f"resized {inst} from {master} to {other}")
            return text[:line.start(1)] + other + text[line.end(1):]
    sys.exit("no buffer drives a clock net")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("damage", choices=("move-cells", "resize-clock-cell"))
    parser.add_argument("--def-in", required=True)
    parser.add_argument("--def-out", required=True)
    parser.add_argument("--percent", type=float, default=3.0)
    args = parser.parse_args()

    text = open(args.def_in).read()
    if args.damage == "move-cells":
        text = move_cells(text, args.percent)
    else:
        text = resize_clock_cell(text)
    open(args.def_out, "w").write(text)


if __name__ == "__main__":
    main()
