"""Compare the ECO revision of a layout with its base: instances, clock tree, pins and outline."""

import argparse
import re
import sys

# Cells without logic that every route fills in again
FILLER = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        sys.exit(f"no {name} section in {path}")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


class Layout:
    def __init__(self, path, nets=False):
        text = open(path).read()
        self.path = path
        die = re.search(r"^DIEAREA (.*) ;$", text, re.M)
        if not die:
            sys.exit(f"no DIEAREA in {path}")
        self.die = die.group(1)
        self.rows = re.findall(r"^ROW .*;$", text, re.M)
        self.tracks = {}
        for axis, origin, count, step, layer in re.findall(
                r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;$", text, re.M):
            self.tracks.setdefault((layer, axis), set()).add((int(origin), int(count), int(step)))

        self.components = {}
        for statement in section(text, "COMPONENTS", path):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                sys.exit(f"{path}: unread component: {statement[:80]}")
            place = PLACEMENT.search(statement)
            self.components[words[1]] = (words[2],) + (place.groups() if place else ("UNPLACED", None, None, None))

        self.pins = {}
        for statement in section(text, "PINS", path):
            name = statement.split()[1]
            shapes = []
            for port in re.split(r"\+ PORT\b", statement):
                layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                places = PLACEMENT.findall(port)
                if layers and len(places) != 1:
                    sys.exit(f"{path}: unread pin {name}")
                for layer in layers:
                    shapes.append((layer[0],) + tuple(map(int, layer[1:]))
                                  + (int(places[0][1]), int(places[0][2]), places[0][3]))
            if not shapes:
                sys.exit(f"{path}: unread pin {name}")
            self.pins[name] = shapes

        self.clock_nets = {}
        if nets:
            for statement in section(text, "NETS", path):
                head = statement.split("+", 1)
                if len(head) < 2 or not re.search(r"\+\s*USE\s+CLOCK\b", statement):
                    continue
                name = head[0].split()[1]
                self.clock_nets[name] = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]))

    def logic_instances(self):
        return {name for name, (master, *_) in self.components.items()
                if not FILLER.match(master) and not TAP.match(master)}

    def clock_cells(self):
        """Cells with pins on two or more clock nets: the buffers, inverters and gates of the tree."""
        pins = {}
        for connections in self.clock_nets.values():
            for inst, _ in connections:
                if inst != "PIN":
                    pins[inst] = pins.get(inst, 0) + 1
        return {inst for inst, count in pins.items() if count >= 2}


def check_instances(args):
    failed = False
    for level in args.level:
        try:
            name, base_path, revision_path, limit = level.split(":")
        except ValueError:
            sys.exit(f"--level {level}: expected NAME:BASE:REVISION:PERCENT")
        base = Layout(base_path)
        revision = Layout(revision_path)
        logic = base.logic_instances()
        kept = [name for name in base.components if name in revision.components and not FILLER.match(base.components[name][0])]
        added = [name for name in revision.components
                 if name not in base.components and not FILLER.match(revision.components[name][0])]
        removed = [name for name in logic if name not in revision.components]
        moved = [name for name in kept if base.components[name][1:] != revision.components[name][1:]]
        resized = [name for name in kept if base.components[name][0] != revision.components[name][0]]
        share = 100.0 * (len(added) + len(moved)) / len(logic)
        verdict = "PASS" if share <= float(limit) else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {name}: {len(added)} added and {len(moved)} moved of {len(logic)} instances, {share:.2f}%"
              f"{' over' if verdict == 'FAIL' else ' within'} the limit of {limit}%"
              f" ({len(resized)} resized, {len(removed)} removed)")
        for kind, names in (("added", added), ("moved", moved), ("resized", resized), ("removed", removed)):
            for name in sorted(names)[:args.show]:
                print(f"  {kind} {name}")
    return failed


def check_clock(args):
    base = Layout(args.base, nets=True)
    revision = Layout(args.revision, nets=True)
    if not base.clock_nets:
        print(f"FAIL no clock nets in {args.base}")
        return True
    failures = []
    base_cells = base.clock_cells()
    for name in sorted(base_cells):
        if name not in revision.components:
            failures.append(f"clock cell {name}: removed")
            continue
        before = base.components[name]
        after = revision.components[name]
        if before[0] != after[0]:
            failures.append(f"clock cell {name}: master {before[0]} became {after[0]}")
        if before[1:] != after[1:]:
            failures.append(f"clock cell {name}: placement {' '.join(map(str, before[1:]))}"
                            f" became {' '.join(map(str, after[1:]))}")
    for name in sorted(revision.clock_cells() - base_cells):
        failures.append(f"clock cell {name}: added")
    for net, connections in sorted(base.clock_nets.items()):
        if revision.clock_nets.get(net) != connections:
            failures.append(f"clock net {net}: connections changed")
    for net in sorted(set(revision.clock_nets) - set(base.clock_nets)):
        failures.append(f"clock net {net}: added")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} clock tree: {len(base_cells)} clock cells and {len(base.clock_nets)}"
          f" clock nets compared, {len(failures)} differences")
    return bool(failures)


