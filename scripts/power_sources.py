# IR feed points of both levels

import argparse
import sys
import tomllib

import odb

NETS = ("VDD", "VSS")
LANE_MASTER = "filter_lane"
TAP_LAYER = "TopMetal2"
LANE_PIN_LAYER = "TopMetal1"
POINTS_PER_LINE = 4


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def net_vias(block, net_name, bottom_name, top_name):
    """Boxes of a supply net's special vias between two layers, in database units."""
    boxes = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            via = box.getTechVia() or box.getBlockVia()
            if via.getBottomLayer().getName() == bottom_name and via.getTopLayer().getName() == top_name:
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def net_wires(block, net_name, layer_name):
    """Boxes of a supply net's special wiring on one layer, in database units."""
    boxes = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer_name:
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def pin_boxes(block, net_name, layer_name):
    """Boxes of a supply net's block pins on one layer, in database units."""
    bterm = block.findBTerm(net_name)
    if bterm is None:
        sys.exit(f"power_sources: FAIL, {block.getName()} has no {net_name} pin")
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for pin in bterm.getBPins() for box in pin.getBoxes()
            if box.getTechLayer().getName() == layer_name]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def centre(box):
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


def overlap(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]),
           min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def merge_stripes(boxes):
    """Join a pin's collinear boxes (the stripe and its end pieces) into one box for each stripe."""
    stripes = {}
    for box in boxes:
        key = (box[0], box[2])
        low, high = stripes.get(key, (box[1], box[3]))
        stripes[key] = (min(low, box[1]), max(high, box[3]))
    return [(x0, low, x1, high) for (x0, x1), (low, high) in sorted(stripes.items())]


def top_taps(block):
    """Centre of each tap pin at the die's edge, checked to lie on the net's TopMetal2 wires."""
    taps = {}
    for net_name in NETS:
        wires = net_wires(block, net_name, TAP_LAYER)
        points = sorted(centre(box) for box in pin_boxes(block, net_name, TAP_LAYER))
        for point in points:
            if not any(inside(point, wire) for wire in wires):
                sys.exit(f"power_sources: FAIL, the {net_name} tap at {point} lies on none of its {TAP_LAYER} wires")
        taps[net_name] = points
        print(f"power_sources: top {net_name}: {len(points)} taps on {TAP_LAYER}", file=sys.stderr)
    return taps


def to_lane(instance, master_box, box):
    """A top-level box in the lane's own coordinates."""
    placed = instance.getBBox()
    orient = instance.getOrient()
    width, height = master_box[2] - master_box[0], master_box[3] - master_box[1]
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"power_sources: FAIL, {instance.getName()} is placed {orient}")
    x0, y0, x1, y1 = box[0] - placed.xMin(), box[1] - placed.yMin(), box[2] - placed.xMin(), box[3] - placed.yMin()
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    return (x0 + master_box[0], y0 + master_box[1], x1 + master_box[0], y1 + master_box[1])


def lane_feeds(top, lane):
    """Centres of the top's TopMetal1 to TopMetal2 vias that land on each lane's TopMetal1 pins, in lane coordinates.

    Only these vias carry the top's current into a lane, so a lane strap that the top's metal
    merely passes over is no feed point.
    """
    die = lane.getDieArea()
    master_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    instances = [inst for inst in top.getInsts() if inst.getMaster().getName() == LANE_MASTER]
    if not instances:
        sys.exit(f"power_sources: FAIL, the top holds no {LANE_MASTER}")
    by_lane = {}
    for instance in sorted(instances, key=lambda inst: inst.getName()):
        points = {}
        for net_name in NETS:
            vias = [to_lane(instance, master_box, box) for box in net_vias(top, net_name, LANE_PIN_LAYER, TAP_LAYER)]
            pins = merge_stripes(pin_boxes(lane, net_name, LANE_PIN_LAYER))
            points[net_name] = sorted({centre(via) for via in vias if any(overlap(via, pin) for pin in pins)})
            if not points[net_name]:
                sys.exit(f"power_sources: FAIL, no {net_name} via of the top lands on {instance.getName()}")
        by_lane[instance.getName()] = points
        counts = ", ".join(f"{len(points[net])} {net}" for net in NETS)
        print(f"power_sources: {instance.getName()}: {counts} feed vias", file=sys.stderr)

    # Keep the points that every lane has: fewer ideal sources only raise the drop, so the
    # one analysis bounds every lane
    common = {}
    for net_name in NETS:
        sets = [set(points[net_name]) for points in by_lane.values()]
        common[net_name] = sorted(set.intersection(*sets))
        if not common[net_name]:
            sys.exit(f"power_sources: FAIL, the lanes share no {net_name} feed point")
        dropped = max(len(points) for points in sets) - len(common[net_name])
        print(f"power_sources: {len(common[net_name])} {net_name} feed points common to all lanes, {dropped} left out",
              file=sys.stderr)
    return common


def microns(block, points, layer):
    units = block.getDbUnitsPerMicron()
    return [[layer, round(x / units, 3), round(y / units, 3)] for x, y in points]


def toml_lines(sources):
    lines = []
    for net_name, points in sources.items():
        lines.append(f"sources.{net_name} = [")
        for start in range(0, len(points), POINTS_PER_LINE):
            row = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[start:start + POINTS_PER_LINE])
            lines.append(f"  {row},")
        lines.append("]")
    return lines


def compare(path, sources):
    """Whether a configuration's [power] sources equal the computed ones."""
    with open(path, "rb") as handle:
        stated = tomllib.load(handle).get("power", {}).get("sources", {})
    good = True
    for net_name, points in sources.items():
        given = [[layer, round(x, 3), round(y, 3)] for layer, x, y in stated.get(net_name, [])]
        if given != points:
            print(f"power_sources: FAIL, {path} gives {len(given)} {net_name} sources, the databases {len(points)}"
                  f"{'' if len(given) != len(points) else ' at other places'}")
            good = False
    if good:
        print(f"power_sources: PASS, {path} matches the databases")
    return good


def main():
    parser = argparse.ArgumentParser(description="Print or check the [power] sources of both levels.")
    parser.add_argument("--top", required=True, help="the top's placed or final database")
    parser.add_argument("--lane", required=True, help="the lane's placed or final database")
    parser.add_argument("--check", nargs=2, metavar=("TOP_TOML", "LANE_TOML"),
                        help="compare these configurations instead of printing")
    args = parser.parse_args()

    top, lane = read_block(args.top), read_block(args.lane)
    levels = {
        "top": {net: microns(top, points, TAP_LAYER) for net, points in top_taps(top).items()},
        "lane": {net: microns(lane, points, LANE_PIN_LAYER) for net, points in lane_feeds(top, lane).items()},
    }

    if args.check:
        results = [compare(path, levels[level]) for path, level in zip(args.check, ("top", "lane"))]
        sys.exit(0 if all(results) else 1)
    for level, sources in levels.items():
        print(f"# {level}")
        print("\n".join(toml_lines(sources)))


main()
