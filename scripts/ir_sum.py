#!/usr/bin/env python3
# Summed static IR drop of the top and the lane

import argparse
import json
import os
import re
import sys

TOOL = "ir-sum"
SUPPLY_MV = 1200.0
LIMIT_PCT = 2.0
VIRUS_SCALE = 1.25
SHARES_PCT = {"delphinus_mod": 1.2, "filter_lane": 0.4}

# Item text of sign-off's ir check, one item drop/NET for each supply net
DROP_TEXT = re.compile(r"^(\S+) % \(at most \S+\), (\S+) mV at (\S+) \((\S+), (\S+)\)$")


class CheckError(Exception):
    pass


def say(text):
    print(f"{TOOL}: {text}", flush=True)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: {text!r} is not a number")


def read_drops(level, path):
    """Worst drop of each supply net in one sign-off report, in percent and millivolts."""
    if not os.path.isfile(path):
        raise CheckError(f"{level}: missing sign-off report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise CheckError(f"{level}: {path} is not JSON ({error})")
    say(f"{level}: {path}, run {report.get('name')}, verdict {report.get('verdict')}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise CheckError(f"{level}: the report has no ir check")
    items = check.get("items", [])
    if check.get("status") not in ("pass", "fail", "open"):
        reason = "; ".join(f"{item.get('name')}: {item.get('text')}" for item in items[:2]) or "no items"
        raise CheckError(f"{level}: the ir check did not run ({check.get('status')}: {reason})")
    for figure in ("ir_drop_pct", "ir_drop_mv", "power_mw"):
        if figure not in report.get("figures", {}):
            raise CheckError(f"{level}: the report has no figure {figure}")

    drops = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise CheckError(f"{level}: unparsed item {name}: {item.get('text')!r}")
        percent = number(match.group(1), name)
        millivolts = number(match.group(2), name)
        drops[name[5:]] = (percent, millivolts, match.group(3))
    if not drops:
        raise CheckError(f"{level}: the ir check has no drop/NET items")

    # Hold the per-net items to the figure that sign-off records
    worst = max(percent for percent, _, _ in drops.values())
    figure = report["figures"]["ir_drop_pct"]
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        raise CheckError(f"{level}: the figure ir_drop_pct is not a number: {figure!r}")
    if abs(worst - figure) > 1e-3 * max(1.0, abs(figure)):
        raise CheckError(f"{level}: the worst net drop {worst:.5g}% differs from the figure ir_drop_pct {figure:.5g}%")
    return report.get("name"), figure_value(report, "power_mw", level), drops


def figure_value(report, name, level):
    value = report["figures"][name]
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or value <= 0:
        raise CheckError(f"{level}: the figure {name} is not a positive number: {value!r}")
    return float(value)


def read_sram_share(level, path, run, power_mw):
    """Power that the run's report leaves out of its SRAMs' reads, from sram-share's summary of the same run."""
    if not os.path.isfile(path):
        raise CheckError(f"{level}: missing SRAM share summary {path} (make sram-share writes it)")
    try:
        with open(path) as handle:
            summary = json.load(handle)
    except json.JSONDecodeError as error:
        raise CheckError(f"{level}: {path} is not JSON ({error})")
    for key in ("run", "power_mw", "missing_mw"):
        if key not in summary:
            raise CheckError(f"{level}: {path} has no {key}")
    if summary["run"] != run:
        raise CheckError(f"{level}: {path} is of the run {summary['run']}, and the IR report of {run}")
    if abs(summary["power_mw"] - power_mw) > 1e-6 * power_mw:
        raise CheckError(f"{level}: {path} counts {summary['power_mw']:.4f} mW, the IR report {power_mw:.4f} mW")
    missing = number(str(summary["missing_mw"]), path)
    if missing < 0:
        raise CheckError(f"{level}: {path} gives a negative missing power")
    return missing


def main():
    parser = argparse.ArgumentParser(description="Add the virus runs' static IR drop of the top and the lane, per rail.")
    parser.add_argument("--top-report", required=True, help="report.json of the top's virus run")
    parser.add_argument("--lane-report", required=True, help="report.json of the lane's virus run")
    parser.add_argument("--top-sram-share", required=True, help="sram-share's summary.json of the top's virus run")
    parser.add_argument("--lane-sram-share", required=True, help="sram-share's summary.json of the lane's virus run")
    arguments = parser.parse_args()

    # Read each level's drops, and scale them by the SRAM read power that its report leaves out
    levels = {}
    for level, report, share in (("delphinus_mod", arguments.top_report, arguments.top_sram_share),
                                 ("filter_lane", arguments.lane_report, arguments.lane_sram_share)):
        run, power_mw, drops = read_drops(level, report)
        missing_mw = read_sram_share(level, share, run, power_mw)
        scale = (power_mw + missing_mw) / power_mw
        say(f"{level}: {missing_mw:.3f} mW of SRAM reads missing from {power_mw:.3f} mW, drops taken {scale:.4f} times")
        levels[level] = {net: (percent * scale, millivolts * scale, instance)
                         for net, (percent, millivolts, instance) in drops.items()}
    nets = sorted(set(levels["delphinus_mod"]) | set(levels["filter_lane"]))
    for level, drops in levels.items():
        if set(drops) != set(nets):
            raise CheckError(f"{level} reports the nets {', '.join(sorted(drops))}, the other level {', '.join(nets)}")

    # Print each level's share at the virus's own power
    limit_mv = SUPPLY_MV * LIMIT_PCT / 100
    for level, drops in levels.items():
        for net in nets:
            percent, millivolts, instance = drops[net]
            state = "within" if percent <= SHARES_PCT[level] else "OVER"
            say(f"{level} {net}: {millivolts:.3g} mV, {percent:.4g}% at {instance}, {state} its share of "
                f"{SHARES_PCT[level]:.1f}%")

    # Add the levels per rail at 1.25 times the virus's power
    failed = []
    for net in nets:
        top_mv = levels["delphinus_mod"][net][1]
        lane_mv = levels["filter_lane"][net][1]
        total = VIRUS_SCALE * (top_mv + lane_mv)
        state = "pass" if total <= limit_mv else "FAIL"
        say(f"{net}: {VIRUS_SCALE} x ({top_mv:.3g} + {lane_mv:.3g}) mV = {total:.2f} mV, "
            f"{100 * total / SUPPLY_MV:.3f}% of {SUPPLY_MV / 1000:.1f} V against {limit_mv:.1f} mV: {state}")
        if total > limit_mv:
            failed.append(net)
    if failed:
        raise CheckError(f"the summed drop is over {LIMIT_PCT}% on {', '.join(failed)}")
    say("PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"FAIL {error}")
        sys.exit(1)
