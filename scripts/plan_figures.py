"""Hold each level's routed layout and sign-off report to the plan's own figures."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

# LIMITS
# Starting utilization by level, SLVT share, top channels, the partitions'
# insertion delay at SS and the port-register window as a share of the period.
LIMITS = {
    "start_utilization_pct": {"vpu_slice": 53.0, "vpu_checker": 52.0},
    "start_utilization_tolerance": 0.5,
    "channel_max_um": 12.0,
    "slvt_max_pct": 35.0,
    "insertion_budget_ps": 200.0,
    "port_window_pct": 5.0,
}

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
SLOW_CORNER = "SS"
PORT_SKEW_TEXT = re.compile(r"^([\d.]+) ns \(at most ([\d.]+)\), (\S+) at [\d.]+, mean ([\d.]+); (\d+) of (\d+) port registers over")


class Figures:
    """Rows of the result table; a row without a bound is only printed."""

    def __init__(self):
        self.rows = []

    def add(self, level, name, value, bound, source, passed):
        result = "-" if passed is None else ("pass" if passed else "FAIL")
        self.rows.append((level, name, value, bound, source, result))

    def unread(self, level, name, source, why):
        self.rows.append((level, name, f"not read: {why}", "", source, "FAIL"))

    def failed(self):
        return [row for row in self.rows if row[5] == "FAIL"]

    def print(self):
        widths = [max(len(str(row[column])) for row in self.rows + [HEADER]) for column in range(6)]
        for row in [HEADER] + self.rows:
            print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


HEADER = ("level", "figure", "value", "bound", "source", "result")


# LEF AND DEF

def read_lefs(paths):
    """Size in um and class of every macro of the LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    """Die, core and placed components of a DEF. The core is the die less the
    margin that the rows leave at its lower left corner, as the flow takes it."""
    units = 1000.0
    die = None
    rows = []
    components = []
    with open(path) as file:
        section = None
        entry = ""
        for line in file:
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[0] == "END":
                    section = None
                    continue
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    components.append(component(entry))
                    entry = ""
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                rows.append((float(words[3]), float(words[4])))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
    if die is None or not rows:
        raise ValueError(f"{path} has no DIEAREA or no ROW")
    margin_x = min(row[0] for row in rows) - die[0]
    margin_y = min(row[1] for row in rows) - die[1]
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    scale = 1.0 / units
    return {
        "die": tuple(value * scale for value in die),
        "core": tuple(value * scale for value in core),
        "components": [(name, master, None if place is None else (place[0] * scale, place[1] * scale), orient)
                       for name, master, place, orient in components],
    }


def component(entry):
    words = entry.replace("(", " ( ").replace(")", " ) ").split()
    name, master = words[1], words[2]
    place = None
    orient = "N"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            place = (float(words[index + 2]), float(words[index + 3]))
            orient = words[index + 5]
    return name, master, place, orient


def is_physical(master, masters):
    info = masters.get(master)
    return bool(PHYSICAL_CELL.match(master)) or (info is not None and info["class"] in PHYSICAL_CLASSES)


def utilization(layout, masters):
    """Cells and macros over the core, without taps, fillers and decaps."""
    core = layout["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for _, master, _, _ in layout["components"]:
        if is_physical(master, masters):
            continue
        if master not in masters or masters[master]["size"] is None:
            raise ValueError(f"no LEF size for {master}")
        width, height = masters[master]["size"]
        used += width * height
    return 100.0 * used / core_area


def vt_counts(layout, masters):
    logic = [master for _, master, _, _ in layout["components"]
             if STANDARD_CELL.search(master) and not is_physical(master, masters)]
    return sum(1 for master in logic if SLVT_CELL.search(master)), len(logic)


def block_boxes(layout, masters, block_names):
    boxes = []
    for name, master, place, orient in layout["components"]:
        if master not in block_names:
            continue
        if place is None or masters.get(master, {}).get("size") is None:
            raise ValueError(f"block {name} is not placed or its LEF has no size")
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, (place[0], place[1], place[0] + width, place[1] + height)))
    return boxes


