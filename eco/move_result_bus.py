"""Move the result pins of the routed top and the buffer of each one south along the east edge."""

import argparse
import re
import sys

import odb
import openroad

ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}


def single_load(net, bterm):
    """The one instance pin on a port net, or None when there are more or none."""
    iterms = list(net.getITerms())
    if len(iterms) != 1 or len(list(net.getBTerms())) != 1:
        return None
    return iterms[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def-in", required=True)
    parser.add_argument("--def-out", required=True)
    parser.add_argument("--ports", default=r"res_(valid|data\[\d+\])", help="regular expression of the moved ports")
    parser.add_argument("--tracks", type=int, required=True, help="distance south in tracks of the pins' layer")
    parser.add_argument("--expect", type=int, default=257, help="number of ports that must match")
    parser.add_argument("--next-to", default="u_checker", help="block whose east side the buffers stand beyond")
    args = parser.parse_args()

    tech = openroad.Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(args.def_in)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pattern = re.compile(args.ports)
    errors = []

    # PORTS AND THEIR BUFFERS
    ports = sorted((bterm for bterm in block.getBTerms() if pattern.fullmatch(bterm.getName())),
                   key=lambda bterm: bterm.getName())
    if len(ports) != args.expect:
        sys.exit(f"{len(ports)} ports match {args.ports}, expected {args.expect}")
    neighbour = block.findInst(args.next_to)
    if neighbour is None:
        sys.exit(f"no instance {args.next_to}")
    column_west = neighbour.getBBox().xMax()

    moves = []
    for bterm in ports:
        name = bterm.getName()
        bpins = list(bterm.getBPins())
        boxes = [box for bpin in bpins for box in bpin.getBoxes()]
        if len(bpins) != 1 or len(boxes) != 1:
            errors.append(f"{name} has {len(bpins)} pins and {len(boxes)} shapes, expected one of each")
            continue
        box = boxes[0]
        if box.xMax() != die.xMax():
            errors.append(f"{name} is not on the east edge")
        load = single_load(bterm.getNet(), bterm)
        if load is None or not load.isOutputSignal():
            errors.append(f"{name} is not driven by exactly one cell and nothing else")
            continue
        buffer = load.getInst()
        if not buffer.getMaster().getName().startswith("BUF"):
            errors.append(f"{name} is driven by {buffer.getName()} ({buffer.getMaster().getName()}), not a buffer")
        if buffer.getBBox().xMin() < column_west:
            errors.append(f"the buffer of {name} ({buffer.getName()}) stands west of the east side of {args.next_to}")
        moves.append((bterm, box, buffer))

    # PIN TRACKS
    # The pins keep to the M4 track grid of the base, which the chip's grid
    # continues, so the distance is a whole number of tracks.
    if not moves:
        sys.exit(f"{len(errors)} errors, nothing written: " + "; ".join(errors))
    layer = moves[0][1].getTechLayer()
    grid = block.findTrackGrid(layer)
    if grid is None or grid.getNumGridPatternsY() != 1:
        sys.exit(f"no single track pattern across {layer.getName()}")
    origin, _, pitch = grid.getGridPatternY(0)
    shift = args.tracks * pitch
    for bterm, box, _ in moves:
        if box.getTechLayer().getName() != layer.getName():
            errors.append(f"{bterm.getName()} is on {box.getTechLayer().getName()}, not {layer.getName()}")
        elif ((box.yMin() + box.yMax()) // 2 - origin) % pitch:
            errors.append(f"{bterm.getName()} is off the {layer.getName()} track grid in the base")
    print(f"{args.tracks} tracks of {layer.getName()} ({pitch / dbu:.3f} um) south: {shift / dbu:.3f} um")

    # BUFFER ROWS
    # The rows alternate in orientation, so a buffer moves by an even number of
    # rows, the nearest to the pin's distance, and keeps its own orientation.
    rows = list(block.getRows())
    row_height = rows[0].getSite().getHeight()
    steps = round(shift / row_height / 2) * 2
    buffer_shift = steps * row_height
    row_at = {row.getOrigin()[1]: row for row in rows}

    # NEW PLACES
    placed_pins = []
    for bterm in block.getBTerms():
        if pattern.fullmatch(bterm.getName()):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                placed_pins.append((bterm.getName(), box.getTechLayer().getName(),
                                    box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    components = []
    pins = []
    for bterm, box, buffer in moves:
        name = bterm.getName()
        layer = box.getTechLayer().getName()
        x0, y0, x1, y1 = box.xMin(), box.yMin() - shift, box.xMax(), box.yMax() - shift
        if y0 < die.yMin():
            errors.append(f"{name} would leave the die")
        for other, other_layer, ox0, oy0, ox1, oy1 in placed_pins:
            if other_layer == layer and x0 < ox1 and ox0 < x1 and y0 < oy1 and oy0 < y1:
                errors.append(f"{name} would overlap {other}")
        centre_x, centre_y = (x0 + x1) // 2, (y0 + y1) // 2
        pins.append(f"    - {name} + NET {bterm.getNet().getName()} + DIRECTION OUTPUT + USE SIGNAL\n"
                    f"      + PORT\n"
                    f"        + LAYER {layer} ( {x0 - centre_x} {y0 - centre_y} ) ( {x1 - centre_x} {y1 - centre_y} )\n"
                    f"        + PLACED ( {centre_x} {centre_y} ) N ;")

        x, y = buffer.getLocation()
        row = row_at.get(y - buffer_shift)
        if row is None or row.getOrient() != row_at[y].getOrient():
            errors.append(f"no row of the same orientation {buffer_shift} below {buffer.getName()}")
        components.append(f"    - {buffer.getName()} {buffer.getMaster().getName()} + PLACED"
                          f" ( {x} {y - buffer_shift} ) {ORIENTATIONS[buffer.getOrient()]} ;")

    for error in errors:
        print(f"Error: {error}")
    if errors:
        sys.exit(f"{len(errors)} errors, nothing written")

    # UPDATE
    # Only the moved pins and buffers, for the router to read into the loaded
    # database. Wires stay with the database.
    with open(args.def_out, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
        out.write(f"DESIGN {block.getName()} ;\nUNITS DISTANCE MICRONS {dbu} ;\n")
        out.write(f"DIEAREA ( {die.xMin()} {die.yMin()} ) ( {die.xMax()} {die.yMax()} ) ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n")
        out.write("END DESIGN\n")
    print(f"{len(pins)} pins moved {shift / dbu:.3f} um south, their buffers {buffer_shift / dbu:.3f} um"
          f" ({steps} rows), into {args.def_out}")


if __name__ == "__main__":
    main()
