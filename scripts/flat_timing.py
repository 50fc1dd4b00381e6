"""Time the routed hierarchy flat, one mode and corner per session of the timer."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from collections import defaultdict

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
SUMMARY_KEYS = ("cells", "unannotated_drivers", "unannotated_loaded_drivers",
                "wns_max", "tns_max", "wns_min", "tns_min", "done")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
SUMMARY_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(\S+) \((\S+)\)\s+(-?\d+(?:\.\d+)?)\s*$")
SIDES = (("setup", "max"), ("hold", "min"))


def pairs(values, what):
    found = {}
    for value in values:
        if "=" not in value:
            sys.exit(f"--{what} takes NAME=VALUE, not {value}")
        name, text = value.split("=", 1)
        found.setdefault(name, []).append(text)
    return found


def read_summary(path):
    values = {}
    with open(path) as file:
        for line in file:
            key, value = line.rstrip("\n").split("\t")
            values[key] = value
    return values


def read_paths(path):
    """Startpoint, endpoint and slack of each path of a summary report."""
    paths = []
    with open(path) as file:
        lines = file.read().splitlines()
    for line in lines:
        if not line.strip() or line.startswith("Startpoint") or set(line.strip()) == {"-"}:
            continue
        if line.startswith("No paths found"):
            continue
        match = SUMMARY_LINE.match(line)
        if not match:
            raise ValueError(f"{path}: cannot read the line '{line}'")
        start, _, end, _, slack = match.groups()
        paths.append((start, end, float(slack)))
    return paths


def owner(pin, instances, top="top"):
    """The partition copy that holds a pin, or the top."""
    head = pin.split("/", 1)[0]
    return head if head in instances and "/" in pin else top


def session(args, mode, sdc, corner, inputs, failures):
    """One session of the timer; its figures, or None if it could not be read."""
    work = os.path.join(args.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    block_spefs = []
    for instance, level in inputs["blocks"]:
        if inputs["spef"][level][corner] != "none":
            block_spefs += [instance, inputs["spef"][level][corner]]
    env = dict(os.environ,
               FLAT_TOP=args.level,
               FLAT_LIBS=" ".join(args.libs[corner]),
               FLAT_NETLISTS=" ".join(inputs["netlists"]),
               FLAT_SPEF=inputs["spef"][args.level][corner].replace("none", ""),
               FLAT_BLOCKS=" ".join(instance for instance, _ in inputs["blocks"]),
               FLAT_BLOCK_SPEFS=" ".join(block_spefs),
               FLAT_SDC=sdc,
               FLAT_OUT=work,
               FLAT_PATHS=str(args.paths),
               FLAT_THREADS=str(args.threads),
               FLAT_SKIP_PORTS=" ".join(args.skip_port))
    log = os.path.join(work, "timer.log")
    with open(log, "w") as file:
        result = subprocess.run(shlex.split(args.timer) + [SCRIPT], env=env, stdout=file,
                                stderr=subprocess.STDOUT, timeout=args.timeout)
    label = f"{mode} {corner}"
    if result.returncode != 0:
        with open(log) as file:
            tail = file.read().splitlines()[-5:]
        failures.append(f"{label}: the timer stopped with exit code {result.returncode} (see {log})")
        for line in tail:
            print(f"  {line}")
        return None
    summary_path = os.path.join(work, "summary.tsv")
    if not os.path.exists(summary_path):
        failures.append(f"{label}: no summary in {work}")
        return None
    summary = read_summary(summary_path)
    missing = [key for key in SUMMARY_KEYS if key not in summary]
    if missing:
        failures.append(f"{label}: the summary lacks {', '.join(missing)}")
        return None
    figures = {"summary": summary, "work": work}
    try:
        for name, _ in SIDES:
            figures[f"{name}_failing"] = read_paths(os.path.join(work, f"{name}_failing.rpt"))
            figures[f"{name}_worst"] = read_paths(os.path.join(work, f"{name}_worst.rpt"))
            for instance, _ in inputs["blocks"]:
                across = read_paths(os.path.join(work, f"{name}_across_{instance}.rpt"))
                figures[f"{name}_across_{instance}"] = across[0][2] if across else None
        figures["registers"] = read_registers(os.path.join(work, "registers.tsv"))
    except (OSError, ValueError) as error:
        failures.append(f"{label}: {error}")
        return None
    return figures


def read_registers(path):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["pin", "clock", "cell", "early", "late", "port"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in file:
            pin, clock, cell, early, late, port = line.rstrip("\n").split("\t")
            rows.append((pin, clock, cell, float(early), float(late), port))
    return rows


def clock_groups(registers, instances, clock, top):
    """Mean, least and greatest mid-point arrival of the registers of each level."""
    groups = defaultdict(list)
    for pin, name, cell, early, late, _ in registers:
        if name != clock or not STANDARD_CELL.search(cell):
            continue
        groups[owner(pin, instances, top)].append((early + late) / 2)
    return {level: (sum(times) / len(times), min(times), max(times), len(times))
            for level, times in groups.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="top of the hierarchy")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=LEVEL",
                        help="a copy of a hardened partition")
    parser.add_argument("--mode", action="append", required=True, metavar="MODE=SDC")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=LIBERTY",
                        help="cell libraries first, then the macros")
    parser.add_argument("--signoff-dir", default="build/signoff",
                        help="folder of the sign-off runs, one per level")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=DIR",
                        help="another sign-off run folder for one level")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="another netlist for one level")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE",
                        help="another SPEF for one level, at every corner; none times it without")
    parser.add_argument("--skip-port", action="append", default=[],
                        help="port pattern left out of the port registers")
    parser.add_argument("--timer", required=True, help="timer command, given the script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--paths", type=int, default=10, help="worst paths in each report")
    parser.add_argument("--print-paths", type=int, default=3, help="worst paths printed")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.libs = pairs(args.lib, "lib")
    failures = []

    # INPUTS
    # Results of an earlier run go first, so that nothing reads them as this one's.
    modes = [tuple(value.split("=", 1)) for value in args.mode]
    for mode, _ in modes:
        for corner in args.corner:
            shutil.rmtree(os.path.join(args.work, f"{mode}_{corner}"), ignore_errors=True)
    blocks = [tuple(value.split("=", 1)) for value in args.block]
    levels = sorted({level for _, level in blocks}) + [args.level]
    runs = {level: os.path.join(args.signoff_dir, level) for level in levels}
    runs.update({level: folder[-1] for level, folder in pairs(args.run, "run").items()})
    netlist_of = {level: files[-1] for level, files in pairs(args.netlist, "netlist").items()}
    spef_of = {level: files[-1] for level, files in pairs(args.spef, "spef").items()}
    inputs = {"blocks": blocks, "netlists": [], "spef": {}}
    for level in levels:
        netlist = netlist_of.get(level, os.path.join(runs[level], "layout", "final.v"))
        inputs["netlists"].append(netlist)
        inputs["spef"][level] = {corner: spef_of.get(level, os.path.join(runs[level], "parasitics", f"{corner}.spef"))
                                 for corner in args.corner}
        for path in [netlist] + list(inputs["spef"][level].values()):
            if path == "none":
                continue
            if not os.path.isfile(path):
                failures.append(f"{level}: {path} is missing")
    for corner in args.corner:
        if corner not in args.libs:
            failures.append(f"no Liberty files for corner {corner}")
        for lib in args.libs.get(corner, []):
            if not os.path.isfile(lib):
                failures.append(f"{lib} is missing")
    for _, sdc in modes:
        if not os.path.isfile(sdc):
            failures.append(f"{sdc} is missing")
    print(f"flat timing of {args.level}")
    for level in levels:
        print(f"  {level}: {inputs['netlists'][levels.index(level)]}, "
              f"{', '.join(sorted(set(inputs['spef'][level].values())))}")
    for instance, level in blocks:
        print(f"  {instance}: {level}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("flat-timing: FAIL (inputs missing)")
        return 1
    for level in levels:
        if "none" in inputs["spef"][level].values():
            failures.append(f"{level} was timed without parasitics, so its figures are estimates")

    # SESSIONS
    instances = {instance for instance, _ in blocks}
    results = {}
    for mode, sdc in modes:
        for corner in args.corner:
            print(f"timing {mode} at {corner} with {sdc}", flush=True)
            results[mode, corner] = session(args, mode, sdc, corner, inputs, failures)

    # SLACK
    print()
    print(f"{'mode':6} {'corner':6} {'cells':>8} {'setup WNS':>10} {'TNS':>10} {'failing':>8} "
          f"{'hold WNS':>10} {'TNS':>10} {'failing':>8} {'across, failing':>16}")
    for (mode, corner), figures in results.items():
        if figures is None:
            print(f"{mode:6} {corner:6} could not be read")
            continue
        summary = figures["summary"]
        across = sum(1 for name, _ in SIDES for start, end, _ in figures[f"{name}_failing"]
                     if owner(start, instances) != owner(end, instances))
        print(f"{mode:6} {corner:6} {int(summary['cells']):8d} {float(summary['wns_max']):10.2f} "
              f"{float(summary['tns_max']):10.2f} {len(figures['setup_failing']):8d} "
              f"{float(summary['wns_min']):10.2f} {float(summary['tns_min']):10.2f} "
              f"{len(figures['hold_failing']):8d} {across:16d}")
        label = f"{mode} {corner}"
        for name, side in SIDES:
            if float(summary[f"wns_{side}"]) < 0 or figures[f"{name}_failing"]:
                failures.append(f"{label}: {name} slack {float(summary[f'wns_{side}']):.2f} ps, "
                                f"{len(figures[f'{name}_failing'])} failing endpoints")
        crossing = [(start, end, slack) for name, _ in SIDES for start, end, slack in figures[f"{name}_failing"]
                    if owner(start, instances) != owner(end, instances)]
        if crossing:
            start, end, slack = min(crossing, key=lambda path: path[2])
            failures.append(f"{label}: {len(crossing)} failing paths cross a partition boundary, "
                            f"worst {slack:.2f} ps from {start} to {end}")
        if int(summary["unannotated_loaded_drivers"]):
            failures.append(f"{label}: {summary['unannotated_loaded_drivers']} loaded drivers have no parasitics")
    print("(ps; units of the cell libraries. 'across' counts failing paths whose start and end lie in different levels)")

    # WORST PATHS
    for (mode, corner), figures in results.items():
        if figures is None:
            continue
        for name, _ in SIDES:
            print()
            print(f"worst {name} paths, {mode} {corner} (in full: {figures['work']}/{name}_paths.rpt)")
            for start, end, slack in sorted(figures[f"{name}_worst"], key=lambda path: path[2])[:args.print_paths]:
                print(f"  {slack:9.2f}  {start} ({owner(start, instances, args.level)}) -> "
                      f"{end} ({owner(end, instances, args.level)})")
        if blocks:
            print(f"worst path through each partition boundary, {mode} {corner}")
            for instance, _ in blocks:
                values = [figures[f"{name}_across_{instance}"] for name, _ in SIDES]
                text = ["none" if value is None else f"{value:.2f}" for value in values]
                print(f"  {instance:16} setup {text[0]:>9}  hold {text[1]:>9}")

    # CLOCK ARRIVAL
    for (mode, corner), figures in results.items():
        if figures is None or mode != modes[0][0]:
            continue
        print()
        print(f"clock arrival at the registers, {mode} {corner} (mid-point of early and late, ps)")
        clocks = sorted({row[1] for row in figures["registers"]})
        for clock in clocks:
            groups = clock_groups(figures["registers"], instances, clock, args.level)
            for level, (mean, low, high, count) in sorted(groups.items()):
                print(f"  {clock:5} {level:16} {count:6d} registers  mean {mean:7.1f}  from {low:7.1f} to {high:7.1f}")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"flat-timing: {verdict} ({len(results)} sessions of {args.level})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