def channels(boxes):
    """Gap from each block to its nearest neighbour east of it and north of it."""
    found = []
    for name, box in boxes:
        east = []
        north = []
        for other, other_box in boxes:
            if other == name:
                continue
            if other_box[1] < box[3] and box[1] < other_box[3] and other_box[0] >= box[2]:
                east.append((other_box[0] - box[2], other))
            if other_box[0] < box[2] and box[0] < other_box[2] and other_box[1] >= box[3]:
                north.append((other_box[1] - box[3], other))
        for gaps in (east, north):
            if gaps:
                gap, other = min(gaps)
                found.append((name, other, gap))
    return found


# SIGN-OFF REPORT

def read_report(path):
    with open(path) as file:
        report = json.load(file)
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            raise ValueError(f"{path} has no '{key}'")
    return report


def port_skew_items(report):
    check = report["checks"].get("clocks")
    if check is None:
        raise ValueError("the report has no clocks check")
    items = [item for item in check.get("items", []) if item["name"].startswith("port_skew/")]
    if not items:
        raise ValueError(f"the clocks check ({check.get('status')}) has no port_skew items")
    return check, items


# FLAT TIMING

def read_flat(folder):
    summary = {}
    with open(os.path.join(folder, "summary.tsv")) as file:
        for line in file:
            key, value = line.rstrip("\n").split("\t")
            summary[key] = value
    if summary.get("done") != "1":
        raise ValueError(f"{folder}: the flat timing session did not finish")
    registers = []
    with open(os.path.join(folder, "registers.tsv")) as file:
        file.readline()
        for line in file:
            pin, clock, cell, early, late, port = line.rstrip("\n").split("\t")
            if STANDARD_CELL.search(cell):
                registers.append((pin, clock, (float(early) + float(late)) / 2, port))
    pins = defaultdict(list)
    with open(os.path.join(folder, "clock_pins.tsv")) as file:
        file.readline()
        for line in file:
            instance, _, early, late = line.rstrip("\n").split("\t")
            pins[instance].append((float(early) + float(late)) / 2)
    if not registers:
        raise ValueError(f"{folder}: no registers")
    return summary, registers, pins


def owner(pin, instances):
    head = pin.split("/", 1)[0]
    return head if head in instances and "/" in pin else "top"


# FIGURES BY LEVEL

