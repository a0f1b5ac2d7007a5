"""Row GDS from the placed top"""

import argparse
import re
import sys

import klayout.db as db

CHECK = "check-integration-gds"
BLOCK = "yumberry_ks"
TOP = "yumberry_ks_row"
BOUNDARY = (235, 0)
M9_PIN = (90, 251)

# DEF orientation as a KLayout rotation and mirror about x
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FN": (2, True), "FW": (1, True), "FS": (0, True), "FE": (3, True)}


def fail(message):
    print(f"{CHECK}: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    """Die area and block placements of the top DEF, in um."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not units or not die or not section:
        fail(f"{path} has no units, die area or components")
    scale = int(units.group(1))
    placements = []
    for line in section.group(2).splitlines():
        match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;$", line)
        if not match:
            fail(f"{path}: component line not understood: {line.strip()}")
        name, master, x, y, orient = match.groups()
        if master != BLOCK:
            fail(f"{path}: component {name} is a {master}, not a {BLOCK}")
        placements.append((name, int(x) / scale, int(y) / scale, orient))
    if len(placements) != int(section.group(1)):
        fail(f"{path}: {len(placements)} components read, {section.group(1)} declared")
    return tuple(int(value) / scale for value in die.groups()), placements


def apply_case(placements, path):
    """Edits of a bad case: move INSTANCE DX DY."""
    moved = list(placements)
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "move":
            fail(f"{path}: edit not understood: {line.strip()}")
        moved = [(name, x + float(words[2]), y + float(words[3]), orient) if name == words[1]
                 else (name, x, y, orient) for name, x, y, orient in moved]
        print(f"{CHECK}: case edit: {line.strip()}")
    return moved


def main():
    parser = argparse.ArgumentParser(description="Stream the row's GDS and check it")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--m9-offset", type=float, required=True, help="centre of a top VSS strap, um")
    parser.add_argument("--m9-pitch", type=float, default=21.6)
    parser.add_argument("--m9-vdd-shift", type=float, default=3.2)
    parser.add_argument("--case", help="bad case: edits applied to the placements before streaming")
    args = parser.parse_args()

    die, placements = read_def(args.def_file)
    written = apply_case(placements, args.case) if args.case else placements

    # Block layout, then the top cell with one instance a unit
    layout = db.Layout()
    try:
        layout.read(args.block_gds)
    except RuntimeError as error:
        fail(f"cannot read {args.block_gds}: {error}")
    block = layout.cell(BLOCK)
    if block is None:
        fail(f"no cell {BLOCK} in {args.block_gds}")
    if layout.cell(TOP) is not None:
        fail(f"{args.block_gds} already holds a cell {TOP}")
    top = layout.create_cell(TOP)
    for name, x, y, orient in written:
        rotation, mirror = ORIENTATIONS[orient]
        top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(rotation, mirror, x, y)))
    top.shapes(layout.layer(*BOUNDARY)).insert(db.DBox(*die))
    layout.write(args.out)
    print(f"{CHECK}: wrote {args.out}")

    # Read it back
    check = db.Layout()
    check.read(args.out)
    tops = check.top_cells()
    errors = []
    if [cell.name for cell in tops] != [TOP]:
        fail(f"top cells {[cell.name for cell in tops]}, expected {TOP}")
    row = tops[0]
    units = [instance for instance in row.each_inst() if instance.cell.name == BLOCK]
    print(f"{CHECK}: {check.cells()} cells, {len(units)} instances of {BLOCK} in {TOP}")
    if len(units) != args.copies:
        errors.append(f"{len(units)} instances of {BLOCK}, expected {args.copies}")

    # Each unit where the placement put it, unmirrored
    expected = sorted((round(x, 3), round(y, 3)) for _, x, y, orient in placements)
    found = sorted((round(unit.dcplx_trans.disp.x, 3), round(unit.dcplx_trans.disp.y, 3)) for unit in units)
    for position in sorted(set(expected) ^ set(found)):
        side = "placed but not in the GDS" if position in expected else "in the GDS but not placed"
        errors.append(f"unit at {position} is {side}")
    if any(unit.dcplx_trans.angle != 0 or unit.dcplx_trans.is_mirror() for unit in units):
        errors.append("a unit is rotated or mirrored")

    # No two units overlap
    boxes = sorted(unit.dbbox() for unit in units)
    for left, right in zip(boxes, boxes[1:]):
        if left.overlaps(right):
            errors.append(f"units at {left.p1} and {right.p1} overlap")

    # Every unit's M9 supply pins on the top grid
    layer = check.find_layer(*M9_PIN)
    straps = 0
    off_grid = 0
    if layer is None:
        errors.append("no M9 pin shapes in the row")
    else:
        for shape in row.begin_shapes_rec(layer).each():
            box = shape.shape().dbbox().transformed(shape.dtrans())
            offset = (box.center().x - args.m9_offset) % args.m9_pitch
            straps += 1
            if min(offset, args.m9_pitch - offset, abs(offset - args.m9_vdd_shift)) > 0.0005:
                off_grid += 1
                if off_grid <= 5:
                    errors.append(f"M9 strap at x {box.left:.3f} to {box.right:.3f} is off the top grid")
    print(f"{CHECK}: {straps} M9 supply pin shapes, {straps - off_grid} on the top grid")
    if straps == 0:
        errors.append("no M9 supply pin shape found")

    # Instances of the whole hierarchy
    total = sum(1 for _ in db.RecursiveInstanceIterator(check, row).each())
    print(f"{CHECK}: {total} cell instances in the row's hierarchy")

    for error in errors:
        print(f"{CHECK}: {error}")
    if errors:
        fail(f"{len(errors)} problems in {args.out}")
    print(f"{CHECK}: PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped on {error!r}")