def check_pins(args):
    base = Layout(args.base)
    revision = Layout(args.revision)
    pattern = re.compile(args.moved)
    failures = []
    if base.die != revision.die:
        failures.append(f"outline: die {base.die} became {revision.die}")
    if base.rows != revision.rows:
        failures.append("outline: the rows differ")
    for name, (master, *place) in sorted(base.components.items()):
        if master in args.block:
            if revision.components.get(name) != (master, *place):
                failures.append(f"outline: partition {name} ({master}) moved or changed")
    grids = sorted(base.tracks.get((args.layer, "Y"), ()))
    if len(grids) != 1:
        failures.append(f"base: {len(grids)} horizontal track patterns on {args.layer}, expected one")
        grids = [(0, 1, 1)]
    origin, count, step = grids[0]
    if revision.tracks != base.tracks:
        failures.append("tracks: the revision's track grid differs from the base's")
    shift = args.tracks * step
    distance = f"{args.tracks} tracks of {args.layer} ({shift / args.dbu:.3f} um)"
    moved = 0
    for name, shapes in sorted(base.pins.items()):
        if name not in revision.pins:
            failures.append(f"pin {name}: removed")
            continue
        after = revision.pins[name]
        if not pattern.fullmatch(name):
            if after != shapes:
                failures.append(f"pin {name}: moved or reshaped")
            continue
        expected = [shape[:6] + (shape[6] - shift, shape[7]) for shape in shapes]
        if after != expected:
            deltas = {before[6] - shape[6] for before, shape in zip(shapes, after)}
            kept = len(after) == len(shapes) and all(before[:6] + before[7:] == shape[:6] + shape[7:]
                                                     for before, shape in zip(shapes, after))
            if kept and len(deltas) == 1:
                failures.append(f"pin {name}: {deltas.pop() / args.dbu:.3f} um south of its base place,"
                                f" not {distance}")
            else:
                failures.append(f"pin {name}: not {distance} south of its base place, or reshaped")
        for shape in after:
            centre = (shape[2] + shape[4]) // 2 + shape[6]
            if shape[0] != args.layer or (centre - origin) % step or not 0 <= (centre - origin) // step < count:
                failures.append(f"pin {name}: centre {centre} off the {args.layer} track grid")
        moved += 1
    for name in sorted(set(revision.pins) - set(base.pins)):
        failures.append(f"pin {name}: added")
    if moved != args.expect:
        failures.append(f"{moved} pins match {args.moved}, expected {args.expect}")
    for failure in failures[:args.show]:
        print(f"FAIL {failure}")
    if len(failures) > args.show:
        print(f"FAIL and {len(failures) - args.show} more")
    print(f"{'FAIL' if failures else 'PASS'} pins and outline: {len(base.pins)} pins compared, {moved} of them"
          f" against {distance} south on its track grid, {len(failures)} differences")
    return bool(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    instances = commands.add_parser("instances", help="instances added or moved, per level, against a limit")
    instances.add_argument("--level", action="append", required=True, help="NAME:BASE_DEF:REVISION_DEF:PERCENT")
    instances.add_argument("--show", type=int, default=20, help="names listed of each kind")

    clock = commands.add_parser("clock", help="clock cells and clock nets unchanged")
    pins = commands.add_parser("pins", help="every pin but the moved ones unchanged, and those shifted south")
    for command in (clock, pins):
        command.add_argument("--base", required=True)
        command.add_argument("--revision", required=True)
    pins.add_argument("--moved", default=r"res_(valid|data\[\d+\])", help="regular expression of the moved pins")
    pins.add_argument("--expect", type=int, default=257)
    pins.add_argument("--tracks", type=int, required=True, help="distance south in tracks of --layer")
    pins.add_argument("--layer", default="M4", help="layer of the moved pins")
    pins.add_argument("--dbu", type=int, default=1000)
    pins.add_argument("--block", nargs="*", default=["vpu_slice", "vpu_checker"], help="partition masters")
    pins.add_argument("--show", type=int, default=20, help="differences listed")

    args = parser.parse_args()
    failed = {"instances": check_instances, "clock": check_clock, "pins": check_pins}[args.command](args)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
