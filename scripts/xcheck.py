"""Four-state reset check of the top level, on the RTL or on the netlists."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import modules_in, write_cell_models  # noqa: E402

TESTBENCH = "tb/xcheck_tb.sv"
TOP = "xcheck_tb"
OUTPUTS = ["op_credit", "din_credit", "res_valid", "fault_mismatch", "fault_fatal", "pready", "pslverr"]


def rtl_files(design):
    with open(design) as file:
        return json.load(file)["files"]


def drop_reset(design, source, register, work):
    """Copy the RTL with the reset assignment of one register taken out.
    Returns the design's file list with the damaged copy in place."""
    files = rtl_files(design)
    if source not in files:
        sys.exit(f"{source} is not a file of {design}")
    with open(source) as file:
        text = file.read()
    pattern = re.compile(r"^[ \t]*" + re.escape(register) + r"\s*<=\s*[^;]*'[bdh]0\s*;[ \t]*\n", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"{source}: expected one reset assignment of {register}, found {len(found)}")
    os.makedirs(work, exist_ok=True)
    damaged = os.path.join(work, os.path.basename(source))
    with open(damaged, "w") as file:
        file.write(pattern.sub("", text))
    print(f"{damaged}: reset of {register} removed ({found[0].strip()})")
    return [damaged if path == source else path for path in files]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description with the RTL file list")
    parser.add_argument("--netlist", help="top-level netlist; the RTL is simulated without it")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block below the top")
    parser.add_argument("--model", action="append", default=[], help="own model of a cell or macro")
    parser.add_argument("--kit-models", help="folder of the kit's Verilog cell models")
    parser.add_argument("--drop-reset", metavar="FILE:REGISTER",
                        help="simulate a copy of the RTL in which REGISTER of FILE has no reset")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, given -f FILES --top NAME")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    models = sorted(args.model)
    if args.netlist:
        if not args.kit_models:
            sys.exit("--kit-models is needed for a netlist")
        cells = os.path.join(args.work, "cells.v")
        write_cell_models(args.kit_models, cells, skip=modules_in(models))
        sources = [cells] + models + args.block + [args.netlist]
        what = args.netlist
    elif args.drop_reset:
        source, register = args.drop_reset.split(":")
        sources = models + drop_reset(args.design, source, register, os.path.join(args.work, "rtl"))
        what = f"RTL with {register} in {source} not reset"
    else:
        sources = models + rtl_files(args.design)
        what = "RTL"
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as file:
        file.write("\n".join(sources + [TESTBENCH]) + "\n")

    log = os.path.join(args.work, "sim.log")
    # +macro_x leaves the macro models' arrays unknown at the start, as four-state logic allows.
    command = shlex.split(args.sim) + ["-f", file_list, "--top", TOP, "+macro_x"]
    print(" ".join(command), ">", log, flush=True)
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    with open(log) as file:
        text = file.read()

    # REPORT
    # Every output must have its line, the ID read its result and the run its
    # verdict, or the check fails.
    print(f"four-state reset check of {what}")
    lines = [line for line in text.splitlines() if line.startswith(("OUTPUT ", "ID read", "Resets released"))]
    print("\n".join(lines))
    reported = {line.split()[1] for line in lines if line.startswith("OUTPUT ")}
    problems = []
    if code != 0:
        problems.append(f"simulation ended with {code}")
    if set(OUTPUTS) - reported:
        problems.append("no result for " + ", ".join(sorted(set(OUTPUTS) - reported)))
    if "XCHECK PASS" not in text.splitlines():
        problems.append("no XCHECK PASS")
    for problem in problems:
        print(problem)
    print(f"{'PASS' if not problems else 'FAIL'}, see {log}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
