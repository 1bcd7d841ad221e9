#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import os
import re
import sys

from netlist import FLOW_HOME, ROOT, SRAM, CheckError, need_file, read_netlist, run, say

sys.path.insert(0, os.path.join(ROOT, "flow", "scripts"))
from scale_spef import scale_spef  # noqa: E402

TOOL = "flat-timing"
TOP = "delphinus_mod"
LANE = "filter_lane"

# Cell and SRAM Liberty of each corner as sign-off names them, and sign-off's
# wire capacitance there as a multiple of the nominal extraction
CORNERS = {
    "slow": ("slow_1p08V_125C", "sg13g2_stdcell_slow_1p08V_125C.lib", f"{SRAM}_slow_1p08V_125C.lib", 1.12),
    "fast": ("fast_1p32V_m40C", "sg13g2_stdcell_fast_1p32V_m40C.lib", f"{SRAM}_fast_1p32V_m55C.lib", 0.88),
}


def capacitance_unit(path):
    """The multiplier of a SPEF's *C_UNIT line, in picofarads."""
    with open(path) as handle:
        for number, line in enumerate(handle):
            match = re.match(r"\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$", line)
            if match:
                return float(match.group(1)) * (1.0 if match.group(2) == "PF" else 1e-3)
            if line.startswith("*D_NET") or number > 200:
                break
    raise CheckError(f"{path} has no *C_UNIT line in its header")


def corner_spef(name, path, scale, out):
    """A SPEF at sign-off's capacitance of the corner: taken as it is, or a scaled copy of a nominal one."""
    unit = capacitance_unit(path)
    if abs(unit - scale) < 1e-6:
        say(TOOL, f"{name}: {path} is at {scale} times nominal capacitance already")
        return path
    if abs(unit - 1.0) > 1e-6:
        raise CheckError(f"{path} gives *C_UNIT {unit:g} PF, neither nominal nor the corner's {scale}")
    scaled = os.path.join(out, f"{name}_{scale}.spef")
    try:
        nets = scale_spef(path, scaled, scale)
    except SystemExit as error:
        raise CheckError(str(error))
    say(TOOL, f"{name}: {nets} nets of {path} scaled to {scale} times nominal capacitance in {scaled}")
    return scaled


def level_inputs(name, signoff_folder, fallback, fallback_spef, corner, out):
    """Netlist and parasitics of one level: sign-off's pair when both exist, else the flow's, else the netlist alone."""
    corner_name, _, _, scale = CORNERS[corner]
    netlist = os.path.join(signoff_folder, "layout", "final.v")
    spef = os.path.join(signoff_folder, "parasitics", f"{corner_name}.spef")
    if os.path.isfile(netlist) and os.path.isfile(spef):
        return netlist, corner_spef(name, spef, scale, out)
    if fallback_spef and os.path.isfile(fallback_spef):
        say(TOOL, f"NOTE {name}: no sign-off netlist and parasitics in {signoff_folder}, "
                  f"so {fallback} is timed with the flow's extraction {fallback_spef}")
        return need_file(fallback, f"{name} netlist"), corner_spef(name, fallback_spef, scale, out)
    say(TOOL, f"NOTE {name}: no sign-off netlist and parasitics in {signoff_folder} ({os.path.basename(spef)}) "
              f"and no extraction of the flow, so {fallback} is timed WITHOUT PARASITICS")
    return need_file(fallback, f"{name} netlist"), ""


