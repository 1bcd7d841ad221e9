#!/usr/bin/env python3
# SRAM power against the Liberty's read energy

import argparse
import json
import math
import os
import re
import sys
import tomllib

from netlist import OWN_MODELS, PDK_ROOT, ROOT, SRAM, SRAM_MODELS, CheckError, design_ports, need_file, run, say

TOOL = "sram-share"
LEVELS = ["filter_lane", "delphinus_mod"]
VARIANTS = ["workload", "virus", "virus_half"]
REVIEW_READ_PJ = 49.6
PERIOD_NS = 7.5
PROBE = os.path.join(ROOT, "scripts", "models", "sram_read_probe.sv")

# States of a clock pin as the Liberty's when strings give them, {MEN, WEN, REN}
READ_STATE = (1, 0, 1)
WRITE_STATES = [(1, 1, 0), (1, 1, 1)]

# The power engine weights the read state of A_CLK by the product of the separate probabilities of
# A_MEN, A_WEN and A_REN. A_REN follows A_MEN, so an SRAM that is idle at a fraction f of the
# window's edges is charged about f too little for its reads. Allow 1% below the reads' energy, and
# no more, since every other state of the Liberty only adds energy.
LOW_ALLOWANCE = 0.01

# Rounding of the report's figures
SINGLE_ROUNDING = 2.0 ** -24
WINDOW_DIGITS = 6

# Pin groups that the probe counts toggles of, in its order
PROBE_TOGGLES = ["A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN", "A_DLY", "A_DOUT",
                 "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM"]


def tell(text):
    say(TOOL, text)


def number(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise CheckError(f"{where} is {text!r}, not a number")


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind, argument=None):
        return [group for group in self.groups
                if group.kind == kind and (argument is None or group.arguments[:1] == [argument])]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+')


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    return [token for token in LIBERTY_TOKEN.findall(text) if token.strip(" \t\r") != "" or token == "\n"]


def parse_liberty(path):
    """The library group of a Liberty file, with attributes and nested groups."""
    tokens = liberty_tokens(path)
    position = 0

    def skip_newlines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def arguments():
        nonlocal position
        values = []
        position += 1
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] not in (",", "\n"):
                values.append(tokens[position].strip('"'))
            position += 1
        if position >= len(tokens):
            raise CheckError(f"{path}: unclosed argument list")
        position += 1
        return values

    def body(group):
        nonlocal position
        while True:
            skip_newlines()
            if position >= len(tokens):
                raise CheckError(f"{path}: group {group.kind} is not closed")
            if tokens[position] == "}":
                position += 1
                return
            if tokens[position] == ";":
                position += 1
                continue
            name = tokens[position]
            if not re.match(r"[A-Za-z_][\w.]*$", name) or position + 1 >= len(tokens):
                raise CheckError(f"{path}: unparsed Liberty text near {' '.join(tokens[position:position + 6])!r}")
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                    value.append(tokens[position].strip('"'))
                    position += 1
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                values = arguments()
                skip_newlines()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, values)
            else:
                raise CheckError(f"{path}: unparsed Liberty text near {' '.join(tokens[position - 1:position + 5])!r}")

    skip_newlines()
    if tokens[position:position + 1] != ["library"]:
        raise CheckError(f"{path} does not begin with a library group")
    position += 1
    root = Group("library", arguments())
    skip_newlines()
    if tokens[position] != "{":
        raise CheckError(f"{path}: no body after library({root.arguments[0]})")
    position += 1
    body(root)
    return root


def scalar(group, where):
    """Largest value of a power table, whose values are one or more quoted lists."""
    values = group.attributes.get("values")
    if not isinstance(values, list) or not values:
        raise CheckError(f"{where} has no values")
    numbers = []
    for text in values:
        for item in text.split(","):
            try:
                numbers.append(float(item))
            except ValueError:
                raise CheckError(f"{where}: unparsed value {item!r}")
    return max(numbers)


