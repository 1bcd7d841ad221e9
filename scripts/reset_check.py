#!/usr/bin/env python3
# Reset crossings of the RTL

import argparse
import json
import os
import sys

from netlist import CELL_LIBERTY, FLOW_HOME, ROOT, SRAM, CheckError, design_ports, need_file, run, say

TOOL = "reset_check"
LEVELS = ["filter_lane", "delphinus_mod"]
SRAM_COUNT = {"filter_lane": 4, "delphinus_mod": 20}
CLOCK_GATE = "sg13g2_slgcp_1"

# Sequential cells by their pins
ASYNC_PINS = {
    "$adff": ["ARST"], "$adffe": ["ARST"], "$aldff": ["ALOAD", "AD"], "$aldffe": ["ALOAD", "AD"],
    "$dffsr": ["SET", "CLR"], "$dffsre": ["SET", "CLR"], "$adlatch": ["ARST"], "$dlatchsr": ["SET", "CLR"],
    "$sr": ["SET", "CLR"], "$dff": [], "$dffe": [], "$sdff": [], "$sdffe": [], "$sdffce": [], "$dlatch": [],
}
DATA_PINS = ["D", "EN", "SRST"]

# Combinational cells, the bitwise ones traced bit by bit
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux", "$bweqx"}
COMBINATIONAL = BITWISE | {
    "$neg", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$alu", "$macc", "$macc_v2",
    "$pmux", "$bmux", "$demux", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor",
    "$reduce_bool", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lut", "$sop", "$concat", "$slice",
}
IGNORED = {"$check", "$assert", "$assume", "$cover", "$print", "$scopeinfo"}

# Ports that stay static in function
STATIC_PORTS = {"scan_en", "test_mode"}

# Reset registers accepted to take a port input through a register without reset, each with its reason.
# Every name must exist and still cross at its level, or the check fails.
ACCEPTED_PORT_INPUTS = {
    "filter_lane": {
        "capture_i": "Clock enable of the I read-data register. A read that an input in reset starts only captures "
                     "an SRAM word that no stage passes on, because valid_stage and bist_compare_stage, which rst_n "
                     "clears, qualify every sample and every compare.",
        "capture_q": "Clock enable of the Q read-data register. A read that an input in reset starts only captures "
                     "an SRAM word that no stage passes on, because valid_stage and bist_compare_stage, which rst_n "
                     "clears, qualify every sample and every compare.",
        "bist_fail": "Takes the compare value bist_value_stage only where bist_compare_stage, which rst_n clears, "
                     "is set. A compare present in reset is dropped.",
    },
    "delphinus_mod": {},
}


def elaborate(level, root, folder, timeout):
    """Flattened generic netlist of a level in Yosys JSON."""
    _, _, design = design_ports(level)
    files = [need_file(os.path.join(root, name), "RTL source") for name in design["files"]]
    sram_liberty = need_file(os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lib", f"{SRAM}_typ_1p20V_25C.lib"),
                             "SRAM Liberty")
    need_file(CELL_LIBERTY, "standard cell Liberty")
    target = os.path.join(folder, f"{level}.json")
    if os.path.exists(target):
        os.remove(target)
    script = (f"read_liberty -lib {CELL_LIBERTY}; read_liberty -lib {sram_liberty}; "
              f"read_slang {' '.join(files)} --top {level}; hierarchy -top {level}; proc; flatten; opt_clean; "
              f"write_json {target}")
    say(TOOL, f"{level}: elaborating {len(files)} RTL files")
    seconds = run(["yosys", "-q", "-p", script], os.path.join(folder, f"{level}.log"), timeout)
    say(TOOL, f"{level}: elaborated in {seconds:.0f} s")
    with open(need_file(target, "Yosys netlist")) as handle:
        modules = json.load(handle)["modules"]
    if level not in modules:
        raise CheckError(f"{level}: Yosys wrote no module {level} to {target}")
    return modules[level]


def public_name(name):
    return name[len("$driver$"):] if name.startswith("$driver$") else name.lstrip("\\")


