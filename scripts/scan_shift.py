#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import sys

from netlist import (CheckError, Cells, Connectivity, bench_declarations, bench_instance, build_cell_models,
                     design_ports, read_netlist, run, say, verilator_command)

TOOL = "scan-sim"
MAX_FLOPS = 800
WINDOW_BITS = 128
SHIFT_PERIOD_NS = 40
SPARE_REASON = ("spare flops for changes in metal only, kept off the chains "
                "(implementation guide, spare cells)")


def is_spare(path):
    """Whether the last component of an instance path names a spare cell."""
    return re.split(r"[/.]", path.replace("\\", ""))[-1].startswith("spare_")


class Tracer:
    """Scan chains and clock roots, followed from SI to Q through buffers, lockup latches and hardened blocks."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.connectivity = {}
        self.chains = {}

    def connect(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.cells)
        return self.connectivity[name]

    def output_pin(self, cell):
        return next(pin for pin, (direction, _) in self.cells.pins(cell).items() if direction == "output")

    def input_pin(self, cell):
        return next(pin for pin, (direction, _) in self.cells.pins(cell).items() if direction == "input")

    def scan_loads(self, connectivity, net):
        """Scan inputs that a net reaches through buffers and inverters, with the inversion on the way."""
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for bit, direction in connectivity.port_of_net.get(net, []):
                if direction == "output" and bit.startswith("scan_out["):
                    found.append(("port", bit, inverted))
            for instance, cell, pin in connectivity.loads.get(net, []):
                kind = self.cells.kind(cell)
                if kind == "scan_flop" and pin == "SCD":
                    found.append(("flop", instance, inverted))
                elif kind == "block" and pin.startswith("scan_in["):
                    found.append(("block", (instance, cell, int(pin[8:-1])), inverted))
                elif kind in ("buffer", "inverter") or (kind == "latch" and pin == "D"):
                    output = connectivity.net(instance, "Q" if kind == "latch" else self.output_pin(cell))
                    if output is not None:
                        pending.append((output, inverted ^ (kind == "inverter")))
        return found

    def clock_root(self, connectivity, net, inverted, where):
        """Input port that clocks a net, through buffers, inverters and clock gates."""
        for _ in range(256):
            ports = [bit for bit, direction in connectivity.port_of_net.get(net, []) if direction == "input"]
            if ports:
                return ports[0], inverted
            drivers = connectivity.drivers.get(net, [])
            if len(drivers) != 1:
                raise CheckError(f"{where}: its clock net {net} has {len(drivers)} drivers and no input port")
            instance, cell, _ = drivers[0]
            kind = self.cells.kind(cell)
            if kind in ("buffer", "inverter"):
                net = connectivity.net(instance, self.input_pin(cell))
                inverted ^= kind == "inverter"
            elif kind == "clock_gate":
                net = connectivity.net(instance, "CLK")
            else:
                raise CheckError(f"{where}: its clock comes from {cell} {instance}")
        raise CheckError(f"{where}: no clock port within 256 cells")

    def chain(self, module_name, index):
        """Flops of one chain in shift order as (path, clock port, inverted clock), and the chain's inversion."""
        key = (module_name, index)
        if key in self.chains:
            return self.chains[key]
        connectivity = self.connect(module_name)
        where = f"{module_name} chain {index}"
        start = f"scan_in[{index}]"
        if start not in self.modules[module_name].ports["scan_in"][1]:
            raise CheckError(f"{where}: the module has no port {start}")
        net = connectivity.port_net(start)
        flops = []
        own = set()
        inverted = 0
        last = start
        while True:
            found = self.scan_loads(connectivity, net)
            if not found:
                raise CheckError(f"{where}: breaks after {last}, whose output reaches no scan input or scan_out")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise CheckError(f"{where}: forks after {last} into {names}")
            kind, target, flip = found[0]
            inverted ^= flip
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise CheckError(f"{where}: ends at {target}")
                break
            if kind == "flop":
                if target in own:
                    raise CheckError(f"{where}: passes {target} twice")
                own.add(target)
                cell = connectivity.instances[target][0]
                clock = self.clock_root(connectivity, connectivity.net(target, "CLK"), 0, target)
                flops.append((target, *clock))
                net = connectivity.net(target, "Q")
                if net is None:
                    net = connectivity.net(target, "Q_N")
                    inverted ^= 1
                if net is None:
                    raise CheckError(f"{where}: {target} ({cell}) drives nothing")
                last = target
                continue
            instance, cell, inner_index = target
            inner_flops, inner_inverted = self.chain(cell, inner_index)
            inverted ^= inner_inverted
            for path, port, clock_inverted in inner_flops:
                clock = self.clock_root(connectivity, connectivity.net(instance, port), clock_inverted, f"{instance}/{path}")
                flops.append((f"{instance}/{path}", *clock))
            net = connectivity.net(instance, f"scan_out[{inner_index}]")
            if net is None:
                raise CheckError(f"{where}: {instance}.scan_out[{inner_index}] is unconnected")
            last = f"{instance}.scan_out[{inner_index}]"
        self.chains[key] = (flops, inverted)
        return self.chains[key]

    def flops(self, module_name):
        """Flops of a module itself, not of the blocks that it holds."""
        return [name for cell, name, _ in self.modules[module_name].instances
                if self.cells.kind(cell) in ("flop", "scan_flop")]