def judge_annotation(text):
    """Failures of the parasitic annotation: every driver of a net and every SPEF line must be read."""
    failures = []
    counts = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", text, re.M)
    if [kind for _, kind in counts] != ["unannotated", "partially unannotated"]:
        return ["the parasitic annotation report is missing"]
    listed = re.findall(r"^ANNOTATION (\w+) (\S+)(?: (\S+))?$", text, re.M)
    if len(listed) != sum(int(count) for count, _ in counts):
        failures.append(f"{sum(int(count) for count, _ in counts)} drivers lack parasitics and "
                        f"{len(listed)} were classified")
    kinds = {}
    for kind, pin, net in listed:
        kinds.setdefault(kind, []).append(f"{pin} ({net})" if net else pin)

    # A driver pin that the netlist connects to no net, such as a clock tree's dummy load, has nothing to extract
    unconnected = kinds.pop("unconnected", [])
    say(TOOL, f"parasitics: {len(listed)} drivers without parasitics, {len(unconnected)} of them on no net"
              + (f" (such as {', '.join(unconnected[:3])})" if unconnected else ""))
    for kind, pins in sorted(kinds.items()):
        say(TOOL, f"  {len(pins)} drivers {kind}: {', '.join(pins[:5])}{' and more' if len(pins) > 5 else ''}")
        failures.append(f"{len(pins)} drivers of nets have no parasitics ({kind}), such as {pins[0]}")

    # A port node of a lane's SPEF drops only where the top leaves that lane pin open
    open_pins = set(re.findall(r"^OPEN (\S+)$", text, re.M))
    dropped, other = [], []
    for line in re.findall(r"^Warning \d+: \S+\.spef .*$", text, re.M):
        match = re.match(r"^Warning 1655: \S+ line \d+, (\S+) not connected to net (\S+)/(\S+)\.$", line)
        if match and match.group(1) == match.group(3) and f"{match.group(2)}/{match.group(1)}" in open_pins:
            dropped.append(f"{match.group(2)}/{match.group(1)}")
        else:
            other.append(line)
    say(TOOL, f"parasitics: {len(dropped)} SPEF port nodes dropped at lane pins that the top leaves open"
              + (f" ({', '.join(sorted(set(dropped)))})" if dropped else "") + f", {len(other)} other SPEF warnings")
    for line in other[:5]:
        say(TOOL, f"  {line}")
    if other:
        failures.append(f"{len(other)} SPEF lines were not read as written, the first: {other[0]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Time the top with its four lanes flat in OpenSTA, at one corner.")
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", TOP, "func.sdc"))
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off folder, with layout/final.v and parasitics/")
    parser.add_argument("--lane-signoff", required=True, help="the lane's sign-off folder")
    parser.add_argument("--top-netlist", required=True, help="the top's netlist when sign-off has not written one")
    parser.add_argument("--lane-netlist", required=True, help="the lane's netlist when sign-off has not written one")
    parser.add_argument("--top-spef", default="", help="the flow's nominal extraction of the top's netlist")
    parser.add_argument("--lane-spef", default="", help="the flow's nominal extraction of the lane's netlist")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="development only: pass without parasitics and with ideal clocks")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    corner_name, cell_file, sram_file, _ = CORNERS[arguments.corner]
    liberty = [need_file(os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lib", cell_file), "cell Liberty"),
               need_file(os.path.join(ROOT, "build", "kit", sram_file), "SRAM Liberty copy")]
    need_file(arguments.sdc, "SDC")

    # Pick the netlists and parasitics
    top_netlist, top_spef = level_inputs(TOP, arguments.top_signoff, arguments.top_netlist, arguments.top_spef,
                                         arguments.corner, arguments.out)
    lane_netlist, lane_spef = level_inputs(LANE, arguments.lane_signoff, arguments.lane_netlist, arguments.lane_spef,
                                           arguments.corner, arguments.out)
    missing = not (top_spef and lane_spef)
    if missing and not arguments.no_parasitics:
        say(TOOL, "NOTE parasitics are missing and --no-parasitics is not given: this run cannot pass")
    lanes = [name for cell, name, _ in read_netlist(top_netlist)[TOP].instances if cell == LANE]
    if len(lanes) != 4:
        raise CheckError(f"{top_netlist} holds {len(lanes)} {LANE} instances, not 4")
    say(TOOL, f"{arguments.corner} corner: {top_netlist} with {', '.join(lanes)} from {lane_netlist}, "
              f"{'ideal clocks' if missing else 'clocks propagated'}")

    # Run OpenSTA
    environment = {
        "FLAT_LIBERTY": " ".join(liberty),
        "FLAT_TOP_NETLIST": top_netlist,
        "FLAT_LANE_NETLIST": lane_netlist,
        "FLAT_TOP_SPEF": top_spef,
        "FLAT_LANE_SPEF": lane_spef,
        "FLAT_SDC": arguments.sdc,
        "FLAT_LANES": " ".join(lanes),
        "FLAT_PROPAGATED": "0" if missing else "1",
    }
    os.environ.update(environment)
    log_path = os.path.join(arguments.out, f"{arguments.corner}.log")
    seconds = run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "flat_timing.tcl")],
                  log_path, arguments.timeout)
    say(TOOL, f"OpenSTA took {seconds:.0f} s, report in {log_path}")

    # Read the figures and crossing paths
    figures = {}
    crossings = []
    done = False
    with open(log_path) as handle:
        text = handle.read()
    for line in text.splitlines():
        match = re.match(r"FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        match = re.match(r"CROSSING (\w+) (\w+) (\S+)(?: (\S+) (\S+))?$", line)
        if match:
            crossings.append(match.groups())
        done = done or line == "FLAT DONE"
    errors = re.findall(r"^Error.*$", text, re.M)
    if errors:
        raise CheckError(f"OpenSTA reported {len(errors)} errors, the first: {errors[0]}")
    wanted = ["setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns"]
    if not done or any(name not in figures for name in wanted):
        raise CheckError(f"the report has no figures or end, see {log_path}")
    if not crossings:
        raise CheckError(f"no paths across a lane boundary were reported, see {log_path}")
    timed = sorted((row for row in crossings if row[2] != "none"), key=lambda row: (row[0], float(row[2])))
    unconstrained = sorted({row[1] for row in crossings if row[2] == "none"})

    # Print the result
    say(TOOL, f"{arguments.corner}: setup WNS {figures['setup_wns_ns']:.3f} ns, TNS {figures['setup_tns_ns']:.3f} ns; "
              f"hold WNS {figures['hold_wns_ns']:.3f} ns, TNS {figures['hold_tns_ns']:.3f} ns")
    say(TOOL, "worst path through each lane port, over the four lanes:")
    for name, port, slack, start, end in timed:
        say(TOOL, f"  {name:5} {port:10} {float(slack):7.3f} ns  {start} -> {end}")
    if unconstrained:
        say(TOOL, f"  no timed path through {', '.join(unconstrained)}")
    failures = [f"{name} slack is negative" for name in ("setup", "hold") if figures[f"{name}_wns_ns"] < 0]
    if top_spef or lane_spef:
        failures += judge_annotation(text)
    if missing and not arguments.no_parasitics:
        failures.append("timed without parasitics, and sign-off's final netlists and SPEF are needed")
    if failures:
        raise CheckError(f"{arguments.corner} corner: {'; '.join(failures)}")
    say(TOOL, f"PASS {arguments.corner}{' (without parasitics, development run)' if missing else ''}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(TOOL, f"FAIL {error}")
        sys.exit(1)
