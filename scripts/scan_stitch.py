"""Stitch the scan flops of a placed block into chains by location."""

import argparse
import json
import math
import re
import sys

import numpy

import odb
import openroad

SCAN_FLOP = re.compile(r"^SDFHx\d_")
CLOCK_GATE = re.compile(r"^ICGx")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_")
TIE = re.compile(r"^TIE(HI|LO)x")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def driver_of(net):
    """Output pin or input port that drives a net."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def input_of(inst, pin=None):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and (pin is None or iterm.getMTerm().getName() == pin):
            return iterm
    return None


def output_of(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_through_repeaters(net, through_gates=False):
    """The first driver behind buffers, inverters and, if asked, clock gates."""
    seen = 0
    while net is not None and seen < 64:
        seen += 1
        driver = driver_of(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return driver
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if REPEATER.match(name):
            net = input_of(inst).getNet()
        elif through_gates and CLOCK_GATE.match(name):
            net = input_of(inst, "CLK").getNet()
        else:
            return driver
    return None


def is_free_input(bterm):
    net = bterm.getNet()
    return net is None or not any(iterm.isInputSignal() for iterm in net.getITerms())


def is_free_output(bterm):
    """An output driven by nothing, or by a tie cell through repeaters."""
    net = bterm.getNet()
    if net is None:
        return True
    source = source_through_repeaters(net)
    return source is None or (not isinstance(source, odb.dbBTerm)
                              and TIE.match(source.getInst().getMaster().getName()) is not None)


def loads_through_repeaters(net):
    """Instances behind a net and the buffers and inverters that it drives."""
    found = []
    pending = [net] if net is not None else []
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if REPEATER.match(inst.getMaster().getName()):
                output = output_of(inst)
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
            else:
                found.append(inst)
    return found


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def clock_domain(flop):
    source = source_through_repeaters(input_of(flop, "CLK").getNet(), through_gates=True)
    if source is None:
        return None
    if isinstance(source, odb.dbBTerm):
        return source.getName()
    return source.getInst().getName()


def clock_gate(flop):
    """The clock gate nearest a flop's clock pin, or None on an ungated branch."""
    source = source_through_repeaters(input_of(flop, "CLK").getNet())
    if source is None or isinstance(source, odb.dbBTerm):
        return None
    inst = source.getInst()
    return inst.getName() if CLOCK_GATE.match(inst.getMaster().getName()) else None


def remove_dangling(block, net):
    """Delete repeaters and ties that drove only this net, and the net."""
    while net is not None and not any(True for _ in net.getITerms() if not _.isOutputSignal()) \
            and not list(net.getBTerms()):
        driver = driver_of(net)
        upstream = None
        if driver is not None and not isinstance(driver, odb.dbBTerm):
            inst = driver.getInst()
            name = inst.getMaster().getName()
            if not (REPEATER.match(name) or TIE.match(name)):
                return
            source = input_of(inst)
            upstream = source.getNet() if source is not None else None
            odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        net = upstream