def level_figures(level, args, masters, figures, slvt_totals):
    run = args.runs.get(level, os.path.join(args.signoff_dir, level))
    floorplan_def = os.path.join(args.layout_dir, level, "floorplan.def")
    final_def = args.defs.get(level, os.path.join(run, "layout", "final.def"))
    report_path = os.path.join(run, "report.json")

    # Starting and final utilization
    target = LIMITS["start_utilization_pct"].get(level)
    tolerance = LIMITS["start_utilization_tolerance"]
    try:
        start = utilization(read_def(floorplan_def), masters)
        if target is None:
            figures.add(level, "starting utilization", f"{start:.2f}%", "", floorplan_def, None)
        else:
            figures.add(level, "starting utilization", f"{start:.2f}%", f"{target}% +/- {tolerance}",
                        floorplan_def, abs(start - target) <= tolerance)
    except (OSError, ValueError) as error:
        figures.unread(level, "starting utilization", floorplan_def, error)
    layout = None
    try:
        layout = read_def(final_def)
        final = utilization(layout, masters)
        against = f"{target}% at the start" if target is not None else ""
        value = f"{final:.2f}%"
        try:
            counted = read_report(report_path)["figures"]["utilisation_pct"]
            value += f" (sign-off, with taps: {counted:.2f}%)"
        except (OSError, ValueError, KeyError):
            value += " (no sign-off figure)"
        figures.add(level, "final utilization", value, against, final_def, None)
    except (OSError, ValueError) as error:
        figures.unread(level, "final utilization", final_def, error)

    # SLVT share of the logic cells
    if layout is not None:
        slvt, cells = vt_counts(layout, masters)
        slvt_totals[level] = (slvt, cells)
        if cells:
            share = 100.0 * slvt / cells
            figures.add(level, "SLVT share of cells", f"{share:.1f}% ({slvt:,} of {cells:,})",
                        f"at most {LIMITS['slvt_max_pct']}%", final_def, share <= LIMITS["slvt_max_pct"])
        else:
            figures.unread(level, "SLVT share of cells", final_def, "no standard cells")
    else:
        figures.unread(level, "SLVT share of cells", final_def, "no routed DEF")

    # Channels between the partitions
    if level == args.top and layout is not None:
        try:
            boxes = block_boxes(layout, masters, set(args.block_levels))
            if len(boxes) != len(args.blocks):
                raise ValueError(f"{len(boxes)} blocks placed, {len(args.blocks)} expected")
            for name, other, gap in channels(boxes):
                figures.add(level, f"channel {name} to {other}", f"{gap:.2f} um",
                            f"at most {LIMITS['channel_max_um']} um", final_def, gap <= LIMITS["channel_max_um"] + 1e-6)
        except ValueError as error:
            figures.unread(level, "channels", final_def, error)
    elif level == args.top:
        figures.unread(level, "channels", final_def, "no routed DEF")

    # Judged by sign-off: skew of the port registers
    try:
        report = read_report(report_path)
        check, items = port_skew_items(report)
        for item in items:
            passed = item["status"] == "pass"
            value, bound = item["text"], "judged by sign-off"
            match = PORT_SKEW_TEXT.match(item["text"])
            if match:
                skew, limit, pin, mean, over, count = match.groups()
                value = f"{float(skew) * 1000:.1f} ps at {pin}, mean {float(mean) * 1000:.1f} ps; {over} of {count} over"
                bound = f"at most {float(limit) * 1000:.1f} ps, judged by sign-off"
            figures.add(level, item["name"].replace("port_skew", "port-register skew"), value,
                        bound, report_path, passed)
    except (OSError, ValueError, KeyError) as error:
        figures.unread(level, "port-register skew", report_path, error)
        report = None

    # Insertion delay of a partition, from sign-off's mean arrival at SS
    if level in args.block_levels:
        key = f"clock_arrival_clk_func_{SLOW_CORNER}_ns"
        if report is None or key not in report["figures"]:
            figures.unread(level, f"insertion delay at {SLOW_CORNER}", report_path, f"no figure {key}")
        else:
            insertion = report["figures"][key] * 1000.0
            budget = LIMITS["insertion_budget_ps"]
            figures.add(level, f"insertion delay at {SLOW_CORNER}", f"{insertion:.1f} ps (mean arrival)",
                        f"at most {budget:.0f} ps", f"{report_path} ({key})", insertion <= budget)


