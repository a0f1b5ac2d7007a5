#!/usr/bin/env python3
# Classes of the router's bare check markers

import argparse
import collections
import json
import math
import re
import sys

# The bare check (drt::check_drc) runs one worker per tile of 7 x 7 GCells,
# counted from the grid's first GCell. The size is fixed in the router's
# source (TritonRoute::getDRCMarkers), not read from the database.
TILE_GCELLS = 7

TYPE_LINE = re.compile(r"^violation type: (.+)$")
SOURCES_LINE = re.compile(r"^\tsrcs:(.*)$")
BOX_LINE = re.compile(
    r"^\tbbox = \((-?\d+\.\d+), (-?\d+\.\d+)\) - "
    r"\((-?\d+\.\d+), (-?\d+\.\d+)\) on Layer (\S+)$")
SOURCE_KINDS = ("net", "inst", "iterm", "bterm", "obstruction")

Marker = collections.namedtuple("Marker", "line kind layer box sources")


def fail(message):
    print(f"route-markers: {message}")
    print("check-route-markers: FAIL")
    sys.exit(1)


def read_report(path, dbu):
    try:
        with open(path) as report:
            lines = report.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()

    markers = []
    index = 0
    while index < len(lines):
        number = index + 1
        kind = TYPE_LINE.match(lines[index])
        if not kind:
            fail(f"{path}:{number}: unparsed line: {lines[index]!r}")
        if index + 2 >= len(lines):
            fail(f"{path}:{number}: marker cut short at the end of the file")
        sources = SOURCES_LINE.match(lines[index + 1])
        if not sources:
            fail(f"{path}:{number + 1}: unparsed line: {lines[index + 1]!r}")
        box = BOX_LINE.match(lines[index + 2])
        if not box:
            fail(f"{path}:{number + 2}: unparsed line: {lines[index + 2]!r}")

        # Split sources into (kind, name) pairs
        pairs = []
        for token in sources.group(1).split():
            source_kind, _, name = token.partition(":")
            if source_kind not in SOURCE_KINDS or (not name and source_kind != "obstruction"):
                fail(f"{path}:{number + 1}: unknown source {token!r}")
            pairs.append((source_kind, name))

        x1, y1, x2, y2 = (round(float(value) * dbu) for value in box.group(1, 2, 3, 4))
        markers.append(Marker(number, kind.group(1), box.group(5),
                              (x1, y1, x2, y2), tuple(sorted(pairs))))
        index += 3
    return markers


def read_grid(path):
    try:
        with open(path) as grid_file:
            grid = json.load(grid_file)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    for key in ("dbu_per_micron", "die", "gcell_x", "gcell_y", "layers",
                "clock_nets", "rule_nets", "power_nets"):
        if key not in grid:
            fail(f"{path} has no {key}")
    return grid


def tile_edges(pattern, low, high):
    # Keep the grid's first line as an edge when it lies inside the die.
    # With the grid shifted by half a tile, the check put 5 markers beside
    # that line, as beside any tile edge.
    tile = TILE_GCELLS * pattern["step"]
    tiles = math.ceil(pattern["count"] / TILE_GCELLS)
    edges = [pattern["origin"] + k * tile for k in range(0, tiles)]
    return [edge for edge in edges if low < edge < high]


def axis_distance(low, high, edges):
    best = None
    for edge in edges:
        if low <= edge <= high:
            return 0
        distance = min(abs(low - edge), abs(high - edge))
        if best is None or distance < best:
            best = distance
    return best


def edge_distance(box, edges_x, edges_y):
    distances = [distance for distance in (axis_distance(box[0], box[2], edges_x),
                                           axis_distance(box[1], box[3], edges_y))
                 if distance is not None]
    return min(distances) if distances else None


def covered_fraction(edges, low, high, reach):
    covered = 0
    for edge in edges:
        covered += min(high, edge + reach) - max(low, edge - reach)
    return covered / (high - low)


def rule_spacing_marker(marker, grid):
    # A gap at or above the LEF spacing breaks only the non-default rule
    if marker.kind != "Metal Spacing":
        return False
    nets = [name for kind, name in marker.sources if kind == "net"]
    if not any(name in grid["rule_nets"] for name in nets):
        return False
    layer = grid["layers"].get(marker.layer)
    if layer is None:
        return False
    x1, y1, x2, y2 = marker.box
    return min(x2 - x1, y2 - y1) >= layer["spacing"]


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def print_table(title, rows):
    width = max([len(title)] + [len(str(row[0])) for row in rows])
    print(f"  {title:<{width}}  Markers")
    for name, count in rows:
        print(f"  {name:<{width}}  {count:>7}")