def bisect(items, limit, span):
    """Split located items into groups of at most limit items, each no wider
    than span in x plus y, across the longer side."""
    xs = [item[1][0] for item in items]
    ys = [item[1][1] for item in items]
    if len(items) <= 1 or (len(items) <= limit and max(xs) - min(xs) + max(ys) - min(ys) <= span):
        return [items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(items, key=lambda item: item[1][axis])
    groups = max(2, math.ceil(len(items) / limit))
    cut = len(items) * (groups // 2) // groups
    return bisect(ordered[:cut], limit, span) + bisect(ordered[cut:], limit, span)


def build_enable_tree(block, db, port_net, sinks, fanouts, masters, span):
    """Buffer tree from the scan enable port to every test-enable pin.

    The first level drives the pins, the higher levels drive fewer and
    stronger buffers, up to one root buffer on the port. Each level may span
    twice as far as the one below, so that no branch runs far unbuffered.
    """
    level = 0
    loads = [(sink, sink_location(sink)) for sink in sinks]
    while level == 0 or len(loads) > 1:
        master = db.findMaster(masters[min(level, len(masters) - 1)])
        stage = []
        groups = bisect(loads, fanouts[min(level, len(fanouts) - 1)], span * 2 ** level)
        for index, group in enumerate(groups):
            name = f"scan_en_tree_{level}_{index}"
            net = odb.dbNet_create(block, name)
            buffer = odb.dbInst_create(block, master, f"{name}_buf")
            output_of(buffer).connect(net)
            for load, _ in group:
                load.connect(net)
            x = sum(location[0] for _, location in group) / len(group)
            y = sum(location[1] for _, location in group) / len(group)
            buffer.setLocation(int(x - master.getWidth() / 2), int(y - master.getHeight() / 2))
            buffer.setPlacementStatus("PLACED")
            stage.append((input_of(buffer), (x, y)))
        loads = stage
        level += 1
    for load, _ in loads:
        load.connect(port_net)
    return level


def sink_location(iterm):
    return centre(iterm.getInst())


def centres(units):
    """Mean location of the units of each clock gate."""
    sums = {}
    for unit in units:
        total = sums.setdefault(unit["gate"], [0.0, 0.0, 0])
        total[0] += unit["x"]
        total[1] += unit["y"]
        total[2] += 1
    return {gate: (x / count, y / count) for gate, (x, y, count) in sums.items()}


def split_by_x(units, count):
    """Strips from west to east, with the flops of each clock gate together
    in the order of the gates' centres, so that a gate is split only where a
    strip fills."""
    centre = centres(units)
    ordered = sorted(units, key=lambda unit: (centre[unit["gate"]][0], str(unit["gate"]), unit["x"]))
    flops = sum(len(unit["flops"]) for unit in ordered)
    strips = [[] for _ in range(count)]
    taken = 0
    for unit in ordered:
        index = min(count - 1, taken * count // flops)
        strips[index].append(unit)
        taken += len(unit["flops"])
    return strips


def shorten(units, start, end, penalty):
    """A short walk through located units from start to end, where a step
    between two clock gates costs penalty on top of its length: a
    nearest-neighbour walk, then segments reversed while that saves (2-opt).
    """
    xs = numpy.array([unit["x"] for unit in units], dtype=float)
    ys = numpy.array([unit["y"] for unit in units], dtype=float)
    names = sorted({str(unit["gate"]) for unit in units})
    gates = numpy.array([names.index(str(unit["gate"])) for unit in units])

    def cost(one, other):
        return (numpy.abs(xs[one] - xs[other]) + numpy.abs(ys[one] - ys[other])
                + penalty * (gates[one] != gates[other]))

    left = numpy.ones(len(units), dtype=bool)
    left[[start, end]] = False
    order = [start]
    for _ in range(int(left.sum())):
        distance = cost(order[-1], numpy.arange(len(units)))
        distance[~left] = numpy.inf
        index = int(numpy.argmin(distance))
        left[index] = False
        order.append(index)
    if end != start:
        order.append(end)
    if len(order) != len(units):
        sys.exit(f"a chain walk holds {len(order)} of {len(units)} flops")
    order = numpy.array(order)

    # Both ends stay in place. Each pass tries every first step and takes
    # the best reversal that follows it.
    count = len(order)
    for _ in range(50):
        improved = False
        for first in range(count - 3):
            last = numpy.arange(first + 2, count - 1)
            removed = cost(order[first], order[first + 1]) + cost(order[last], order[last + 1])
            added = cost(order[first], order[last]) + cost(order[first + 1], order[last + 1])
            gain = removed - added
            best = int(numpy.argmax(gain))
            if gain[best] > 1e-6:
                stop = int(last[best]) + 1
                order[first + 1:stop] = order[first + 1:stop][::-1].copy()
                improved = True
        if not improved:
            break
    return [units[index] for index in order]


def order_by_gate(units, penalty):
    """A strip's flops on a short walk from its south-west to its south-east
    corner, so that both ends lie near the scan ports, on which a change of
    clock gate costs as much wire as penalty."""
    start = min(range(len(units)), key=lambda index: units[index]["y"] + units[index]["x"])
    others = [index for index in range(len(units)) if index != start] or [start]
    end = min(others, key=lambda index: units[index]["y"] - units[index]["x"])
    return shorten(units, start, end, penalty)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def-in", required=True)
    parser.add_argument("--def-out", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--max-length", type=int, default=500)
    parser.add_argument("--gate-penalty", type=float, default=20.0,
                        help="wire in um that a change of clock gate along a chain is worth")
    args = parser.parse_args()

    tech = openroad.Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(args.def_in)
    db = tech.getDB()
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # PORTS
    # Chains take the scan ports that the netlist leaves free: an input that
    # drives nothing and an output tied low. The partitions' chains at the
    # top already hold the others.
    ports = {}
    for bterm in block.getBTerms():
        match = PORT_BIT.match(bterm.getName())
        if match and match.group(1) in ("scan_in", "scan_out"):
            ports[(match.group(1), int(match.group(2)))] = bterm
    free = sorted(index for kind, index in ports
                  if kind == "scan_in" and is_free_input(ports[(kind, index)])
                  and ("scan_out", index) in ports and is_free_output(ports[("scan_out", index)]))
    count = len(free)
    if count == 0:
        sys.exit("no free scan_in and scan_out pair")
    enable_port = block.findBTerm("scan_en")
    if enable_port is None:
        sys.exit("no scan_en port")

    # FLOPS AND DOMAINS
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    domain = {flop.getName(): clock_domain(flop) for flop in flops}
    unclocked = [name for name, clock in domain.items() if clock is None]
    if unclocked:
        sys.exit(f"{len(unclocked)} scan flops have no clock, first {unclocked[0]}")

    # A synchronizer's first stage is a flop fed from a flop of another
    # domain, a scan flop or not (the reset synchronizers have no scan twin).
    # It goes into the chain right ahead of its second stage, so that it only
    # ever drives that stage and never ends a chain.
    by_name = {flop.getName(): flop for flop in flops}
    first_stage = {}
    for flop in flops:
        source = source_through_repeaters(input_of(flop, "D").getNet())
        if source is None or isinstance(source, odb.dbBTerm):
            continue
        upstream = source.getInst()
        clocked = input_of(upstream, "CLK") is not None
        if clocked and clock_domain(upstream) != domain[flop.getName()]:
            second = [inst for inst in loads_through_repeaters(output_of(flop).getNet())
                      if inst.getName() in by_name]
            if len(second) != 1 or domain[second[0].getName()] != domain[flop.getName()]:
                sys.exit(f"synchronizer stage {flop.getName()} has no single second stage")
            first_stage[flop.getName()] = second[0].getName()

    # CLOCK GATES
    # Flops behind different gates see the skew between the gated branches,
    # which a shift path with no logic cannot absorb, so a chain takes the
    # flops of one gate in a row and changes gate as seldom as its strip
    # allows.
    gate = {flop.getName(): clock_gate(flop) for flop in flops}

    paired = set(first_stage.values())
    units = {}
    for flop in flops:
        name = flop.getName()
        if name in paired:
            continue
        members = [name, first_stage[name]] if name in first_stage else [name]
        x, y = centre(flop)
        units.setdefault(domain[name], []).append({"flops": members, "gate": gate[name], "x": x, "y": y})

    # CHAINS PER DOMAIN
    # Each domain gets chains in proportion to its flops, at least enough to
    # keep every chain within the limit.
    totals = {clock: sum(len(unit["flops"]) for unit in group) for clock, group in units.items()}
    needed = {clock: math.ceil(total / args.max_length) for clock, total in totals.items()}
    if len(needed) > count:
        sys.exit(f"{len(needed)} clock domains need their own chains, the block has {count}")
    chains_of = dict(needed)
    if sum(needed.values()) > count:
        # Too few ports: the chains grow past the limit, which the layout
        # check then reports, rather than the placement stopping here.
        print(f"Warning: {len(flops)} flops need {sum(needed.values())} chains of at most "
              f"{args.max_length}, the block has {count}")
        chains_of = {clock: 1 for clock in totals}
    while sum(chains_of.values()) < count:
        clock = max(totals, key=lambda name: totals[name] / chains_of[name])
        chains_of[clock] += 1

    # The clock with the most flops takes the lowest free ports, the next one
    # the following ports, and so on. Within a clock, the strips go west to
    # east in the order of their ports along the edge.
    strips = []
    start = 0
    for clock in sorted(units, key=lambda name: (-totals[name], name)):
        indices = free[start:start + chains_of[clock]]
        start += chains_of[clock]
        indices.sort(key=lambda index: ports[("scan_in", index)].getBBox().xMin())
        groups = [strip for strip in split_by_x(units[clock], chains_of[clock]) if strip]
        for strip, index in zip(groups, indices):
            strips.append((clock, strip, index))

    # STITCH
    report = []
    changes = 0
    length = 0.0
    for clock, strip, index in strips:
        order = [name for unit in order_by_gate(strip, args.gate_penalty * dbu) for name in unit["flops"]]
        gate_changes = sum(1 for first, second in zip(order, order[1:]) if gate[first] != gate[second])
        changes += gate_changes
        places = [centre(by_name[name]) for name in order]
        length += sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(places, places[1:])) / dbu
        scan_in = ports[("scan_in", index)]
        scan_out = ports[("scan_out", index)]
        previous = scan_in.getNet()
        if previous is None:
            previous = odb.dbNet_create(block, scan_in.getName())
            scan_in.connect(previous)
        for name in order:
            flop = by_name[name]
            flop.findITerm("SI").connect(previous)
            output = flop.findITerm("QN")
            if output.getNet() is None:
                net = odb.dbNet_create(block, f"{name}_scan_out")
                output.connect(net)
            previous = output.getNet()
        old = scan_out.getNet()
        scan_out.disconnect()
        if old is not None:
            remove_dangling(block, old)
        scan_out.connect(previous)
        report.append({"index": index, "clock": clock, "scan_in": scan_in.getName(),
                       "scan_out": scan_out.getName(), "length": len(order), "gate_changes": gate_changes,
                       "flops": order})

    # TEST ENABLE TREE
    # Every scan flop and clock gate takes its test enable from scan_en
    # through a buffer tree built by location. Any earlier buffering of the
    # port goes first.
    sinks = [flop.findITerm("SE") for flop in flops]
    sinks += [input_of(inst, "SE") for inst in block.getInsts() if CLOCK_GATE.match(inst.getMaster().getName())]
    port_net = enable_port.getNet()
    if port_net is None:
        port_net = odb.dbNet_create(block, "scan_en")
        enable_port.connect(port_net)
    for sink in sinks:
        old = sink.getNet()
        if old is not None:
            sink.disconnect()
            if old.getName() != port_net.getName():
                remove_dangling(block, old)
    levels = build_enable_tree(block, db, port_net, sinks, [24, 8],
                               ["BUFx4f_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L"],
                               40 * dbu)

    design.writeDef(args.def_out)
    with open(args.chains_out, "w") as file:
        json.dump({"chains": sorted(report, key=lambda chain: chain["index"]),
                   "synchronizers": first_stage}, file, indent=1)

    for chain in sorted(report, key=lambda chain: chain["index"]):
        print(f"chain {chain['index']:3d} {chain['clock']:8s} {chain['length']:4d} flops, "
              f"{chain['gate_changes']} gate changes")
    print(f"{len(flops)} scan flops in {len(report)} chains, {len(first_stage)} synchronizers, "
          f"{len(sinks)} test enables under {levels} buffer levels, {changes} gate changes along the chains, "
          f"{length:.0f} um between neighbours")


if __name__ == "__main__":
    main()