def flat_figures(args, figures):
    """Figures of the top that only a flat session sees: the partitions'
    insertion delay behind their clock pins and the skew of the port
    registers in the top and in the checker."""
    instances = {instance for instance, _ in args.blocks}
    for mode_corner in args.flat_sessions:
        folder = os.path.join(args.flat, mode_corner)
        try:
            summary, registers, pins = read_flat(folder)
        except (OSError, ValueError) as error:
            figures.unread(args.top, f"flat clock figures, {mode_corner}", folder, error)
            continue
        corner = mode_corner.split("_")[-1]

        # Insertion delay behind each partition clock pin
        if corner == SLOW_CORNER:
            for instance, _ in args.blocks:
                times = [time for pin, clock, time, _ in registers if clock == "clk" and owner(pin, instances) == instance]
                if not times or not pins.get(instance):
                    figures.unread(args.top, f"insertion delay of {instance}", folder, "no registers or no clock pin")
                    continue
                insertion = sum(times) / len(times) - min(pins[instance])
                budget = LIMITS["insertion_budget_ps"]
                figures.add(args.top, f"insertion delay of {instance}, {mode_corner}", f"{insertion:.1f} ps",
                            f"at most {budget:.0f} ps", f"flat timing {folder}", insertion <= budget)

        # Port registers against the mean arrival of every register of their clock
        for clock in sorted({row[1] for row in registers}):
            key = f"period_{clock}"
            if key not in summary:
                figures.unread(args.top, f"port-register skew, {clock}", folder, f"no {key}")
                continue
            window = float(summary[key]) * LIMITS["port_window_pct"] / 100.0
            times = [time for _, name, time, _ in registers if name == clock]
            mean = sum(times) / len(times)
            ports = [(abs(time - mean), pin) for pin, name, time, port in registers if name == clock and port != "-"]
            if not ports:
                continue
            worst, pin = max(ports)
            over = sum(1 for gap, _ in ports if gap > window)
            figures.add(args.top, f"flat port-register skew/{mode_corner}/{clock}",
                        f"{worst:.1f} ps at {pin}, mean {mean:.1f} ps; {over} of {len(ports)} over",
                        f"at most {window:.1f} ps", f"flat timing {folder}", over == 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--top", default="tranent_vpu")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=LEVEL")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and partition LEF files")
    parser.add_argument("--layout-dir", default="build", help="folder of the flow's stages, one per level")
    parser.add_argument("--signoff-dir", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=DIR",
                        help="another sign-off run folder for one level")
    parser.add_argument("--def", action="append", default=[], dest="def_files", metavar="LEVEL=FILE",
                        help="another routed DEF for one level")
    parser.add_argument("--flat", help="work folder of the flat timing")
    parser.add_argument("--flat-session", action="append", default=[], dest="flat_sessions",
                        help="MODE_CORNER folder of the flat timing to read")
    args = parser.parse_args()
    args.runs = dict(value.split("=", 1) for value in args.run)
    args.defs = dict(value.split("=", 1) for value in args.def_files)
    args.blocks = [tuple(value.split("=", 1)) for value in args.block]
    args.block_levels = sorted({level for _, level in args.blocks})

    missing = [path for path in args.lef if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL {path} is missing")
        print("plan-figures: FAIL (LEF files missing)")
        return 1
    masters = read_lefs(args.lef)

    figures = Figures()
    slvt_totals = {}
    for level in args.level:
        level_figures(level, args, masters, figures, slvt_totals)

    # The whole design at the top, each partition counted once per copy
    if args.top in args.level:
        levels = [args.top] + [level for _, level in args.blocks]
        if all(level in slvt_totals for level in levels):
            slvt = sum(slvt_totals[level][0] for level in levels)
            cells = sum(slvt_totals[level][1] for level in levels)
            share = 100.0 * slvt / cells
            figures.add(args.top, "SLVT share, all levels", f"{share:.1f}% ({slvt:,} of {cells:,})",
                        f"at most {LIMITS['slvt_max_pct']}%", "routed DEFs of every level", share <= LIMITS["slvt_max_pct"])
        else:
            missing = sorted(set(levels) - set(slvt_totals))
            figures.unread(args.top, "SLVT share, all levels", "routed DEFs", f"none for {', '.join(missing)}")
        if args.flat:
            flat_figures(args, figures)
        else:
            figures.unread(args.top, "flat clock figures", "", "no flat timing folder given")

    figures.print()
    print()
    print("Figures whose bound reads 'judged by sign-off' are taken from its report, not measured again.")
    failed = figures.failed()
    for level, name, value, bound, _, _ in failed:
        print(f"FAIL {level}: {name}: {value}" + (f" ({bound})" if bound else ""))
    print(f"plan-figures: {'FAIL' if failed else 'PASS'} ({len(figures.rows)} figures, {len(failed)} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
