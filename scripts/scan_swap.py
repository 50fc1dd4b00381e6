"""Swap every plain flop of a floorplanned block for its scan twin."""

import argparse
import collections
import re
import sys

import odb
import openroad

PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def-in", required=True)
    parser.add_argument("--def-out", required=True)
    args = parser.parse_args()

    tech = openroad.Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(args.def_in)
    db = tech.getDB()
    block = design.getBlock()

    # SWAP
    # The twin has two more pins, which the database cannot swap in place, so
    # each flop is made again under its own name with CLK, D and QN on their
    # nets. SE and SI stay open until the chains are stitched after the first
    # placement.
    swapped = collections.Counter()
    others = collections.Counter()
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        match = PLAIN_FLOP.match(master.getName())
        if not match:
            if master.isSequential() and not master.getName().startswith("ICG"):
                others[master.getName()] += 1
            continue
        drive, flavour = match.groups()
        twin = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{flavour}")
        if twin is None:
            sys.exit(f"no scan twin for {master.getName()}")
        name = inst.getName()
        nets = {}
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                nets[iterm.getMTerm().getName()] = iterm.getNet()
        status = inst.getPlacementStatus()
        location = inst.getLocation()
        orient = inst.getOrient()
        odb.dbInst_destroy(inst)
        scan_flop = odb.dbInst_create(block, twin, name)
        for pin, net in nets.items():
            scan_flop.findITerm(pin).connect(net)
        if status != "NONE":
            scan_flop.setOrient(orient)
            scan_flop.setLocation(*location)
            scan_flop.setPlacementStatus(status)
        swapped[master.getName()] += 1

    for name, count in sorted(swapped.items()):
        print(f"swapped {count:6d} {name}")
    for name, count in sorted(others.items()):
        print(f"kept    {count:6d} {name} (no scan twin)")

    # Flops with Q and no scan twin must not reach the layout.
    barred = [name for name in others if name.startswith("DFFHQx")]
    if barred:
        sys.exit(f"flops without a scan twin: {', '.join(barred)}")

    design.writeDef(args.def_out)


if __name__ == "__main__":
    main()
