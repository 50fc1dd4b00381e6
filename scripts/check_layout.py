"""Hold a placed block and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

import odb
import openroad

# TARGETS
# Edges of each port prefix, macro halos and how macros face, per level.
APB = ("pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr")
LEVELS = {
    "vpu_slice": {
        "utilization": 53.0,
        "layers": ("M5", "M5"),
        "edges": {"iss_": "west", "wr_": "east", "ld_": "east", "cm_": "east",
                  "scan_": "south", "clk": "south", "rst_n": "south"},
        "halo": (2.16, 1.08),
        "facing": "east",
    },
    "vpu_checker": {
        "utilization": 52.0,
        "layers": ("M5", "M5"),
        "edges": {"m0_wr_": "west", "m1_wr_": "west", "s0_wr_": "west", "s1_wr_": "west",
                  "ld_": "west", "cm_": "west", "sq_": "west", "res_": "east", "fault_": "north",
                  "scan_": "south", "clk": "south", "rst_n": "south"},
        "middle_half": ("res_",),
        "halo": (2.16, 1.08),
        "facing": "centre",
    },
    "tranent_vpu": {
        "utilization": None,
        "aspect": (1.5, 1.7),
        "layers": ("M7", "M7"),
        "edges": dict({"op_": "west", "din_": "west", "res_": "east", "fault_": "north",
                       "scan_": "south", "clk": "south", "rst_n": "south"},
                      **{name: "north" for name in APB}),
        "middle_half": ("res_",),
        "halo": (1.08, 1.08),
        "facing": "R0",
        "channel": 12.0,
    },
}
UTILIZATION_TOLERANCE = 0.5
MAX_CHAIN = 500
TAP_DISTANCE = 30.0
ROW_HEIGHT = 0.27

SCAN_FLOP = re.compile(r"^SDFHx\d_")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_")
CLOCK_GATE = re.compile(r"^ICGx")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


class Layout:
    def __init__(self, lefs, path):
        self.tech = openroad.Tech()
        for lef in lefs:
            self.tech.readLef(lef)
        self.design = openroad.Design(self.tech)
        self.design.readDef(path)
        self.block = self.design.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()

        # A DEF holds no core area, so it is taken again as in the flow: the
        # die less the margin at the lower left corner of the rows.
        die = self.block.getDieArea()
        rows = self.block.getCoreArea()
        x = rows.xMin() - die.xMin()
        y = rows.yMin() - die.yMin()
        self.core = odb.Rect(die.xMin() + x, die.yMin() + y, die.xMax() - x, die.yMax() - y)

    def um(self, value):
        return value / self.dbu


def area(layout, inst):
    master = inst.getMaster()
    return layout.um(master.getWidth()) * layout.um(master.getHeight())


def is_physical(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")


def utilization(layout):
    core = layout.core
    core_area = layout.um(core.dx()) * layout.um(core.dy())
    cells = sum(area(layout, inst) for inst in layout.block.getInsts() if not is_physical(inst))
    return 100.0 * cells / core_area


def edge_of(layout, box):
    die = layout.block.getDieArea()
    gaps = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(gaps, key=gaps.get)


def prefix_edge(edges, name):
    base = PORT_BIT.match(name).group(1) if PORT_BIT.match(name) else name
    for prefix, edge in edges.items():
        if base == prefix or (prefix.endswith("_") and base.startswith(prefix)):
            return prefix, edge
    return None, None


def check_pins(layout, target, errors):
    die = layout.block.getDieArea()
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        prefix, wanted = prefix_edge(target["edges"], name)
        pins = list(bterm.getBPins())
        if not pins:
            errors.append(f"pin {name} is not placed")
            continue
        box = pins[0].getBBox()
        edge = edge_of(layout, box)
        if wanted is None:
            errors.append(f"pin {name} has no edge in the targets")
        elif edge != wanted:
            errors.append(f"pin {name} is on the {edge} edge, not the {wanted}")
        if prefix in target.get("middle_half", ()):
            low = die.yMin() + die.dy() / 4
            high = die.yMax() - die.dy() / 4
            if box.yMin() < low or box.yMax() > high:
                errors.append(f"pin {name} lies outside the middle half of the {wanted} edge")


def macros(layout):
    return [inst for inst in layout.block.getInsts() if inst.getMaster().isBlock()]


def facing(inst):
    """Side of the macro on which its signal pins lie."""
    box = inst.getBBox()
    sides = defaultdict(int)
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        x = (pin.xMin() + pin.xMax()) / 2
        y = (pin.yMin() + pin.yMax()) / 2
        gaps = {"west": x - box.xMin(), "east": box.xMax() - x,
                "south": y - box.yMin(), "north": box.yMax() - y}
        sides[min(gaps, key=gaps.get)] += 1
    return max(sides, key=sides.get) if sides else None


def check_macros(layout, target, errors):
    halo_x = target["halo"][0] * layout.dbu
    halo_y = target["halo"][1] * layout.dbu
    core = layout.core
    centre_x = (core.xMin() + core.xMax()) / 2
    blocks = macros(layout)
    for inst in blocks:
        name = inst.getName()
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            errors.append(f"macro {name} is not fixed")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() \
                or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            errors.append(f"macro {name} lies outside the core")

        # Orientation: the pins face the logic that they serve.
        side = facing(inst)
        mode = target["facing"]
        if mode == "R0":
            if inst.getOrient() != "R0":
                errors.append(f"block {name} is placed {inst.getOrient()}, not R0")
        elif mode == "centre":
            middle = (box.xMin() + box.xMax()) / 2
            wanted = "east" if middle < centre_x else "west"
            if side != wanted:
                errors.append(f"macro {name} has its pins on the {side}, away from the core's middle")
        elif side != mode:
            errors.append(f"macro {name} has its pins on the {side}, not the {mode}")

        # Keep-out: no row and no cell inside the halo.
        x0, y0 = box.xMin() - halo_x, box.yMin() - halo_y
        x1, y1 = box.xMax() + halo_x, box.yMax() + halo_y
        for row in layout.block.getRows():
            area_box = row.getBBox()
            if area_box.xMin() < x1 and x0 < area_box.xMax() and area_box.yMin() < y1 and y0 < area_box.yMax():
                errors.append(f"row {row.getName()} runs into the halo of {name}")
                break
        for other in layout.block.getInsts():
            if other is inst or other.getPlacementStatus() == "NONE":
                continue
            other_box = other.getBBox()
            if other.getMaster().isBlock():
                overlap = other_box.xMin() < box.xMax() and box.xMin() < other_box.xMax() \
                    and other_box.yMin() < box.yMax() and box.yMin() < other_box.yMax()
            else:
                overlap = other_box.xMin() < x1 and x0 < other_box.xMax() \
                    and other_box.yMin() < y1 and y0 < other_box.yMax()
            if overlap and other.getName() != name:
                errors.append(f"{other.getName()} lies in the keep-out of {name}")
                break


def check_channels(layout, limit, errors, figures):
    """Gap from each hard block to its nearest neighbour east or north of it."""
    boxes = [(inst.getName(), inst.getBBox()) for inst in macros(layout)]
    widest = 0.0
    for name, box in boxes:
        gaps = []
        for other, other_box in boxes:
            if other == name:
                continue
            if other_box.yMin() < box.yMax() and box.yMin() < other_box.yMax() and other_box.xMin() >= box.xMax():
                gaps.append((layout.um(other_box.xMin() - box.xMax()), other))
            if other_box.xMin() < box.xMax() and box.xMin() < other_box.xMax() and other_box.yMin() >= box.yMax():
                gaps.append((layout.um(other_box.yMin() - box.yMax()), other))
        if not gaps:
            continue
        gap, other = min(gaps)
        widest = max(widest, gap)
        if gap > limit + 1e-6:
            errors.append(f"channel between {name} and {other} is {gap:.2f} um, over {limit} um")
    figures["widest_channel_um"] = widest


def check_taps(layout, errors, figures):
    taps = defaultdict(list)
    for inst in layout.block.getInsts():
        if inst.getMaster().getType() == "CORE_WELLTAP":
            box = inst.getBBox()
            taps[round(layout.um(box.yMin()) / ROW_HEIGHT)].append(layout.um((box.xMin() + box.xMax()) / 2))
    worst = 0.0
    far = 0
    for inst in layout.block.getInsts():
        if inst.getMaster().isBlock() or is_physical(inst) or inst.getPlacementStatus() == "NONE":
            continue
        box = inst.getBBox()
        x = layout.um((box.xMin() + box.xMax()) / 2)
        row = round(layout.um(box.yMin()) / ROW_HEIGHT)
        near = [abs(tap - x) for key in (row - 1, row, row + 1) for tap in taps.get(key, ())]
        distance = min(near) if near else float("inf")
        worst = max(worst, distance)
        if distance > TAP_DISTANCE:
            far += 1
    figures["farthest_tap_um"] = worst
    if far:
        errors.append(f"{far} cells lie over {TAP_DISTANCE} um from a tap")


def driver_inst(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_source(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            return bterms[0].getName()
        driver = driver_inst(net)
        if driver is None:
            return None
        name = driver.getMaster().getName()
        if REPEATER.match(name):
            net = next(iterm for iterm in driver.getITerms() if iterm.isInputSignal()).getNet()
        elif CLOCK_GATE.match(name):
            net = driver.findITerm("CLK").getNet()
        else:
            return driver.getName()
    return None


def scan_fanout(net):
    """Scan inputs and scan_out ports behind a net and its repeaters."""
    inputs = []
    outputs = []
    pending = [net]
    while pending:
        net = pending.pop()
        outputs += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and SCAN_FLOP.match(inst.getMaster().getName()):
                inputs.append(inst)
            elif iterm.isInputSignal() and REPEATER.match(inst.getMaster().getName()):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                if output.getNet() is not None:
                    pending.append(output.getNet())
    return inputs, outputs


def feeds_block(net):
    """Whether a net reaches a hard block's pin, through repeaters."""
    pending = [net]
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                return True
            if iterm.isInputSignal() and REPEATER.match(inst.getMaster().getName()):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                if output.getNet() is not None:
                    pending.append(output.getNet())
    return False


