"""Finish the hand-off files: stand-alone SDC, marked Liberty and README."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import OrderedDict


def read_estimates(path):
    ports = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 2:
                ports.append(fields[1])
            elif fields:
                sys.exit(f"{path}: unreadable line: {line.strip()}")
    return ports


def group_buses(ports):
    """op_data[0] .. op_data[63] becomes op_data[63:0] (64 bits)."""
    buses = OrderedDict()
    for port in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        name, index = (match.group(1), int(match.group(2))) if match else (port, None)
        buses.setdefault(name, []).append(index)
    words = []
    for name, indices in buses.items():
        if indices == [None]:
            words.append(name)
        else:
            words.append(f"{name}[{max(indices)}:{min(indices)}] ({len(indices)} bits)")
    return words


def wrap(text, width, prefix):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(prefix + line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(prefix + line)
    return lines


def sram_note(srams):
    return (f"The SRAM macros ({', '.join(srams)}) have a typical view only, which every corner "
            "reads with a 10% derate each way. Every figure that rests on that view is an estimate.")


def estimate_text(ports, srams):
    if ports:
        return (sram_note(srams) + " The arcs of these ports pass through a macro through logic alone "
                "and are estimates: " + ", ".join(group_buses(ports)) + ".")
    return (sram_note(srams) + " No port arc of this model passes through a macro through logic alone. "
            "The clock insertion delay includes the load of the macros' clock pins, taken from that "
            "view, and is an estimate to that extent.")


# STAND-ALONE SDC

def finish_sdc(args):
    with open(args.input) as file:
        body = file.read()
    if "create_clock" not in body:
        sys.exit(f"{args.input}: no clock was written")

    # The driver's library name differs by corner, so the cell is named alone
    # and resolves in whichever corner's libraries the reader loads.
    body = re.sub(r"^(set_driving_cell\b.*?) -library \S+", r"\1", body, flags=re.M)

    header = wrap(f"Stand-alone {args.mode} constraints of {args.level}, revision {args.revision}, "
                  f"written from {args.database} and {args.source}. Every port budget counts from "
                  "its reference pin, the register that the routed clock tree clocks nearest the "
                  "mean arrival at SS and FF. Times are in ps and capacitances in fF.", 76, "# ")
    with open(args.output, "w") as file:
        file.write("\n".join(header) + "\n" + body)


# MARKED LIBERTY

def finish_lib(args):
    with open(args.input) as file:
        body = file.read()
    if not re.search(r"^\s*library\s*\(", body, flags=re.M):
        sys.exit(f"{args.input}: no library group")
    ports = read_estimates(args.estimates)
    note = wrap(f"{args.level} at {args.corner}, from the routed database. "
                + estimate_text(ports, args.sram), 76, " * ")
    with open(args.output, "w") as file:
        file.write("/*\n" + "\n".join(note) + "\n */\n" + body)


# README

def git_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"git: {error}")
    return commit + (" with uncommitted changes" if changes else "")


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


KINDS = [(".gds", "layout"), (".lef", "abstract"), (".v", "routed netlist"),
         (".spef", "extracted parasitics"), (".lib", "timing model"), (".sdc", "constraints")]


def kind_of(name):
    for suffix, kind in KINDS:
        if name.endswith(suffix):
            return kind
    return "other"


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def write_readme(args):
    levels = [item.split("=", 1) for item in args.level]
    estimates = {os.path.basename(os.path.dirname(path)): read_estimates(path) for path in args.estimates}
    title = f"Tranent-VPU hand-off, revision {args.revision}"
    lines = [title, "=" * len(title), "",
             f"Written by ``make handoff`` from commit {git_state()}.",
             "Each level's files come from its routed database in the build folder named below.", ""]

    rows = [["Level", "Build folder", "File", "Content", "Bytes", "SHA-256, first 16 digits"]]
    for level, folder in levels:
        for index, name in enumerate(sorted(os.listdir(os.path.join(args.dir, level)))):
            path = os.path.join(args.dir, level, name)
            first = [level, folder] if index == 0 else ["", ""]
            rows.append(first + [name, kind_of(name), f"{os.path.getsize(path):,}", file_sum(path)])
    lines += table(rows) + [""]

    lines += ["Estimates", "---------", ""]
    lines += [sram_note(args.sram), ""]
    for level, _ in levels:
        ports = estimates.get(level, [])
        listed = ", ".join(group_buses(ports)) if ports else "none"
        lines.append(f"* {level}: ports whose arcs pass through a macro through logic alone: {listed}.")
    lines += ["", "The clock insertion delay of every model includes the load of the macros' clock pins, "
              "taken from the typical view.", "",
              "Units", "-----", "",
              "The SDC files are in ps and fF. The Liberty files keep the units that they state.",
              "Each SDC stands alone: it sources nothing, and every port budget names its reference pin.", ""]
    with open(os.path.join(args.dir, "README.rst"), "w") as file:
        file.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc")
    sdc.add_argument("--in", dest="input", required=True)
    sdc.add_argument("--out", dest="output", required=True)
    sdc.add_argument("--level", required=True)
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--revision", required=True)
    sdc.add_argument("--source", required=True)
    sdc.add_argument("--database", required=True)

    lib = commands.add_parser("lib")
    lib.add_argument("--in", dest="input", required=True)
    lib.add_argument("--out", dest="output", required=True)
    lib.add_argument("--level", required=True)
    lib.add_argument("--corner", required=True)
    lib.add_argument("--estimates", required=True)
    lib.add_argument("--sram", action="append", required=True)

    readme = commands.add_parser("readme")
    readme.add_argument("--dir", required=True)
    readme.add_argument("--revision", required=True)
    readme.add_argument("--level", action="append", required=True, help="LEVEL=BUILD_FOLDER")
    readme.add_argument("--estimates", action="append", required=True)
    readme.add_argument("--sram", action="append", required=True)

    args = parser.parse_args()
    {"sdc": finish_sdc, "lib": finish_lib, "readme": write_readme}[args.command](args)


if __name__ == "__main__":
    main()