def clock_states(pin, prefix, where):
    """Energy of a rising clock edge in each state of the port's enables."""
    names = [f"{prefix}MEN", f"{prefix}WEN", f"{prefix}REN"]
    states = {}
    for power in pin.find("internal_power"):
        when = power.attributes.get("when", "")
        terms = [term.strip() for term in when.split("&")]
        state = {}
        for term in terms:
            inverted = term.startswith("!")
            name = term.lstrip("!").strip()
            if name not in names or name in state:
                raise CheckError(f"{where}: unparsed when {when!r}")
            state[name] = 0 if inverted else 1
        if len(state) != 3:
            raise CheckError(f"{where}: when {when!r} does not name all of {', '.join(names)}")
        rise = power.find("rise_power")
        fall = power.find("fall_power")
        if len(rise) != 1 or len(fall) != 1:
            raise CheckError(f"{where}: when {when!r} lacks rise_power or fall_power")
        states[tuple(state[name] for name in names)] = (scalar(rise[0], where), scalar(fall[0], where))
    if len(states) != 8:
        raise CheckError(f"{where}: {len(states)} enable states, not 8")
    return states


def read_liberty(path):
    """Read and write energies, pin toggle energies, leakage and output limits of the SRAM at one corner."""
    library = parse_liberty(need_file(path, "SRAM Liberty"))
    if library.attributes.get("capacitive_load_unit") != ["1", "pf"] or library.attributes.get("voltage_unit") != "1V":
        raise CheckError(f"{path}: units are not pF and V, so internal power is not in pJ")
    if library.attributes.get("leakage_power_unit") != "1nW":
        raise CheckError(f"{path}: leakage_power_unit is {library.attributes.get('leakage_power_unit')}, not 1nW")
    corner = library.attributes.get("default_operating_conditions", "")
    volts = number(library.attributes.get("nom_voltage"), f"{path}: nom_voltage")
    cells = library.find("cell", SRAM)
    if len(cells) != 1:
        raise CheckError(f"{path} holds no cell {SRAM}")
    cell = cells[0]

    # Group the pins under their base names, bus members included
    pins = {}
    for group in cell.groups:
        members = [group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []
        for pin in members:
            base = re.sub(r"\[.*", "", pin.arguments[0])
            pins.setdefault(base, []).append(pin)
        if group.kind == "bus":
            pins.setdefault(group.arguments[0], []).append(group)

    clocks = {}
    for name, prefix in (("A_CLK", "A_"), ("A_BIST_CLK", "A_BIST_")):
        if name not in pins:
            raise CheckError(f"{path}: no pin {name}")
        clocks[name] = clock_states(pins[name][0], prefix, f"{path} pin {name}")

    # Largest energy of one toggle on each other input
    toggle_pj = {}
    for name in PROBE_TOGGLES:
        if name == "A_DOUT":
            continue
        energies = []
        for pin in pins.get(name, []):
            for power in pin.find("internal_power"):
                for kind in ("rise_power", "fall_power"):
                    for table in power.find(kind):
                        energies.append(scalar(table, f"{path} pin {name}"))
        if name not in pins:
            raise CheckError(f"{path}: no pin {name}")
        toggle_pj[name] = max(energies) if energies else 0.0

    # A_DOUT's load is held to max_capacitance, which bounds its switching energy
    dout = [group for group in pins.get("A_DOUT", []) if group.kind == "bus"]
    if not dout or "max_capacitance" not in dout[0].attributes:
        raise CheckError(f"{path}: no max_capacitance on bus A_DOUT")
    dout_pf = number(dout[0].attributes["max_capacitance"], f"{path}: A_DOUT max_capacitance")
    leakage_nw = number(cell.attributes.get("cell_leakage_power"), f"{path}: cell_leakage_power")
    return {"path": path, "corner": corner, "volts": volts, "clocks": clocks, "toggle_pj": toggle_pj,
            "dout_toggle_pj": 0.5 * dout_pf * volts * volts, "leakage_mw": leakage_nw * 1e-6}


# Sign-off configuration and report

def read_config(level, variant):
    """SRAM Liberty of the power corner and the bench run that sign-off takes power from."""
    path = need_file(os.path.join(ROOT, "signoff", f"{level}.toml"), "sign-off configuration")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    variables = dict(config.get("vars", {}), variant=variant)

    def expand(text):
        for name, value in variables.items():
            text = text.replace(f"${name}", str(value))
        return text.replace("$PDK_ROOT", PDK_ROOT)

    power = config.get("power", {})
    corner = power.get("corner", "typical")
    macros = [macro for macro in config.get("macro", []) if macro.get("name") == SRAM]
    if len(macros) != 1 or not isinstance(macros[0].get("lib"), dict):
        raise CheckError(f"{path} gives no [[macro]] lib table for {SRAM}")
    liberties = macros[0]["lib"]
    if corner not in liberties:
        raise CheckError(f"{path}: the power corner {corner} has no SRAM Liberty among {', '.join(liberties)}")
    run_text = expand(power.get("workload", ""))
    if not run_text:
        raise CheckError(f"{path} names no [power] workload")
    plusargs = [word if word.startswith("+") else f"+{word}" for word in run_text.split()]
    if f"+test={variant}" not in plusargs:
        raise CheckError(f"{path}: the power run {run_text!r} is not test={variant}")
    bounds = (power.get("from_ns"), power.get("to_ns"))
    if not all(isinstance(bound, (str, int, float)) for bound in bounds):
        raise CheckError(f"{path} gives no [power] from_ns and to_ns, so the window is the whole run")
    return {"path": path, "variant": variant, "corner": corner, "liberty": expand(liberties[corner]),
            "plusargs": plusargs, "bounds": bounds}


def read_report(folder, level, variant, liberty):
    """Power window, run and corner of a sign-off run, from its report."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"missing sign-off report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON ({error})")
    tell(f"{path}: run {report.get('name')}, verdict {report.get('verdict')}")
    if report.get("name") != f"{level}-{variant}":
        raise CheckError(f"{path} is the run {report.get('name')}, not {level}-{variant}")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise CheckError(f"{path} has no power check")
    if check.get("status") != "pass":
        raise CheckError(f"the power check of {path} did not pass ({check.get('status')})")

    # Take the window from the check's note, and hold it to the figure workload_ns
    window = None
    for note in check.get("notes", []):
        match = re.match(r"activity is counted from (\S+) to (\S+) ns of the run's \S+$", note)
        if match:
            window = (number(match.group(1), f"{path}: window start"), number(match.group(2), f"{path}: window end"))
    if window is None:
        raise CheckError(f"{path}: the power check gives no window ('activity is counted from')")
    figures = report.get("figures", {})
    for name in ("workload_ns", "macro_power_mw", "power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise CheckError(f"{path} has no figure {name}")
    # Sign-off integrates whole cycles of the core clock, so its time may fall
    # short of the bench's window by less than a period
    if not 0.0 <= (window[1] - window[0]) - figures["workload_ns"] < PERIOD_NS:
        raise CheckError(f"{path}: workload_ns {figures['workload_ns']} is not the window {window[0]} to {window[1]} ns")

    # Hold the run and the corner to the configuration and the Liberty
    total = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    match = re.match(r"\S+ mW on the run (\S+), mode (\S+), corner (\S+)$", total[0] if total else "")
    if not match:
        raise CheckError(f"{path}: unparsed power item total: {total[0] if total else 'missing'}")
    if match.group(1) != f"test={variant}":
        raise CheckError(f"{path}: power comes from the run {match.group(1)}, not test={variant}")
    if match.group(3) != liberty["corner"]:
        raise CheckError(f"{path}: power is at the corner {match.group(3)}, and the Liberty read is {liberty['corner']}")
    tell(f"power of the run {match.group(1)} in mode {match.group(2)} at {match.group(3)}, "
         f"window {window[0]} to {window[1]} ns; {figures['power_mw']:.3f} mW in all, "
         f"{figures['macro_power_mw']:.3f} mW in macros")
    return window, figures


def read_instances(folder):
    """Power of every SRAM instance, and the cell of every instance, from power/instances.tsv."""
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise CheckError(f"missing per-instance power report {path}")
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    srams = {}
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise CheckError(f"{path}: unparsed header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(columns):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise CheckError(f"{path}: unparsed line {number}: {line.strip()!r}")
            cells[fields[0]] = fields[1]
            if fields[1] == SRAM:
                internal, switching, leakage, total = (value * 1e3 for value in values)
                if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-9):
                    raise CheckError(f"{path}: line {number} does not add up: {line.strip()!r}")
                srams[fields[0]] = {"mw": total, "internal_mw": internal, "switching_mw": switching,
                                    "resolution_mw": resolution(fields[5]) * 1e3}
    if not srams:
        raise CheckError(f"{path} lists no instance of {SRAM}")
    tell(f"{path}: {len(cells)} instances, {len(srams)} of them {SRAM}")
    return srams, cells


# Read counts

def count_accesses(level, config, window, out, threads, timeout):
    """Simulate the level's RTL bench with a probe on every SRAM, and count its accesses in the window."""
    clocks, _, design = design_ports(level)
    bench = design["bench"]
    files = [need_file(os.path.join(ROOT, name), "RTL source") for name in design["files"]]
    files += [need_file(os.path.join(ROOT, name), "bench source") for name in bench["files"]]
    models = [need_file(path, "simulation model") for path in SRAM_MODELS + OWN_MODELS + [PROBE]]
    period = next(iter(clocks.values()))
    os.makedirs(out, exist_ok=True)

    build = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", bench["top"], "-Mdir", build,
               "-o", "bench"] + models + files
    tell(f"{level}: building {bench['top']} with the SRAM probe in Verilator")
    seconds = run(command, os.path.join(out, "build.log"), timeout)
    tell(f"{level}: built in {seconds:.0f} s")

    # Run from the project's root, as sign-off does, with its period last
    log_path = os.path.join(out, f"{config['variant']}.log")
    arguments = config["plusargs"] + [f"+sram_window_from_ns={window[0]}", f"+sram_window_to_ns={window[1]}",
                                      f"+period_ns={period}"]
    tell(f"{level}: running {' '.join(arguments)}")
    start = os.getcwd()
    os.chdir(ROOT)
    try:
        seconds = run([os.path.abspath(os.path.join(build, "bench"))] + arguments, log_path, timeout)
    finally:
        os.chdir(start)
    tell(f"{level}: simulated in {seconds:.0f} s")

    figures = {}
    probes = {}
    passed = failed = False
    with open(log_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            passed = passed or line == "BENCH PASS"
            failed = failed or line.startswith("BENCH FAIL")
            match = re.match(r"FIGURE (\w+) (\S+)$", line)
            if match:
                figures[match.group(1)] = number(match.group(2), f"{log_path}: FIGURE {match.group(1)}")
            if line.startswith("SRAM_PROBE "):
                parse_probe(line, probes)
    if failed or not passed:
        raise CheckError(f"{level}: the bench did not pass with the probe, see {log_path}")
    for bound, value in zip(config["bounds"], window):
        if isinstance(bound, str) and bound not in figures:
            raise CheckError(f"{level}: the RTL bench printed no FIGURE {bound}")
        printed = figures[bound] if isinstance(bound, str) else bound
        # The gate-level run that sign-off reads can end its window half a
        # nanosecond from the RTL run (the register port's edges), but a
        # shifted stimulus moves it by a whole cycle
        if abs(printed - value) > 1.0:
            raise CheckError(f"{level}: the RTL bench's {bound} is {printed} ns and sign-off's {value} ns, "
                             f"so the stimulus differs")
    if not probes:
        raise CheckError(f"{level}: no SRAM probe reported, see {log_path}")
    for path, probe in probes.items():
        if set(probe) != {"window", "A_CLK", "A_BIST_CLK", "toggles"} or len(probe["toggles"]) != len(PROBE_TOGGLES):
            raise CheckError(f"{level}: incomplete probe lines for {path}")
        if abs(probe["window"][0] - window[0]) > 1e-3 or abs(probe["window"][1] - window[1]) > 1e-3:
            raise CheckError(f"{level}: probe {path} counted over {probe['window']}, not the window {window}")
    tell(f"{level}: bench passed, window {window[0]} to {window[1]} ns, {len(probes)} SRAMs probed")

    # Name each SRAM by its path below the design
    prefix = f"{bench['top']}.dut."
    if not all(path.startswith(prefix) for path in probes):
        raise CheckError(f"{level}: a probe lies outside {prefix[:-1]}: {', '.join(sorted(probes))}")
    return {path[len(prefix):]: probe for path, probe in probes.items()}


def parse_probe(line, probes):
    words = line.split()
    if len(words) < 3:
        raise CheckError(f"unparsed probe line: {line}")
    path = re.sub(r"\.u_read_probe$", "", words[1])
    probe = probes.setdefault(path, {})
    try:
        if words[2] == "window" and len(words) == 5:
            probe["window"] = (float(words[3]), float(words[4]))
        elif words[2] in ("A_CLK", "A_BIST_CLK") and len(words) == 14 and words[3] == "edges" and words[5] == "states":
            counts = [int(word) for word in words[6:]]
            probe[words[2]] = {"edges": int(words[4]),
                               "states": {((index >> 2) & 1, (index >> 1) & 1, index & 1): count
                                          for index, count in enumerate(counts)}}
            if sum(counts) != int(words[4]):
                raise CheckError(f"probe states do not add up to the edges: {line}")
        elif words[2] == "toggles" and len(words) % 2 == 1:
            toggles = probe.setdefault("toggles", {})
            for name, count in zip(words[3::2], words[4::2]):
                if name not in PROBE_TOGGLES:
                    raise CheckError(f"unknown pin group {name} in probe line: {line}")
                toggles[name] = int(count)
        else:
            raise CheckError(f"unparsed probe line: {line}")
    except ValueError:
        raise CheckError(f"unparsed probe line: {line}")


# Comparison

def resolution(text):
    """Half a unit of the last printed digit of a number."""
    mantissa, _, exponent = text.lower().partition("e")
    decimals = len(mantissa.partition(".")[2])
    return 0.5 * 10.0 ** (-decimals + (int(exponent) if exponent else 0))


def significant_rounding(value, digits):
    """Half a unit of the last of so many significant digits of a value."""
    if value == 0:
        return 0.0
    return 0.5 * 10.0 ** (math.floor(math.log10(abs(value))) - digits + 1)


def window_rounding(window):
    """Largest relative error of the window's length from the note's rounded bounds."""
    start, end = (significant_rounding(bound, WINDOW_DIGITS) for bound in window)
    if max(start, end) >= PERIOD_NS / 2:
        raise CheckError(f"the note rounds the window {window[0]:g} to {window[1]:g} ns by up to "
                         f"{max(start, end):g} ns, enough to move a read across a bound")
    return (start + end) / (window[1] - window[0] - start - end)


def separate_estimate(liberty, probe):
    """Clock pin energy with each state weighted by the product of its enables' separate probabilities."""
    energy = 0.0
    for clock in ("A_CLK", "A_BIST_CLK"):
        edges = probe[clock]["edges"]
        if not edges:
            continue
        high = [sum(count for state, count in probe[clock]["states"].items() if state[index]) / edges
                for index in range(3)]
        for state, (rise, fall) in liberty["clocks"][clock].items():
            weight = 1.0
            for index, level in enumerate(state):
                weight *= high[index] if level else 1 - high[index]
            # rise and fall energies, averaged over the two transitions of each cycle
            energy += edges * weight * (rise + fall)
    return energy


def match_instances(probes, srams, cells):
    """Pair each SRAM of the power report with its probe. SRAMs inside hardened blocks have their own runs."""
    for instance in srams:
        if instance not in probes:
            raise CheckError(f"the power report's SRAM {instance} has no probe in the RTL bench "
                             f"(probed: {', '.join(sorted(probes))})")
    inside = []
    for path in probes:
        if path in srams:
            continue
        parts = path.split(".")
        blocks = [".".join(parts[:end]) for end in range(1, len(parts))]
        if not any(cells.get(block) not in (None, SRAM) and not cells[block].startswith("sg13g2_") for block in blocks):
            raise CheckError(f"the RTL bench's SRAM {path} is not in the power report")
        inside.append(path)
    if inside:
        tell(f"{len(inside)} probed SRAMs lie inside hardened blocks, whose power comes from their own runs")


def judge(liberty, probes, srams, window):
    """Energy per read of every SRAM in the report, against the Liberty's read energy and the other states' bound."""
    window_ns = window[1] - window[0]
    read_pj = liberty["clocks"]["A_CLK"][READ_STATE][0]
    tell(f"Liberty {os.path.basename(liberty['path'])}: {read_pj} pJ a read at {liberty['corner']}, "
         f"{liberty['leakage_mw'] * 1e6:.1f} nW leakage, A_DOUT loads of at most "
         f"{liberty['dout_toggle_pj'] * 1e3:.1f} fJ a toggle")
    if abs(read_pj - REVIEW_READ_PJ) > 0.05:
        raise CheckError(f"the Liberty's read energy {read_pj} pJ is not the {REVIEW_READ_PJ} pJ that the review states")
    if liberty["clocks"]["A_BIST_CLK"][READ_STATE][0] != read_pj:
        raise CheckError("the BIST port's read energy differs from the functional port's")

    # A read's energy is P W / N. Sign-off holds the power P in single precision and prints it
    # in full, so P is within 2**-24 (or half its last printed digit, where that is coarser),
    # and it rounds each bound of the window W to six significant digits. The count N is
    # exact, since the benches put the bounds on falling edges and no rounding under half a
    # period moves a rising edge across one. The upper bound allows both errors compounded.
    window_allowance = window_rounding(window)
    tell(f"upper bound allowance for rounding: {window_allowance:.3e} for the window's bounds to "
         f"{WINDOW_DIGITS} significant digits, {SINGLE_ROUNDING:.3e} for single-precision power")

    failures = []
    sram_figures = {}
    totals = {"energy": 0.0, "reads": 0, "expected": 0.0, "other": 0.0, "missing": 0.0, "missing_bound": 0.0}
    for instance, sram in sorted(srams.items()):
        probe = probes[instance]

        # Count reads and writes on both ports, and the energy of the other clock states
        reads = writes = 0
        other_pj = 0.0
        for clock in ("A_CLK", "A_BIST_CLK"):
            for state, count in probe[clock]["states"].items():
                if state == READ_STATE:
                    reads += count
                elif state in WRITE_STATES:
                    writes += count
                else:
                    other_pj += count * max(liberty["clocks"][clock][state])

        # Bound the rest by each toggle's largest energy and by A_DOUT's largest load
        toggles_pj = sum(count * liberty["toggle_pj"][name] for name, count in probe["toggles"].items()
                         if name != "A_DOUT")
        dout_pj = probe["toggles"]["A_DOUT"] * liberty["dout_toggle_pj"]
        leakage_pj = liberty["leakage_mw"] * window_ns
        bound_pj = other_pj + toggles_pj + dout_pj + leakage_pj

        energy_pj = sram["mw"] * window_ns
        slack_pj = sram["resolution_mw"] * window_ns + 1e-6 * energy_pj
        edges = probe["A_CLK"]["edges"]
        tell(f"{instance}: {sram['mw']:.4f} mW ({sram['internal_mw']:.4f} internal, {sram['switching_mw']:.4f} "
             f"switching) over {window_ns:.1f} ns = {energy_pj:.0f} pJ; {reads} reads and {writes} writes in "
             f"{edges} edges")
        tell(f"{instance}: besides reads at most {bound_pj:.1f} pJ (pins {toggles_pj:.1f}, A_DOUT loads "
             f"{dout_pj:.1f}, other clock states {other_pj:.1f}, leakage {leakage_pj:.1f})")
        if writes:
            failures.append(f"{instance} is written {writes} times in the window, so a read's energy is not defined")
            continue

        expected_pj = read_pj * reads
        low = expected_pj * (1 - LOW_ALLOWANCE) - slack_pj
        power_allowance = max(SINGLE_ROUNDING, sram["resolution_mw"] / sram["mw"] if sram["mw"] else 0.0)
        allowance = (1 + power_allowance) * (1 + window_allowance) - 1
        high = (expected_pj + bound_pj) * (1 + allowance)
        sram_figures[instance] = {"reads": reads, "energy_pj": energy_pj, "ceiling_pj": expected_pj + bound_pj,
                                  "allowance": allowance, "low_pj": low, "high_pj": high}
        if reads == 0:
            state = "pass" if energy_pj <= high else "FAIL"
            tell(f"{instance}: not read, {energy_pj:.1f} pJ against at most {high:.1f} pJ "
                 f"({allowance:.3e} for rounding): {state}")
            if state != "pass":
                failures.append(f"{instance} draws {energy_pj:.1f} pJ without a read, more than {high:.1f} pJ")
        else:
            state = "pass" if low <= energy_pj <= high else "FAIL"
            internal_pj = sram["internal_mw"] * window_ns / reads
            tell(f"{instance}: {energy_pj / reads:.2f} pJ a read ({internal_pj:.2f} internal) against {read_pj:.2f} pJ, "
                 f"allowed {low / reads:.2f} to {high / reads:.4f} ({allowance:.3e} for rounding), not read at "
                 f"{100 * (1 - reads / edges):.2f}% of edges: {state}")
            if state != "pass":
                separate_pj = separate_estimate(liberty, probe)
                tell(f"{instance}: weighting each clock state by the separate probabilities of its enables gives "
                     f"{separate_pj / reads:.2f} pJ a read")
                failures.append(f"{instance} draws {energy_pj / reads:.4f} pJ a read, outside {low / reads:.2f} "
                                f"to {high / reads:.4f} pJ")
        totals["energy"] += energy_pj
        totals["reads"] += reads
        totals["expected"] += expected_pj
        totals["other"] += bound_pj
        totals["missing"] += max(0.0, expected_pj - energy_pj)
        totals["missing_bound"] += max(0.0, expected_pj + bound_pj - energy_pj)
    return read_pj, totals, sram_figures, failures


def main():
    parser = argparse.ArgumentParser(description="Check the SRAMs' share of a sign-off power report against the "
                                                 "Liberty's read energy times the reads that the same run counts.")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--variant", required=True, choices=VARIANTS)
    parser.add_argument("--signoff", required=True, help="sign-off output folder of that level and variant")
    parser.add_argument("--out", required=True, help="folder for the simulation")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    arguments = parser.parse_args()

    # Read the configuration, the Liberty and the power report
    config = read_config(arguments.level, arguments.variant)
    tell(f"{arguments.level}-{arguments.variant}: power at the {config['corner']} corner from "
         f"{' '.join(config['plusargs'])}")
    liberty = read_liberty(config["liberty"])
    window, figures = read_report(arguments.signoff, arguments.level, arguments.variant, liberty)
    srams, cells = read_instances(arguments.signoff)
    sram_mw = sum(sram["mw"] for sram in srams.values())
    if sram_mw > figures["macro_power_mw"] * (1 + 1e-6) + 1e-9:
        raise CheckError(f"the SRAMs' {sram_mw:.4f} mW exceed the figure macro_power_mw {figures['macro_power_mw']:.4f}")
    tell(f"SRAMs: {sram_mw:.3f} mW, {100 * sram_mw / figures['power_mw']:.1f}% of {figures['power_mw']:.3f} mW "
         f"and {100 * sram_mw / figures['macro_power_mw']:.1f}% of the macros' {figures['macro_power_mw']:.3f} mW")

    # Count the accesses of the same bench run over the same window
    probes = count_accesses(arguments.level, config, window, arguments.out, arguments.threads, arguments.timeout)
    match_instances(probes, srams, cells)
    read_pj, totals, sram_figures, failures = judge(liberty, probes, srams, window)
    if totals["reads"]:
        tell(f"all SRAMs: {totals['energy']:.0f} pJ for {totals['reads']} reads, "
             f"{totals['energy'] / totals['reads']:.2f} pJ a read; {read_pj} pJ x reads = {totals['expected']:.0f} pJ, "
             f"other states at most {totals['other']:.0f} pJ")

    # Write the power that the report leaves out, for the summed IR drop
    window_ns = window[1] - window[0]
    summary = {
        "run": f"{arguments.level}-{arguments.variant}",
        "power_mw": figures["power_mw"],
        "window_ns": window_ns,
        "reads": totals["reads"],
        "read_pj": read_pj,
        "charged_pj": totals["energy"],
        "missing_mw": totals["missing"] / window_ns,
        "missing_bound_mw": totals["missing_bound"] / window_ns,
        "srams": sram_figures,
        "failures": failures,
    }
    summary_path = os.path.join(arguments.out, "summary.json")
    with open(summary_path, "w") as handle:
        json.dump(summary, handle, indent=1)
    tell(f"reads missing from the report: {summary['missing_mw']:.3f} mW, at most {summary['missing_bound_mw']:.3f} mW "
         f"with the other states' bound, of {figures['power_mw']:.3f} mW; written to {summary_path}")
    if failures:
        raise CheckError("; ".join(failures))
    tell("PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        tell(f"FAIL {error}")
        sys.exit(1)
