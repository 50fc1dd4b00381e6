"""Damage a copy of the revision's DEF or netlist so that one of its checks must fail."""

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


def swap_results(text):
    """Swaps the inputs of the buffers that drive res_data[0] and res_data[1] in a netlist."""
    inputs = []
    for port in ("res_data[0]", "res_data[1]"):
        match = re.search(rf"\b\w+\s+\S+\s*\((?:[^;]*?)\.A\(([^()]+)\)(?:[^;]*?)\.Y\({re.escape(port)}\)", text)
        if not match:
            sys.exit(f"no buffer drives {port}")
        inputs.append(match)
    first, second = inputs
    if first.start(1) > second.start(1):
        first, second = second, first
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
            + text[second.end(1):])
    print(f"swapped the buffer inputs {first.group(1)} and {second.group(1)} of res_data[0] and res_data[1]")
    return text


def shift_pin(text, pin, nanometres):
    """Moves one port of a DEF south by the given distance, off its track."""
    pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET [^;]*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \))", re.S)
    text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) - nanometres}{match.group(3)}",
                               text, count=1)
    if count != 1:
        sys.exit(f"pin {pin} not found")
    print(f"moved {pin} {nanometres} nm south")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("damage", choices=("move-cells", "resize-clock-cell", "swap-results", "shift-pin"))
    parser.add_argument("--def-in", "--netlist-in", dest="path_in", required=True)
    parser.add_argument("--def-out", "--netlist-out", dest="path_out", required=True)
    parser.add_argument("--percent", type=float, default=3.0)
    parser.add_argument("--pin", default="res_valid")
    parser.add_argument("--nanometres", type=int, default=16, help="DEF units of 1 nm")
    args = parser.parse_args()

    text = open(args.path_in).read()
    if args.damage == "move-cells":
        text = move_cells(text, args.percent)
    elif args.damage == "resize-clock-cell":
        text = resize_clock_cell(text)
    elif args.damage == "shift-pin":
        text = shift_pin(text, args.pin, args.nanometres)
    else:
        text = swap_results(text)
    open(args.path_out, "w").write(text)


if __name__ == "__main__":
    main()
