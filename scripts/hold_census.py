"""Count the hold buffers of a layout by the kind of path they pad."""

import argparse
import collections
import re
import sys

import odb
import openroad

# The repair names the buffers that it adds for hold hold<N>.
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_")
CLOCK_GATE = re.compile(r"^ICGx")
SCAN_FLOP = re.compile(r"^SDFHx\d_")


def driver_of(net):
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


def source(net):
    """First driver behind repeaters: an output pin or an input port."""
    for _ in range(256):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return driver
        inst = driver.getInst()
        if not REPEATER.match(inst.getMaster().getName()):
            return driver
        net = input_of(inst).getNet()
    return None


def sinks(net):
    """Loads behind repeaters: input pins and output ports."""
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if REPEATER.match(inst.getMaster().getName()):
                out = output_of(inst)
                if out is not None and out.getNet() is not None:
                    pending.append(out.getNet())
            else:
                found.append(iterm)
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(bterm)
    return found


def clock_gate(flop):
    """The clock gate nearest a register's clock pin, or the clock root."""
    pin = input_of(flop, "CLK")
    if pin is None or pin.getNet() is None:
        return "-"
    driver = source(pin.getNet())
    if driver is None:
        return "-"
    if isinstance(driver, odb.dbBTerm):
        return "root"
    inst = driver.getInst()
    if CLOCK_GATE.match(inst.getMaster().getName()):
        return inst.getName()
    return "root"


def classify(start, end):
    """Path class of a hold buffer, from the first source and one load."""
    if isinstance(start, odb.dbBTerm) or isinstance(end, odb.dbBTerm):
        return "port"
    end_master = end.getInst().getMaster()
    if end_master.isBlock():
        return "macro input"
    if start.getInst().getMaster().isBlock():
        return "macro output"
    if SCAN_FLOP.match(end_master.getName()) and end.getMTerm().getName() == "SI":
        return "scan shift"
    return "functional"


def group_of(gate):
    """A clock gate's module path, without the trailing cell name."""
    return re.sub(r"[./](u_)?(icg|gate)\w*$", "", gate)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--top-pairs", type=int, default=12)
    args = parser.parse_args()

    tech = openroad.Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(args.def_in)
    block = design.getBlock()

    # HOLD BUFFERS
    # A hold buffer is counted once, under the path it was put on. Chains of
    # them are followed to the first cell that is no repeater on either side.
    buffers = [inst for inst in block.getInsts() if HOLD_BUFFER.match(inst.getName())]
    classes = collections.Counter()
    gates = collections.Counter()
    crossing = collections.Counter()
    pairs = collections.Counter()
    ports = collections.Counter()
    unread = 0
    for inst in buffers:
        pin = input_of(inst)
        out = output_of(inst)
        if pin is None or out is None or pin.getNet() is None or out.getNet() is None:
            unread += 1
            continue
        start = source(pin.getNet())
        ends = sinks(out.getNet())
        if start is None or not ends:
            unread += 1
            continue
        kind = classify(start, ends[0])
        classes[kind] += 1
        if kind == "port":
            port = start if isinstance(start, odb.dbBTerm) else ends[0]
            if isinstance(port, odb.dbBTerm):
                ports[re.sub(r"\[\d+\]$", "", port.getName())] += 1
        if kind in ("scan shift", "functional"):
            capture = clock_gate(ends[0].getInst())
            if input_of(start.getInst(), "CLK") is None:
                crossing[(kind, "through logic")] += 1
            else:
                launch = clock_gate(start.getInst())
                same = "same gate" if launch == capture else "across gates"
                crossing[(kind, same)] += 1
                if launch != capture:
                    pairs[(kind, group_of(launch), group_of(capture))] += 1
            gates[(kind, group_of(capture))] += 1

    print(f"hold_buffers {len(buffers)}")
    for kind in ("scan shift", "functional", "macro input", "macro output", "port"):
        print(f"class {kind:14s} {classes[kind]}")
    for (kind, same), count in sorted(crossing.items()):
        print(f"gates {kind:14s} {same:14s} {count}")
    print("ports with the most hold buffers")
    for name, count in ports.most_common(args.top_pairs):
        print(f"  {count:6d} {name}")
    print("largest capture groups")
    for (kind, group), count in gates.most_common(args.top_pairs):
        print(f"  {count:6d} {kind:12s} {group}")
    print("largest launch and capture pairs across gates")
    for (kind, launch, capture), count in pairs.most_common(args.top_pairs):
        print(f"  {count:6d} {kind:12s} {launch} -> {capture}")
    if unread:
        sys.exit(f"{unread} hold buffers could not be traced")


if __name__ == "__main__":
    main()
