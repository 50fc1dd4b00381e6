"""Check one revision of the hand-off: every file present and whole, every SDC stand-alone and readable."""

import argparse
import os
import re
import shlex
import subprocess
import sys

# Lines that the timer session prints once each step is through
MARKERS = ["HANDOFF_CHECK linked", "HANDOFF_CHECK constraints read", "HANDOFF_CHECK models read"]
GDS_HEADER = b"\x00\x06\x00\x02"
HELPERS = ("at_mean_arrival", "mean_clock_arrival")


class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def fail(self, name, text):
        self.failures.append(f"FAIL {name}: {text}")
        print(self.failures[-1])

    def passed(self, name, text):
        self.passes += 1
        print(f"pass {name}: {text}")


def expected_files(level, corners, modes):
    names = [f"{level}{suffix}" for suffix in (".gds", ".lef", ".v", ".spef")]
    names += [f"{level}_{corner}.lib" for corner in corners]
    names += [f"{level}_{mode}.sdc" for mode in modes]
    return [os.path.join(level, name) for name in names]


# CONTENT

def content_error(path, level):
    """A short reason why the file is not what its name says, or None."""
    if path.endswith(".gds"):
        with open(path, "rb") as file:
            return None if file.read(4) == GDS_HEADER else "no GDS header record"
    with open(path, errors="replace") as file:
        text = file.read()
    if path.endswith(".lef"):
        return None if re.search(rf"^MACRO {re.escape(level)}\s*$", text, re.M) else f"no MACRO {level}"
    if path.endswith(".v"):
        return None if re.search(rf"^module {re.escape(level)}\b", text, re.M) else f"no module {level}"
    if path.endswith(".spef"):
        return None if text.startswith("*SPEF") and f'*DESIGN "{level}"' in text else "no SPEF header for the level"
    if path.endswith(".lib"):
        return None if re.search(rf"\bcell\s*\(\s*\"?{re.escape(level)}\"?\s*\)", text) else f"no cell {level}"
    return None


def sdc_errors(path):
    """Sourced files, calls of the sign-off helper, named libraries and port delays without a reference pin."""
    errors = []
    delays = 0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
            if re.search(r"(^|[\s\[;{])source\s", code):
                errors.append(f"line {number} sources {code.split('source', 1)[1].split()[0]}")
            library = re.search(r"\s-library\s+(\S+)", code)
            if library:
                errors.append(f"line {number} names library {library.group(1)}, which one corner alone has")
            for helper in HELPERS:
                if helper in code:
                    errors.append(f"line {number} calls {helper}")
            if re.match(r"\s*set_(input|output)_delay\b", code):
                delays += 1
                if "-reference_pin" not in code:
                    errors.append(f"line {number}: a port budget without a reference pin")
    if not delays:
        errors.append("no port budgets")
    return errors


# TIMER

def run_timer(args, level, mode, libs, views, work):
    name = os.path.join(level, f"{level}_{mode}.sdc")
    sdc = os.path.join(args.dir, name)
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_NETLIST=os.path.join(args.dir, level, f"{level}.v"),
                       CHECK_LIBS=" ".join(libs), CHECK_SDC=sdc, CHECK_VIEWS=" ".join(views))
    log = os.path.join(work, f"{level}_{mode}.log")
    with open(log, "w") as file:
        try:
            result = subprocess.run(shlex.split(args.timer) + [args.script], env=environment, stdout=file,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return [f"the timer ran past {args.timeout} s (log {log})"]
    with open(log, errors="replace") as file:
        text = file.read()
    errors = [line.split(": ", 2)[-1] for line in text.splitlines()
              if line.startswith("Error:") and "matches nothing" in line]
    missing = [marker for marker in MARKERS if marker not in text]
    if missing:
        last = [line for line in text.splitlines() if line.strip()][-1:] or ["no output"]
        errors.append(f"the timer stopped before '{missing[0]}' (exit {result.returncode}): {last[0][:160]} (log {log})")
    elif result.returncode:
        errors.append(f"the timer exited with {result.returncode} (log {log})")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the revision's hand-off folder")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="cell and macro Liberty at SS")
    parser.add_argument("--block", action="append", default=[], help="a level that stands as a block above it")
    parser.add_argument("--timer", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    report = Report()
    os.makedirs(args.work, exist_ok=True)

    # FILES
    whole = set()
    for name in ["README.rst"] + [name for level in args.level for name in expected_files(level, args.corner, args.mode)]:
        path = os.path.join(args.dir, name)
        level = name.split(os.sep)[0]
        if not os.path.isfile(path):
            report.fail(name, "missing")
        elif os.path.getsize(path) == 0:
            report.fail(name, "empty")
        elif (error := content_error(path, level)):
            report.fail(name, error)
        else:
            whole.add(name)
            report.passed(name, f"{os.path.getsize(path):,} bytes")

    # CONSTRAINTS
    for level in args.level:
        blocks = [block for block in args.block if block != level] if level not in args.block else []
        libs = args.lib + [os.path.join(args.dir, block, f"{block}_SS.lib") for block in blocks]
        views = [os.path.join(args.dir, level, f"{level}_{corner}.lib") for corner in args.corner
                 if os.path.join(level, f"{level}_{corner}.lib") in whole]
        for mode in args.mode:
            name = os.path.join(level, f"{level}_{mode}.sdc")
            needed = [name, os.path.join(level, f"{level}.v")] + [os.path.relpath(lib, args.dir) for lib in libs[len(args.lib):]]
            if any(item not in whole for item in needed):
                report.fail(name, "not read in the timer, because a file that it needs failed above")
                continue
            errors = sdc_errors(os.path.join(args.dir, name))
            errors += run_timer(args, level, mode, libs, views, args.work)
            for error in errors:
                report.fail(name, error)
            if not errors:
                report.passed(name, "sources nothing, every port budget has a reference pin, read against the netlist")

    print(f"handoff check {args.dir}: {report.passes} passed, {len(report.failures)} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
