# Floorplan and scan target check

import argparse
import fnmatch
import os
import re
import subprocess
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets of each level
LANE_UTILIZATION_PCT = 53.0
FINAL_TOLERANCE_PCT = 1.0
PLACED_TOLERANCE_PCT = 15.0
CHANNEL_MAX_UM = 30.0
CHAIN_MAX_FLOPS = 800
SIGNAL_TOP_LAYER = "TopMetal1"
LANE_CELL = "filter_lane"
DIODE_CELL = "sg13g2_antennanp"
LANE_CHAINS = 4
TOP_CHAINS = 5
SPARE_REASON = "spare flops for changes in metal only, kept off the chains (implementation guide, spare cells)"

LEVELS = {
    "filter_lane": {
        "edges": [("*", "south")],
        "orientations": [
            ("u_bank_i0*", "MX"),
            ("u_bank_i1*", "MX"),
            ("u_bank_q0*", "R0"),
            ("u_bank_q1*", "R0"),
        ],
        "supply_top_layer": "TopMetal1",
        "supply_pin_layer": "TopMetal1",
        "utilization_pct": LANE_UTILIZATION_PCT,
    },
    "delphinus_mod": {
        "edges": [
            ("thru_in_*", "west"),
            ("thru_out_*", "east"),
            ("dac_*", "east"),
            ("clk", "south"),
            ("rst_n", "south"),
            ("reg_*", "south"),
            ("trig_in", "south"),
            ("scan_*", "south"),
            ("test_mode", "south"),
            ("mbist_*", "south"),
        ],
        "orientations": [
            ("u_symbol_path*u_reader*u_sram0*", "MX"),
            ("u_symbol_path*u_reader*u_sram1*", "MX"),
            ("u_symbol_path*u_reader*u_sram2*", "MX"),
            ("u_symbol_path*u_reader*u_sram3*", "MX"),
            ("u_lane0", "R0"),
            ("u_lane1", "R0"),
            ("u_lane2", "R0"),
            ("u_lane3", "R0"),
        ],
        "supply_top_layer": "TopMetal2",
        "supply_pin_layer": None,
        "utilization_pct": None,
    },
}