def port_ranges(indices):
    """Port indices as runs, such as 56-78 81."""
    runs = []
    for index in sorted(indices):
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return " ".join(f"{low}-{high}" if high > low else f"{low}" for low, high in runs)


def check_chains(layout, target, errors, figures):
    """Trace every chain from its scan_in port to a scan_out port."""
    ports = {}
    for bterm in layout.block.getBTerms():
        match = PORT_BIT.match(bterm.getName())
        if match and match.group(1) in ("scan_in", "scan_out"):
            ports[bterm.getName()] = bterm
    flops = [inst for inst in layout.block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    chained = set()
    lengths = []
    own = 0
    ports_of = {}
    for name in sorted(ports, key=lambda port: int(PORT_BIT.match(port).group(2))):
        if not name.startswith("scan_in"):
            continue
        index = PORT_BIT.match(name).group(2)
        if f"scan_out[{index}]" not in ports:
            errors.append(f"{name} has no scan_out[{index}]")
            continue
        net = ports[name].getNet()
        # A partition's chains at the top are checked with the partition.
        if net is not None and feeds_block(net):
            continue
        own += 1
        chain = []
        end = None
        while net is not None and end is None:
            inputs, outputs = scan_fanout(net)
            if len(inputs) + len(outputs) != 1:
                where = chain[-1].getName() if chain else name
                errors.append(f"chain from {name} forks or stops after {where}")
                break
            if outputs:
                end = outputs[0]
                break
            inst = inputs[0]
            if inst.getName() in chained:
                errors.append(f"{inst.getName()} is reached twice")
                break
            chain.append(inst)
            chained.add(inst.getName())
            net = inst.findITerm("QN").getNet()
        if end is None:
            errors.append(f"chain from {name} reaches no scan_out port")
            continue
        if end != f"scan_out[{index}]":
            errors.append(f"chain from {name} ends at {end}")
        clocks = {clock_source(inst) for inst in chain}
        if len(clocks) > 1:
            errors.append(f"chain from {name} mixes clocks {sorted(map(str, clocks))}")
        for clock in clocks:
            ports_of.setdefault(str(clock), []).append(int(index))
        if len(chain) > MAX_CHAIN:
            errors.append(f"chain from {name} holds {len(chain)} flops, over {MAX_CHAIN}")
        if chain:
            last = chain[-1]
            source = driver_inst(last.findITerm("D").getNet()) if last.findITerm("D").getNet() else None
            if source is not None and SCAN_FLOP.match(source.getMaster().getName()) \
                    and clock_source(source) != clock_source(last):
                errors.append(f"chain from {name} ends on synchronizer stage {last.getName()}")
        lengths.append(len(chain))
    missing = [inst.getName() for inst in flops if inst.getName() not in chained]
    if missing:
        errors.append(f"{len(missing)} scan flops are in no chain, first {missing[0]}")
    # Every scan port pair of the level's own carries one chain.
    if len(lengths) != own:
        errors.append(f"{len(lengths)} chains on {own} scan port pairs")
    figures["scan_ports"] = own
    figures["chains"] = len(lengths)
    figures["chain_ports"] = ", ".join(f"{clock} {port_ranges(indices)}" for clock, indices in sorted(ports_of.items()))
    figures["longest_chain"] = max(lengths) if lengths else 0
    figures["scan_flops"] = len(flops)

    enable = layout.block.findBTerm("scan_en")
    reached = set()
    pending = [enable.getNet()] if enable is not None and enable.getNet() is not None else []
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SE":
                reached.add(inst.getName())
            elif REPEATER.match(inst.getMaster().getName()) and iterm.isInputSignal():
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                if output.getNet() is not None:
                    pending.append(output.getNet())
    gates = [inst for inst in layout.block.getInsts() if CLOCK_GATE.match(inst.getMaster().getName())]
    off = [inst.getName() for inst in flops + gates if inst.getName() not in reached]
    if off:
        errors.append(f"{len(off)} scan flops and clock gates take no test enable from scan_en, first {off[0]}")


def layer_number(name):
    return int(name[1:])


def check_layers(layout, target, settings, errors, figures):
    text = open(settings).read()
    match = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", text)
    top_layer, supply_layer = target["layers"]
    if not match:
        errors.append(f"{settings} sets no signal routing layers")
    elif layer_number(match.group(2)) > layer_number(top_layer):
        errors.append(f"signals route up to {match.group(2)}, over {top_layer}")
    clock = re.search(r"-clock\s+(M\d)-(M\d)", text)
    if clock and layer_number(clock.group(2)) > layer_number(top_layer):
        errors.append(f"clocks route up to {clock.group(2)}, over {top_layer}")

    for bterm in layout.block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer_number(layer) > layer_number(top_layer):
                    errors.append(f"pin {bterm.getName()} is on {layer}, over {top_layer}")
    highest = 0
    for net in layout.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        net_highest = 0
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                net_highest = max(net_highest, layer_number(box.getTechLayer().getName()))
        if net_highest != layer_number(supply_layer):
            errors.append(f"supply {net.getName()} tops out at M{net_highest}, not {supply_layer}")
        highest = max(highest, net_highest)
    figures["supply_top_layer"] = f"M{highest}"
    for name in ("VDD", "VSS"):
        bterm = layout.block.findBTerm(name)
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()} \
            if bterm is not None else set()
        if layers != {supply_layer}:
            errors.append(f"supply pins of {name} are on {sorted(layers) or 'no layer'}, not {supply_layer}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()
    target = LEVELS[args.level]
    errors = []
    figures = {}

    # FLOORPLAN
    floorplan = Layout(args.lef, args.floorplan)
    start = utilization(floorplan)
    figures["starting_utilization_pct"] = start
    if target["utilization"] is not None and abs(start - target["utilization"]) > UTILIZATION_TOLERANCE:
        errors.append(f"starting utilization {start:.2f}% misses {target['utilization']}% "
                      f"by more than {UTILIZATION_TOLERANCE} points")

    # PLACED BLOCK
    placed = Layout(args.lef, args.placed)
    figures["placed_utilization_pct"] = utilization(placed)
    die = placed.block.getDieArea()
    figures["die_um"] = f"{placed.um(die.dx()):.3f} x {placed.um(die.dy()):.3f}"
    if "aspect" in target:
        aspect = die.dx() / die.dy()
        figures["aspect"] = aspect
        low, high = target["aspect"]
        if not low <= aspect <= high:
            errors.append(f"outline is {aspect:.2f}:1 (width to height), outside {low} to {high}")
    check_pins(placed, target, errors)
    check_macros(placed, target, errors)
    if "channel" in target:
        check_channels(placed, target["channel"], errors, figures)
    check_taps(placed, errors, figures)
    check_chains(placed, target, errors, figures)
    check_layers(placed, target, args.settings, errors, figures)

    for key, value in figures.items():
        print(f"{key:26s} {value:.2f}" if isinstance(value, float) else f"{key:26s} {value}")
    for error in errors:
        print(f"Error: {error}")
    print(f"{args.level}: {'FAIL' if errors else 'PASS'}, {len(errors)} violations")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