def main():
    parser = argparse.ArgumentParser(description="Classes of the router's bare check markers")
    parser.add_argument("--report", required=True, help="drt::check_drc report")
    parser.add_argument("--grid", required=True, help="grid file from scripts/route_markers.tcl")
    parser.add_argument("--edge-distance", type=float, default=0.05,
                        help="largest distance from a tile edge in um (default 0.05)")
    parser.add_argument("--list", action="store_true", help="print every marker with its class")
    arguments = parser.parse_args()

    grid = read_grid(arguments.grid)
    dbu = grid["dbu_per_micron"]
    print(f"route-markers: reading {arguments.report}")
    markers = read_report(arguments.report, dbu)

    # Count duplicates
    keys = collections.Counter((m.kind, m.layer, m.box, m.sources) for m in markers)
    duplicates = sum(count - 1 for count in keys.values())
    print(f"route-markers: {len(markers)} markers, {len(keys)} distinct, {duplicates} repeated")

    # Lay out the check's tiles
    die_x1, die_y1, die_x2, die_y2 = grid["die"]
    edges_x = tile_edges(grid["gcell_x"], die_x1, die_x2)
    edges_y = tile_edges(grid["gcell_y"], die_y1, die_y2)
    tile_x = TILE_GCELLS * grid["gcell_x"]["step"]
    tile_y = TILE_GCELLS * grid["gcell_y"]["step"]
    print(f"route-markers: tiles of {TILE_GCELLS} x {TILE_GCELLS} GCells "
          f"({microns(tile_x, dbu)} x {microns(tile_y, dbu)} um) from GCell origin "
          f"({microns(grid['gcell_x']['origin'], dbu)}, {microns(grid['gcell_y']['origin'], dbu)}), "
          f"{len(edges_x)} inner edges in x and {len(edges_y)} in y")
    reach = round(arguments.edge_distance * dbu)
    fraction_x = covered_fraction(edges_x, die_x1, die_x2, reach)
    fraction_y = covered_fraction(edges_y, die_y1, die_y2, reach)
    fraction = fraction_x + fraction_y - fraction_x * fraction_y
    print(f"route-markers: {100 * fraction:.1f}% of the die lies within "
          f"{arguments.edge_distance:.3f} um of a tile edge")

    # Classify every marker
    clock_nets = set(grid["clock_nets"])
    power_nets = set(grid["power_nets"])
    classes = collections.OrderedDict(
        (name, []) for name in ("clock NDR spacing", "tile edge", "other"))
    distances = {}
    for marker in markers:
        distance = edge_distance(marker.box, edges_x, edges_y)
        distances[marker] = distance
        if rule_spacing_marker(marker, grid):
            classes["clock NDR spacing"].append(marker)
        elif distance is not None and distance <= reach:
            classes["tile edge"].append(marker)
        else:
            classes["other"].append(marker)

    print("route-markers: markers by type and layer")
    layers = sorted({m.layer for m in markers})
    by_type = collections.Counter((m.kind, m.layer) for m in markers)
    width = max([len("Type")] + [len(m.kind) for m in markers])
    print(f"  {'Type':<{width}}" + "".join(f"  {layer:>5}" for layer in layers) + "  Total")
    for kind in sorted({m.kind for m in markers}):
        counts = [by_type[(kind, layer)] for layer in layers]
        print(f"  {kind:<{width}}" + "".join(f"  {count:>5}" for count in counts)
              + f"  {sum(counts):>5}")

    print("route-markers: markers by source")
    naming = collections.Counter()
    for marker in markers:
        kinds = collections.Counter(kind for kind, _ in marker.sources)
        nets = {name for kind, name in marker.sources if kind == "net"}
        if set(kinds) <= {"net"}:
            naming[{0: "no source", 1: "one net", 2: "two nets"}.get(kinds["net"], "more nets")] += 1
        else:
            naming["instance, pin or obstruction"] += 1
        naming["naming a clock net"] += bool(nets & clock_nets)
        naming["naming a net with a non-default rule"] += bool(nets & set(grid["rule_nets"]))
        naming["naming a power net"] += bool(nets & power_nets)
    order = ("one net", "two nets", "more nets", "no source", "instance, pin or obstruction",
             "naming a clock net", "naming a net with a non-default rule", "naming a power net")
    print_table("Source", [(name, naming[name]) for name in order
                           if name in naming or name.startswith("naming")])

    print("route-markers: distance from the nearest tile edge")
    histogram = collections.Counter()
    for distance in distances.values():
        histogram["none" if distance is None else microns(distance, dbu) + " um"] += 1
    print_table("Distance", sorted(histogram.items()))

    print("route-markers: classes")
    rows = [(name if name != "tile edge" else f"tile edge (within {arguments.edge_distance:.3f} um)",
             len(members)) for name, members in classes.items()]
    rows.append(("total", len(markers)))
    print_table("Class", rows)
    print(f"route-markers: at random places, about {fraction * len(markers):.0f} of "
          f"{len(markers)} would lie within {arguments.edge_distance:.3f} um of a tile edge")

    if arguments.list:
        for name, members in classes.items():
            for marker in members:
                print(f"  {name}: line {marker.line} {marker.kind} {marker.layer} "
                      f"({', '.join(microns(v, dbu) for v in marker.box)}) "
                      f"{' '.join(k + ':' + n for k, n in marker.sources)}")

    # Every marker must fall in a known class
    for marker in classes["other"]:
        distance = distances[marker]
        place = "no tile edge" if distance is None else f"{microns(distance, dbu)} um from a tile edge"
        print(f"route-markers: unexplained marker at line {marker.line}: {marker.kind} on "
              f"{marker.layer} at ({', '.join(microns(v, dbu) for v in marker.box)}), {place}, "
              f"sources {' '.join(k + ':' + n for k, n in marker.sources) or 'none'}")
    if classes["other"]:
        fail(f"{len(classes['other'])} markers fall in no class")
    print("check-route-markers: PASS")


if __name__ == "__main__":
    main()