class Layout:
    """The database and the figures that several checks share."""

    def __init__(self, path, level):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise RuntimeError(f"{path} holds no design")
        self.block = chip.getBlock()
        if self.block.getName() != level:
            raise RuntimeError(f"{path} holds {self.block.getName()}, not {level}")
        self.level = level
        self.target = LEVELS[level]
        self.dbu = self.block.getDbUnitsPerMicron()
        self.levels = {layer.getName(): layer.getRoutingLevel()
                       for layer in self.db.getTech().getLayers() if layer.getType() == "ROUTING"}
        self.instances = list(self.block.getInsts())
        self.macros = [inst for inst in self.instances if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.instances
                      if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]

    def um(self, value):
        return value / self.dbu

    def box_um(self, box):
        return tuple(self.um(value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# Checks

def check_utilization(layout, stage):
    core = layout.block.getCoreArea()
    core_area = layout.um(core.dx()) * layout.um(core.dy())
    cell_area = sum(layout.um(inst.getMaster().getWidth()) * layout.um(inst.getMaster().getHeight())
                    for inst in layout.cells)
    macro_area = sum(layout.um(inst.getMaster().getWidth()) * layout.um(inst.getMaster().getHeight())
                     for inst in layout.macros)
    if core_area <= 0:
        raise RuntimeError("the core has no area")
    percent = 100.0 * (cell_area + macro_area) / core_area
    text = (f"{percent:.1f}% ({cell_area:,.0f} um2 of cells and {macro_area:,.0f} um2 of macros "
            f"over a core of {core_area:,.0f} um2)")
    target = layout.target["utilization_pct"]
    if target is None:
        return [], text + ", no target at this level"
    tolerance = FINAL_TOLERANCE_PCT if stage == "final" else PLACED_TOLERANCE_PCT
    if abs(percent - target) > tolerance:
        return [f"{percent:.1f}% lies more than {tolerance:g} points from the target of {target:g}%"], text
    return [], text + f", target {target:g}% within {tolerance:g} points at this stage"


def blockage_boxes(layout):
    boxes = [(blockage.getBBox(), "placement blockage") for blockage in layout.block.getBlockages()
             if not blockage.isSoft()]
    for inst in layout.macros:
        halo = inst.getHalo()
        if halo is not None:
            box = inst.getBBox()
            boxes.append((odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                                   box.xMax() + halo.xMax(), box.yMax() + halo.yMax()),
                          f"halo of {inst.getName()}"))
    return boxes


def overlaps(one, other):
    return one.xMin() < other.xMax() and other.xMin() < one.xMax() and one.yMin() < other.yMax() and other.yMin() < one.yMax()


def pin_edge(inst):
    """The edge that a macro's signal pins lie on, as placed: south, north, west or east."""
    box = inst.getBBox()
    sides = {"south": 0, "north": 0, "west": 0, "east": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        distances = {"south": y - box.yMin(), "north": box.yMax() - y, "west": x - box.xMin(), "east": box.xMax() - x}
        sides[min(distances, key=distances.get)] += 1
    return max(sides, key=sides.get)


def reaches_lane_inputs(net):
    """Whether a net leads, through buffers and inverters, to lane input pins and antenna diodes alone."""
    lane_pins, waiting, seen = 0, [net], set()
    while waiting:
        net = waiting.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if net.getBTerms():
            return False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName() == LANE_CELL:
                lane_pins += 1
            elif is_pass_through(inst):
                waiting.append(output_net(inst))
            elif inst.getMaster().getName() != DIODE_CELL:
                return False
    return lane_pins > 0


def row_under_pins(layout, lane):
    """The first standard cell row below a lane's south pin edge, up to that edge, across the lane's width."""
    box = lane.getBBox()
    tops = [row.getBBox() for row in layout.block.getRows() if row.getBBox().yMax() <= box.yMin()
            and row.getBBox().xMin() < box.xMax() and box.xMin() < row.getBBox().xMax()]
    if not tops:
        return None
    highest = max(tops, key=lambda row: row.yMax())
    return odb.Rect(box.xMin(), highest.yMin(), box.xMax(), box.yMin())


def check_lane_pin_row(layout, lane):
    """Cells in the row under a lane's pins other than its input diodes and the repeaters of lane inputs."""
    band = row_under_pins(layout, lane)
    if band is None:
        return [f"{lane.getName()} has no row under its pins"], "no row"
    inputs = [iterm for iterm in lane.getITerms() if iterm.getNet() is not None and iterm.isInputSignal()]
    lane_nets = {iterm.getNet().getName() for iterm in inputs}
    diodes = repeaters = 0
    problems = []
    for inst in layout.cells:
        if not overlaps(inst.getBBox(), band):
            continue
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or "fill" in master.getName():
            continue
        if master.getName() == DIODE_CELL:
            nets = {iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet() is not None}
            if nets & lane_nets:
                diodes += 1
                continue
            problems.append(f"{inst.getName()} is a diode under {lane.getName()} on "
                            f"{', '.join(sorted(nets)) or 'no net'}, which is no input of it")
            continue
        if is_pass_through(inst) and reaches_lane_inputs(output_net(inst)):
            repeaters += 1
            continue
        problems.append(f"{inst.getName()} ({master.getName()}) lies in the row under the pins of {lane.getName()}")
    return problems, (f"{lane.getName()} row under its pins: {diodes} diodes for {len(inputs)} inputs, "
                      f"{repeaters} repeaters")


def check_keepouts(layout, stage):
    problems, notes = [], []
    blocked = blockage_boxes(layout)
    intruders = []
    for inst in layout.cells:
        box = inst.getBBox()
        for keepout, what in blocked:
            if overlaps(box, keepout):
                intruders.append(f"{inst.getName()} lies in a {what}")
                break
    if stage != "global":
        problems += intruders
    row_height = layout.block.getRows()[0].getSite().getHeight()
    core = layout.block.getCoreArea()
    for inst in layout.macros:
        # The row under a lane's pins holds its input diodes and the repeaters of its inputs, and no keep-out
        if inst.getMaster().getName() == LANE_CELL:
            found, text = check_lane_pin_row(layout, inst)
            if stage != "global":
                problems += found
            notes.append(f"{text}, {len(found)} other cells")
            continue
        box = inst.getBBox()
        edge = pin_edge(inst)
        band = {
            "south": odb.Rect(box.xMin(), box.yMin() - row_height, box.xMax(), box.yMin()),
            "north": odb.Rect(box.xMin(), box.yMax(), box.xMax(), box.yMax() + row_height),
            "west": odb.Rect(box.xMin() - row_height, box.yMin(), box.xMin(), box.yMax()),
            "east": odb.Rect(box.xMax(), box.yMin(), box.xMax() + row_height, box.yMax()),
        }[edge]
        covered = any(keepout.xMin() <= band.xMin() and keepout.yMin() <= band.yMin()
                      and keepout.xMax() >= band.xMax() and keepout.yMax() >= band.yMax()
                      for keepout, _ in blocked)
        if overlaps(band, core) and not covered:
            problems.append(f"{inst.getName()} has no keep-out of a row height ({layout.um(row_height):g} um) "
                            f"along its pins on the {edge}")
        notes.append(f"{inst.getName()} pins {edge}")
    text = f"{len(blocked)} keep-outs, {len(intruders)} of {len(layout.cells)} cells in them"
    if stage == "global":
        text += " (global placement is not legal yet, so these are only counted)"
    text += "; " + ", ".join(notes)
    return problems, text


def edge_of(layout, bterm):
    die = layout.block.getDieArea()
    box = bterm.getBBox()
    edges = []
    if box.yMin() <= die.yMin():
        edges.append("south")
    if box.yMax() >= die.yMax():
        edges.append("north")
    if box.xMin() <= die.xMin():
        edges.append("west")
    if box.xMax() >= die.xMax():
        edges.append("east")
    return edges


def check_pin_sides(layout, stage):
    problems, counts = [], {}
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((edge for pattern, edge in layout.target["edges"] if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            problems.append(f"{name} has no edge in the requirements")
            continue
        if not bterm.getBPins():
            problems.append(f"{name} is not placed")
            continue
        edges = edge_of(layout, bterm)
        if edges != [wanted]:
            problems.append(f"{name} lies on {' and '.join(edges) or 'no edge'}, not on the {wanted}")
        counts[wanted] = counts.get(wanted, 0) + 1
    return problems, ", ".join(f"{count} pins {edge}" for edge, count in sorted(counts.items()))


def check_orientation(layout, stage):
    problems, found = [], []
    matched = set()
    for pattern, orientation in layout.target["orientations"]:
        hits = [inst for inst in layout.macros if fnmatch.fnmatchcase(inst.getName(), pattern)]
        if len(hits) != 1:
            problems.append(f"{len(hits)} macros match {pattern}, not 1")
            continue
        inst = hits[0]
        matched.add(inst.getName())
        if inst.getOrient() != orientation:
            problems.append(f"{inst.getName()} is in {inst.getOrient()}, not {orientation}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        found.append(f"{inst.getName()} {inst.getOrient()}")
    for inst in layout.macros:
        if inst.getName() not in matched:
            problems.append(f"{inst.getName()} ({inst.getMaster().getName()}) is a macro that the plan does not place")
    lanes = sorted((inst for inst in layout.macros if re.fullmatch(r"u_lane\d", inst.getName())),
                   key=lambda inst: inst.getBBox().xMin())
    if lanes:
        order = [inst.getName() for inst in lanes]
        if order != sorted(order):
            problems.append(f"lanes run {', '.join(order)} from west to east")
        if len({inst.getBBox().yMin() for inst in lanes}) != 1:
            problems.append("the lanes do not stand in one row")
    return problems, ", ".join(found)


def check_channels(layout, stage):
    lanes = sorted((inst for inst in layout.macros if re.fullmatch(r"u_lane\d", inst.getName())),
                   key=lambda inst: inst.getBBox().xMin())
    if layout.level == "filter_lane":
        return None, "a lane has no channels"
    if len(lanes) != 4:
        raise RuntimeError(f"{len(lanes)} lanes found, not 4")
    problems, widths = [], []
    for west, east in zip(lanes, lanes[1:]):
        left, right = west.getBBox(), east.getBBox()
        width = layout.um(right.xMin() - left.xMax())
        widths.append(f"{width:.2f} um")
        if width > CHANNEL_MAX_UM or width < 0:
            problems.append(f"the channel between {west.getName()} and {east.getName()} is {width:.2f} um wide")
        channel = odb.Rect(left.xMax(), max(left.yMin(), right.yMin()), right.xMin(), min(left.yMax(), right.yMax()))
        inside = [inst.getName() for inst in layout.cells if overlaps(inst.getBBox(), channel)]
        if inside:
            problems.append(f"{len(inside)} cells lie in the channel east of {west.getName()}, such as {inside[0]}")
    return problems, "widths " + ", ".join(widths)


# Scan chains

def is_pass_through(inst):
    """A buffer, inverter or delay cell: one signal input and one signal output."""
    master = inst.getMaster()
    if master.isBlock():
        return False
    ways = [mterm.getIoType() for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
    return ways.count("INPUT") == 1 and ways.count("OUTPUT") == 1 and len(ways) == 2


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def scan_successors(net):
    """Scan inputs, macro pins and ports that a net reaches through buffers."""
    found, waiting, seen = [], [net], set()
    while waiting:
        net = waiting.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [("port", bterm.getName(), bterm) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if inst.getMaster().isBlock():
                if pin.startswith("scan_in"):
                    found.append(("macro", f"{inst.getName()}/{pin}", iterm))
            elif pin == "SCD":
                found.append(("flop", inst.getName(), inst))
            elif is_pass_through(inst):
                waiting.append(output_net(inst))
    return found


def clock_root(iterm):
    """The port that clocks a pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [one for one in net.getITerms() if one.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        inputs = [one for one in inst.getITerms() if one.isInputSignal()]
        chosen = [one for one in inputs if one.getMTerm().getName() == "CLK"] or (inputs if len(inputs) == 1 else [])
        if not chosen:
            return None
        net = chosen[0].getNet()
    return None


def is_spare(name):
    """Whether the last component of an instance name names a spare cell."""
    return re.split(r"[/.]", name.replace("\\", ""))[-1].startswith("spare_")


def trace_chain(layout, index):
    """The flops of chain index in shift order, the lane chain it passes through, and the scan_out it reaches."""
    start = layout.block.findBTerm(f"scan_in[{index}]")
    if start is None or start.getNet() is None:
        raise RuntimeError(f"scan_in[{index}] is missing or unconnected")
    flops, through, net = [], [], start.getNet()
    for _ in range(CHAIN_MAX_FLOPS * 4):
        steps = scan_successors(net)
        if len(steps) != 1:
            names = ", ".join(name for _, name, _ in steps[:3]) or "nothing"
            raise RuntimeError(f"chain {index} branches or breaks after {len(flops)} flops (reaches {names})")
        kind, name, thing = steps[0]
        if kind == "port":
            return flops, through, name
        if kind == "flop":
            if thing in flops:
                raise RuntimeError(f"chain {index} loops at {name}")
            flops.append(thing)
            net = thing.findITerm("Q").getNet()
        else:
            inst, pin = thing.getInst(), thing.getMTerm().getName()
            through.append(name)
            out = inst.findITerm(pin.replace("scan_in", "scan_out"))
            if out is None or out.getNet() is None:
                raise RuntimeError(f"chain {index} enters {name} and finds no scan_out beside it")
            net = out.getNet()
    raise RuntimeError(f"chain {index} runs past {CHAIN_MAX_FLOPS * 4} steps")


def check_chains(layout, stage):
    count = TOP_CHAINS + 4 * LANE_CHAINS if layout.level == "delphinus_mod" else LANE_CHAINS
    problems, figures, chained = [], [], set()
    scan_flops = {inst.getName() for inst in layout.instances if inst.findITerm("SCD") is not None}
    if not scan_flops:
        raise RuntimeError("the database holds no scan flip-flop")
    for index in range(count):
        flops, through, end = trace_chain(layout, index)
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        if len(flops) > CHAIN_MAX_FLOPS:
            problems.append(f"chain {index} holds {len(flops)} flops, more than {CHAIN_MAX_FLOPS}")
        domains = {clock_root(flop.findITerm("CLK")) for flop in flops}
        domains |= {clock_root(layout.block.findInst(name.split("/")[0]).findITerm("clk")) for name in through}
        if None in domains:
            problems.append(f"chain {index} has a flop whose clock leads to no port")
        if len(domains) > 1:
            problems.append(f"chain {index} mixes the clocks {', '.join(sorted(map(str, domains)))}")
        if layout.level == "delphinus_mod":
            expected_clock = "reg_clk" if index == 4 else "clk"
            if domains and domains != {expected_clock}:
                problems.append(f"chain {index} runs on {', '.join(sorted(map(str, domains)))}, not {expected_clock}")
            if index >= TOP_CHAINS:
                lane, chain = divmod(index - TOP_CHAINS, LANE_CHAINS)
                if through != [f"u_lane{lane}/scan_in[{chain}]"] or flops:
                    problems.append(f"chain {index} must pass straight through u_lane{lane}/scan_in[{chain}], "
                                    f"and passes {', '.join(through) or 'no lane'} with {len(flops)} flops of the top")
        chained |= {flop.getName() for flop in flops}
        figures.append(len(flops))
    spares = {name for name in scan_flops - chained if is_spare(name)}
    loose = scan_flops - chained - spares
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain, such as {', '.join(sorted(loose)[:3])}")
    own = [length for length in figures if length]
    return problems, (f"{count} chains, {sum(figures)} flops, longest {max(figures)}"
                      + (f", shortest own chain {min(own)}" if own else "")
                      + f"; {len(spares)} spare scan flops accepted on no chain: {SPARE_REASON}")


# Routing layers

def flow_setting(level, name):
    if os.environ.get(name):
        return os.environ[name]
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set, so the flow's settings can't be read")
    config = os.path.join(ROOT, "flow", level, "config.mk")
    if not os.path.isfile(config):
        raise RuntimeError(f"the flow has no configuration for {level}")
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", os.path.join(flow_home, "Makefile"),
                             f"DESIGN_CONFIG={config}", f"print-{name}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    match = re.search(rf"^{name}: ?(.*)$", result.stdout, re.M)
    if result.returncode or not match:
        raise RuntimeError(f"the flow did not give {name}: {result.stderr.strip()[-200:]}")
    return match[1].strip()


def wire_layers(net):
    layers = set()
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None:
                layers.add(layer.getName())
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                layers.add(box.getTechLayer().getName())
    return layers


def check_layers(layout, stage):
    problems = []
    top = layout.levels[SIGNAL_TOP_LAYER]
    supply_top = layout.levels[layout.target["supply_top_layer"]]
    highest = flow_setting(layout.level, "MAX_ROUTING_LAYER")
    if highest not in layout.levels:
        problems.append(f"the flow's MAX_ROUTING_LAYER {highest} is no routing layer")
    elif layout.levels[highest] > top:
        problems.append(f"the flow routes signals up to {highest}, above {SIGNAL_TOP_LAYER}")
    routed = supply_layers = 0
    above = set()
    for net in layout.block.getNets():
        layers = wire_layers(net)
        if not layers:
            continue
        supply = net.getSigType() in ("POWER", "GROUND")
        limit = supply_top if supply else top
        high = {layer for layer in layers if layout.levels.get(layer, 0) > limit}
        if high:
            above.add(f"{net.getName()} on {', '.join(sorted(high))}")
        if supply:
            supply_layers |= 1 << max(layout.levels.get(layer, 0) for layer in layers)
        else:
            routed += 1
    problems += [f"{item} lies above its top layer" for item in sorted(above)[:5]]
    if len(above) > 5:
        problems.append(f"and {len(above) - 5} more nets above their top layer")
    if stage == "final" and not routed:
        problems.append("no signal net is routed in a final layout")
    if not supply_layers:
        problems.append("the database has no supply grid")
    if layout.level == "delphinus_mod" and not supply_layers >> supply_top & 1:
        problems.append(f"the supply grid does not reach {layout.target['supply_top_layer']}")
    for bterm in layout.block.getBTerms():
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        supply = bterm.getSigType() in ("POWER", "GROUND")
        if not supply and any(layout.levels.get(layer, 0) > top for layer in layers):
            problems.append(f"pin {bterm.getName()} lies on {', '.join(sorted(layers))}")
        wanted = layout.target["supply_pin_layer"]
        if supply and wanted and layers != {wanted}:
            problems.append(f"supply pin {bterm.getName()} lies on {', '.join(sorted(layers)) or 'no layer'}, not {wanted}")
    text = (f"flow routes up to {highest}, {routed} routed signal nets, supply up to "
            f"{layout.target['supply_top_layer']} allowed")
    return problems, text


CHECKS = [
    ("utilization", check_utilization),
    ("keepouts", check_keepouts),
    ("pin_sides", check_pin_sides),
    ("orientation", check_orientation),
    ("channels", check_channels),
    ("scan_chains", check_chains),
    ("routing_layers", check_layers),
]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or final layout to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--stage", required=True, choices=["global", "placed", "final"],
                        help="global or placed: utilization fails only on gross errors; "
                             "global: cells in keep-outs are only counted")
    parser.add_argument("database")
    args = parser.parse_args()

    print(f"floorplan: {args.level}, {args.stage}, {args.database}", flush=True)
    try:
        layout = Layout(args.database, args.level)
    except Exception as error:
        print(f"FAIL  read: {error}")
        print("floorplan check: FAIL, the database could not be read")
        return 1
    failed = passed = 0
    for name, check in CHECKS:
        try:
            problems, text = check(layout, args.stage)
        except Exception as error:
            problems, text = [f"could not run: {error}"], ""
        if problems is None:
            print(f"N/A   {name}: {text}", flush=True)
            continue
        if problems:
            failed += 1
            print(f"FAIL  {name}: {text}", flush=True)
            for problem in problems[:10]:
                print(f"        {problem}")
            if len(problems) > 10:
                print(f"        and {len(problems) - 10} more")
        else:
            passed += 1
            print(f"PASS  {name}: {text}", flush=True)
    print(f"floorplan check: {'FAIL' if failed else 'PASS'}, {passed} checks passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