class Graph:
    """Drivers of every bit, with the cells that hold state."""

    def __init__(self, level, module):
        self.level = level
        self.driver = {}        # bit: ("logic", [input bits]) or ("state", name) or ("port", name) or ("macro", name)
        self.registers = {}     # name: {"async": [bits], "data": [bits]}
        self.srams = {}         # instance: {pin: [bits]}
        self.port_bits = {}

        # Name every bit by its shortest public wire
        self.bit_names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for bit in net["bits"]:
                known = self.bit_names.get(bit)
                if not isinstance(bit, str) and (known is None or len(name) < len(known)):
                    self.bit_names[bit] = name

        # Take the input ports as sources
        for name, port in module["ports"].items():
            self.port_bits[name] = port["bits"]
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.drive(bit, ("port", name))

        # Sort every cell
        unparsed = set()
        memories = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = cell["connections"]
            directions = cell["port_directions"]
            if kind in ASYNC_PINS:
                register = self.register_name(name, cell, pins["Q"])
                if register in self.registers:
                    register = f"{register} ({public_name(name)})"
                async_bits = [bit for pin in ASYNC_PINS[kind] for bit in pins.get(pin, []) if not isinstance(bit, str)]

                # The load value counts only where the load pin is not tied off
                if kind in ("$aldff", "$aldffe") and isinstance(pins["ALOAD"][0], str):
                    async_bits = []
                self.registers[register] = {
                    "async": async_bits,
                    "data": [bit for pin in DATA_PINS for bit in pins.get(pin, [])],
                }
                for bit in pins["Q"]:
                    self.drive(bit, ("state", register))
            elif kind in COMBINATIONAL:
                self.add_logic(kind, cell)
            elif kind == "$memwr_v2":
                memory = public_name(cell["parameters"]["MEMID"])
                entry = memories.setdefault(memory, {"async": [], "data": []})
                entry["data"] += pins["ADDR"] + pins["DATA"] + pins["EN"]
            elif kind == "$memrd_v2":
                memory = public_name(cell["parameters"]["MEMID"])
                memories.setdefault(memory, {"async": [], "data": []})
                if int(cell["parameters"]["CLK_ENABLE"], 2):
                    register = f"{memory} read port {public_name(name)}"
                    self.registers[register] = {"async": [bit for bit in pins["ARST"] if not isinstance(bit, str)],
                                                "data": pins["ADDR"] + pins["EN"] + pins["SRST"] + [("memory", memory)]}
                    for bit in pins["DATA"]:
                        self.drive(bit, ("state", register))
                else:
                    for bit in pins["DATA"]:
                        self.drive(bit, ("logic", pins["ADDR"] + pins["EN"] + [("memory", memory)]))
            elif kind == SRAM:
                self.srams[public_name(name)] = {pin: bits for pin, bits in pins.items() if directions[pin] == "input"}
                for pin, bits in pins.items():
                    if directions[pin] == "output":
                        for bit in bits:
                            self.drive(bit, ("macro", public_name(name)))
            elif kind == CLOCK_GATE:
                # Trace a clock gate as logic, since its enable decides the edges of the gated clock
                inputs = pins["CLK"] + pins["GATE"] + pins["SCE"]
                for bit in pins["GCLK"]:
                    self.drive(bit, ("logic", inputs))
            elif kind not in IGNORED:
                unparsed.add(kind)
        if unparsed:
            raise CheckError(f"{level}: unparsed cell types {', '.join(sorted(unparsed))}")
        self.registers.update(memories)

    def drive(self, bit, source):
        if isinstance(bit, str):
            return
        if bit in self.driver:
            raise CheckError(f"{self.level}: {self.bit_names.get(bit, bit)} has more than one driver")
        self.driver[bit] = source

    def register_name(self, name, cell, bits):
        if not cell.get("hide_name") or name.startswith("$driver$"):
            return public_name(name)
        for bit in bits:
            if bit in self.bit_names:
                return self.bit_names[bit]
        return name

    def add_logic(self, kind, cell):
        pins = cell["connections"]
        outputs = [pin for pin, direction in cell["port_directions"].items() if direction == "output"]
        inputs = [pin for pin, direction in cell["port_directions"].items() if direction == "input"]
        width = len(pins[outputs[0]]) if len(outputs) == 1 else 0
        bitwise = kind in BITWISE and width and all(len(pins[pin]) in (1, width) for pin in inputs)
        for pin in outputs:
            for index, bit in enumerate(pins[pin]):
                if bitwise:
                    sources = [pins[other][index] if len(pins[other]) == width else pins[other][0] for other in inputs]
                else:
                    sources = [source for other in inputs for source in pins[other]]
                self.drive(bit, ("logic", sources))

    def trace(self, bits, through_registers=False):
        """Registers and ports that reach the bits through logic, and through registers' every input if asked."""
        registers = set()
        ports = set()
        seen = set()
        stack = [bit for bit in bits if not isinstance(bit, str)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if isinstance(bit, tuple):
                source = ("state", bit[1])
            elif bit not in self.driver:
                raise CheckError(f"{self.level}: {self.bit_names.get(bit, bit)} has no driver")
            else:
                source = self.driver[bit]
            if source[0] == "logic":
                stack += [other for other in source[1] if not isinstance(other, str)]
            elif source[0] == "port":
                ports.add(source[1])
            elif source[0] == "state":
                registers.add(source[1])
                if through_registers:
                    register = self.registers[source[1]]
                    stack += [other for other in register["async"] + register["data"] if not isinstance(other, str)]
        return registers, ports


def check_sram_pins(level, graph):
    """Registers with an asynchronous reset in the fan-in of an SRAM pin."""
    if len(graph.srams) != SRAM_COUNT[level]:
        raise CheckError(f"{level}: {len(graph.srams)} SRAMs where {SRAM_COUNT[level]} are due")

    # Trace each input pin of each SRAM
    reaches = {}
    behind = set()
    pin_count = 0
    for instance, pins in sorted(graph.srams.items()):
        for pin, bits in pins.items():
            pin_count += 1
            registers, _ = graph.trace(bits)
            behind |= registers
            for register in registers:
                if graph.registers[register]["async"]:
                    reaches.setdefault(register, {}).setdefault(pin, []).append(instance)
    if not behind:
        raise CheckError(f"{level}: no register reaches an SRAM pin")

    # Report each register once
    for register, pins in sorted(reaches.items()):
        instances = sorted({instance for names in pins.values() for instance in names})
        where = instances[0] if len(instances) == 1 else f"{instances[0]} and {len(instances) - 1} more"
        say(TOOL, f"{level}: SRAM pins: FAIL {register} reaches {', '.join(sorted(pins))} of {where}")
    if reaches:
        say(TOOL, f"{level}: SRAM pins: FAIL, asynchronous resets on {len(reaches)} of {len(behind)} registers "
                  f"behind the pins")
        return False
    say(TOOL, f"{level}: SRAM pins: PASS, {len(behind)} registers behind {pin_count} pins of {len(graph.srams)} SRAMs, "
              f"none with an asynchronous reset")
    return True


def check_reset_domains(level, graph, resets):
    """Registers whose data takes a register that another set of resets clears."""
    reset_registers = {name: register for name, register in graph.registers.items() if register["async"]}
    if not reset_registers:
        raise CheckError(f"{level}: no register has an asynchronous reset")

    # Find the reset ports behind every reset pin
    domains = {}
    cache = {}
    ignored = set()
    for name, register in reset_registers.items():
        key = tuple(sorted(register["async"]))
        if key not in cache:
            _, ports = graph.trace(register["async"], through_registers=True)
            ignored |= ports - set(resets)
            cache[key] = frozenset(ports & set(resets))
        domains[name] = cache[key]
    groups = {}
    for name, ports in domains.items():
        groups.setdefault(ports, []).append(name)
    for ports, names in sorted(groups.items(), key=lambda item: sorted(item[0])):
        say(TOOL, f"{level}: registers cleared by {{{', '.join(sorted(ports))}}}: {len(names)}")
    if ignored:
        say(TOOL, f"{level}: taken as static in the reset network: {', '.join(sorted(ignored))}")
    unreached = [reset for reset in resets if not any(reset in ports for ports in groups)]
    if unreached:
        raise CheckError(f"{level}: {', '.join(unreached)} reaches no reset pin")

    # Compare each register with the reset registers in its data fan-in
    failures = []
    for name, register in sorted(reset_registers.items()):
        if not domains[name]:
            failures.append(f"{name} has a reset that no reset port drives")
            continue
        sources, _ = graph.trace(register["data"])
        for source in sorted(sources & set(reset_registers)):
            if not domains[source] <= domains[name]:
                failures.append(f"{name} {{{', '.join(sorted(domains[name]))}}} takes {source} "
                                f"{{{', '.join(sorted(domains[source]))}}}")
    for failure in failures:
        say(TOOL, f"{level}: reset domains: FAIL {failure}")
    if failures:
        say(TOOL, f"{level}: reset domains: FAIL, crossings into a smaller reset domain: {len(failures)}")
        return False
    say(TOOL, f"{level}: reset domains: PASS, {len(reset_registers)} registers with an asynchronous reset in "
              f"{len(groups)} {'domain' if len(groups) == 1 else 'domains'}, none taking a register outside its domain")
    return True


def check_port_inputs(level, graph, resets):
    """Reset registers that take a register without reset that loads an input port."""
    reset_registers = {name for name, register in graph.registers.items() if register["async"]}
    quiet = STATIC_PORTS | set(resets)

    # Find the input ports that each register without reset loads
    loads = {}
    for name, register in graph.registers.items():
        if name in reset_registers:
            continue
        _, ports = graph.trace(register["data"])
        if ports - quiet:
            loads[name] = sorted(ports - quiet)

    # Collect the crossings of each reset register
    crossings = {}
    for name in sorted(reset_registers):
        sources, _ = graph.trace(graph.registers[name]["data"])
        for source in sorted(sources & set(loads)):
            crossings.setdefault(name, []).append(source)

    # Hold the accepted list to the registers that cross
    accepted = ACCEPTED_PORT_INPUTS[level]
    failures = []
    for name, reason in sorted(accepted.items()):
        if name not in graph.registers:
            failures.append(f"{name} is accepted but no register has that name")
        elif name not in crossings:
            failures.append(f"{name} is accepted but takes no port input through a register without reset")
        else:
            taken = ", ".join(f"{source} ({', '.join(loads[source])})" for source in crossings[name])
            say(TOOL, f"{level}: port inputs: accepted {name} taking {taken}. {reason}")
    for name, sources in sorted(crossings.items()):
        if name in accepted:
            continue
        for source in sources:
            failures.append(f"{name} takes {source}, which has no reset and loads {', '.join(loads[source])}")

    # Report
    for failure in failures:
        say(TOOL, f"{level}: port inputs: FAIL {failure}")
    if failures:
        say(TOOL, f"{level}: port inputs: FAIL, {len(failures)} open, {len(crossings)} reset registers taking "
                  f"a port input through a register without reset")
        return False
    taken = f"taken by {len(crossings)} reset registers, each accepted" if crossings else "taken by no reset register"
    say(TOOL, f"{level}: port inputs: PASS, {len(loads)} registers without reset load an input port, {taken}")
    return True


def check_level(level, root, out, timeout):
    folder = os.path.join(out, level)
    os.makedirs(folder, exist_ok=True)
    _, resets, _ = design_ports(level)
    module = elaborate(level, root, folder, timeout)
    graph = Graph(level, module)
    say(TOOL, f"{level}: {len(graph.registers)} registers, {len(graph.srams)} SRAMs, {len(graph.driver)} driven bits")
    missing = [reset for reset in resets if reset not in graph.port_bits]
    if missing:
        raise CheckError(f"{level}: no port {', '.join(missing)}")
    pins = check_sram_pins(level, graph)
    domains = check_reset_domains(level, graph, resets)
    inputs = check_port_inputs(level, graph, resets)
    return pins and domains and inputs


def main():
    parser = argparse.ArgumentParser(description="Check the reset crossings of a level's RTL in Yosys.")
    parser.add_argument("--level", action="append", choices=LEVELS, help="default: both levels")
    parser.add_argument("--root", default=ROOT, help="project folder whose RTL is read")
    parser.add_argument("--out", required=True, help="folder for the netlists and logs")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for Yosys")
    arguments = parser.parse_args()

    results = [check_level(level, arguments.root, arguments.out, arguments.timeout) for level in arguments.level or LEVELS]
    if not all(results):
        raise CheckError("a reset crossing is open")
    say(TOOL, "PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(TOOL, f"FAIL {error}")
        sys.exit(1)