def write_bench(path, module, clocks, resets, lengths):
    """Testbench that shifts random bits through every chain at once and measures each chain's delay."""
    chains = len(lengths)
    cycles = max(lengths) + WINDOW_BITS
    lines = ["// Generated by scripts/scan_shift.py", "`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines += [f"  localparam int CHAINS = {chains};", f"  localparam int CYCLES = {cycles};",
              f"  localparam int WINDOW = {WINDOW_BITS};", ""]
    lines += bench_declarations(module)
    lines += ["  bit sent [CHAINS][CYCLES];", "  bit seen [CHAINS][CYCLES];", "  int delay;", "  bit inverted;",
              "  bit straight;", "  bit flipped;", ""]
    lines += bench_instance(module) + [""]
    inputs = [name for name in module.order if module.ports[name][0] == "input"]
    lines.append("  initial begin")
    lines.append("    // Hold the level in shift")
    for name in inputs:
        if name in clocks:
            value = "1'b0"
        elif name in resets:
            value = "1'b1" if resets[name] == "low" else "1'b0"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = "'0"
        lines.append(f"    {name} = {value};")
    clock_high = " ".join(f"{name} = 1'b1;" for name in clocks)
    clock_low = " ".join(f"{name} = 1'b0;" for name in clocks)
    lines += [
        "    for (int c = 0; c < CHAINS; c++)",
        "      for (int k = 0; k < CYCLES; k++)",
        "        sent[c][k] = 1'($urandom);",
        "",
        "    // Shift every chain at 25 MHz",
        "    $display(\"SHIFT %0d cycles through %0d chains\", CYCLES, CHAINS);",
        "    for (int k = 0; k < CYCLES; k++) begin",
        f"      #{SHIFT_PERIOD_NS // 4};",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        seen[c][k] = scan_out[c];",
        "        scan_in[c] = sent[c][k];",
        "      end",
        f"      #{SHIFT_PERIOD_NS // 4} {clock_high}",
        f"      #{SHIFT_PERIOD_NS // 2} {clock_low}",
        "    end",
        "",
        "    // Find the delay at which each chain repeats its input",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      delay = -1;",
        "      inverted = 0;",
        "      for (int d = 0; d <= CYCLES - WINDOW && delay < 0; d++) begin",
        "        straight = 1;",
        "        flipped = 1;",
        "        for (int k = d; k < CYCLES; k++) begin",
        "          if (seen[c][k] != sent[c][k - d]) straight = 0;",
        "          if (seen[c][k] == sent[c][k - d]) flipped = 0;",
        "        end",
        "        if (straight || flipped) begin",
        "          delay = d;",
        "          inverted = flipped;",
        "        end",
        "      end",
        "      $display(\"CHAIN %0d DELAY %0d INVERTED %0d\", c, delay, inverted);",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Shift a known sequence through every scan chain of a gate netlist.")
    parser.add_argument("--level", required=True, choices=["filter_lane", "delphinus_mod"])
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block that the level holds")
    parser.add_argument("--out", required=True, help="folder for the bench, build and logs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    clocks, resets, _ = design_ports(arguments.level)

    # Read the netlists
    modules = {}
    blocks = {}
    for path in arguments.block:
        say(TOOL, f"reading block netlist {path}")
        blocks.update(read_netlist(path))
    say(TOOL, f"reading netlist {arguments.netlist}")
    modules.update(blocks)
    modules.update(read_netlist(arguments.netlist))
    if arguments.level not in modules:
        raise CheckError(f"{arguments.netlist} holds no module {arguments.level}")
    models = build_cell_models(os.path.join(arguments.out, "..", "cells"))
    cells = Cells(models, blocks)
    top = modules[arguments.level]

    # Trace every chain
    tracer = Tracer(modules, cells)
    chain_count = len(top.ports["scan_in"][1])
    failures = []
    lengths = []
    expected_inversion = []
    for index in range(chain_count):
        flops, inverted = tracer.chain(arguments.level, index)
        domains = sorted({(port, clock_inverted) for _, port, clock_inverted in flops})
        names = ", ".join(f"{port}{' inverted' if clock_inverted else ''}" for port, clock_inverted in domains)
        first = flops[0][0] if flops else "-"
        last = flops[-1][0] if flops else "-"
        say(TOOL, f"chain {index}: {len(flops)} flops on {names or 'no clock'}, {first} to {last}")
        if not flops:
            failures.append(f"chain {index} holds no flop")
        if len(flops) > MAX_FLOPS:
            failures.append(f"chain {index} holds {len(flops)} flops, more than {MAX_FLOPS}")
        if len(domains) > 1:
            failures.append(f"chain {index} mixes clock domains: {names}")
        lengths.append(len(flops))
        expected_inversion.append(inverted)

    # Check that every flop is on exactly one chain
    chains_of = {}
    for index in range(chain_count):
        for path, _, _ in tracer.chain(arguments.level, index)[0]:
            chains_of.setdefault(path, []).append(index)
    twice = [path for path, indices in chains_of.items() if len(indices) > 1]
    if twice:
        failures.append(f"{len(twice)} flops lie on two chains, such as {twice[0]} on {chains_of[twice[0]]}")
    own = tracer.flops(arguments.level)
    missing = [name for name in own if name not in chains_of]
    spares = {arguments.level: sum(map(is_spare, missing))}
    loose = [name for name in missing if not is_spare(name)]
    say(TOOL, f"{arguments.level}: {len(own) - len(missing)} of its own {len(own)} flops on a chain")
    if loose:
        failures.append(f"{len(loose)} flops of {arguments.level} lie on no chain, such as {', '.join(loose[:3])}")
    for cell, instance, _ in top.instances:
        if cell in blocks:
            paths = [f"{instance}/{name}" for name in tracer.flops(cell)]
            missing = [path for path in paths if path not in chains_of]
            spares[instance] = sum(map(is_spare, missing))
            loose = [path for path in missing if not is_spare(path)]
            say(TOOL, f"{instance}: {len(paths) - len(missing)} of its {len(paths)} flops on a chain")
            if loose:
                failures.append(f"{instance}: {len(loose)} of its flops lie on no chain, "
                                f"such as {', '.join(loose[:3])}")
    where = "".join(f", {count} in {name}" for name, count in spares.items() if count)
    say(TOOL, f"accepted {sum(spares.values())} spare flops on no chain{where}: {SPARE_REASON}")
    if failures:
        raise CheckError("; ".join(failures))

    # Build and run the shift bench
    bench = os.path.join(arguments.out, "scan_shift_tb.sv")
    cycles = write_bench(bench, top, clocks, resets, lengths)
    build = os.path.join(arguments.out, "obj")
    command = verilator_command("scan_shift_tb", build, "scan_shift", arguments.threads)
    command += models + arguments.block + [arguments.netlist, bench]
    say(TOOL, f"building the bench with Verilator ({cycles} shift cycles)")
    seconds = run(command, os.path.join(arguments.out, "build.log"), arguments.timeout)
    say(TOOL, f"built in {seconds:.0f} s")
    log_path = os.path.join(arguments.out, "sim.log")
    seconds = run([os.path.join(build, "scan_shift"), f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"],
                  log_path, arguments.timeout)
    say(TOOL, f"simulated in {seconds:.0f} s")

    # Judge each chain's delay against its traced length
    measured = {}
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"CHAIN (\d+) DELAY (-?\d+) INVERTED (\d)", line)
            if match:
                measured[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    for index, length in enumerate(lengths):
        if index not in measured:
            failures.append(f"chain {index}: no result in {log_path}")
            continue
        delay, inverted = measured[index]
        if delay < 0:
            text = "its output never repeats its input"
        else:
            text = f"delay {delay} cycles{', inverted' if inverted else ''}"
        good = delay == length and inverted == expected_inversion[index]
        say(TOOL, f"chain {index}: {text}, {length} flops traced: {'pass' if good else 'FAIL'}")
        if not good:
            failures.append(f"chain {index}: {text} against {length} flops")
    if failures:
        raise CheckError("; ".join(failures))
    say(TOOL, f"PASS {arguments.level}: {chain_count} chains, {sum(lengths)} flops, longest {max(lengths)}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(TOOL, f"FAIL {error}")
        sys.exit(1)
