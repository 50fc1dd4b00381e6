#!/usr/bin/env python3
"""Write an eqcheck job that proves a netlist of one level equal to its RTL."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Findings of the reference under which an x of the RTL may take any value
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}

# Cells of the layout without logic or Liberty view
PHYSICAL_CELLS = r"(?:TAPCELL|FILLER|DECAP)\w*"


def remove_outputs(text, top, ports):
    """The netlist with the named outputs of the top module turned into wires."""
    start = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
    if not start:
        sys.exit(f"module {top} not found in the netlist")
    end = text.index(");", start.end())
    header = text[start.end():end]
    names = [name.strip() for name in header.split(",")]
    kept = [name for name in names if name not in ports]
    if len(names) - len(kept) != len(ports):
        sys.exit(f"ports {' '.join(ports)} not all found in the header of {top}")
    text = text[:start.end()] + ", ".join(kept) + text[end:]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if not count:
            sys.exit(f"no output declaration of {port} in {top}")
    return text


def remove_physical(text):
    """The netlist without tap, fill and decap cells."""
    return re.sub(rf"^\s*{PHYSICAL_CELLS}\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path, help="working folder, made afresh")
    parser.add_argument("--rtl-dir", default="rtl", type=Path)
    parser.add_argument("--liberty", nargs="+", default=[], help="cell and macro Liberty files")
    parser.add_argument("--boxes", nargs="*", default=[])
    parser.add_argument("--drop-outputs", nargs="*", default=[], help="outputs that only the netlist drives")
    parser.add_argument("--hold", nargs="*", default=[], help="NAME=VALUE inputs held in the proof")
    parser.add_argument("--clock", nargs="+", default=["clk"])
    parser.add_argument("--hints", type=Path, help="inner stages of synthesis, as hints")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # WORKING FOLDER
    # eqcheck refuses paths through symbolic links and inputs in its own
    # folder, so everything goes by real path into a folder one level down.
    work = args.work.resolve()
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    libs = [str(Path(lib).resolve()) for lib in args.liberty]

    # REFERENCE
    reference = inputs / "ref.v"
    command = ["gatesyn", "ref", "--top", args.top, "-o", str(reference), "--findings", str(inputs / "ref.findings"),
               "--threads", str(args.threads), "-y", str(args.rtl_dir.resolve())]
    for lib in libs:
        command += ["--lib", lib]
    for module in args.boxes:
        command += ["--blackbox", module]
    for port in args.drop_outputs:
        command += ["--remove-port", port]
    command.append(str((args.rtl_dir / f"{args.top}.sv").resolve()))
    with open(work / "ref.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"the reference could not be written; see {work / 'ref.log'}")
    findings = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()}
    boxes = f"{reference}.boxes"
    if not Path(boxes).exists():
        Path(boxes).write_text("")

    # NETLIST
    # The scan outputs come off a copy of the netlist, as they come off the
    # reference, and so do the physical cells of the layout.
    netlist = inputs / "net.v"
    text = remove_physical(args.netlist.read_text())
    netlist.write_text(remove_outputs(text, args.top, args.drop_outputs))

    hints = []
    if args.hints and args.hints.is_dir():
        shutil.copytree(args.hints.resolve(), inputs / "stages")
        hints = ["in/stages"]

    # JOB
    golden_x = "dont_care" if findings & X_FINDINGS else "free"
    constants = ", ".join(item.replace("=", ": ") for item in args.hold)
    quoted = ", ".join(f"'{lib}'" for lib in libs)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{', '.join(args.clock)}]",
        f"constants: {{{constants}}}",
        f"hints: [{', '.join(hints)}]",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if len(args.clock) > 1:
        # Crossings are proved by the sign-off crossing check, not here.
        job.append("control_rule: off")
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    print(f"{work / 'job.yaml'}: golden_x {golden_x} (findings: {' '.join(sorted(findings)) or 'none'})")


if __name__ == "__main__":
    main()
