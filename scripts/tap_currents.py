#!/usr/bin/env python3
# Supply tap currents of a sign-off run

import argparse
import csv
import json
import os
import re
import sys

TOOL = "tap-currents"
SUPPLY_V = 1.2
NETS = ("VDD", "VSS")

# Source pins as the IR script of a sign-off run lists them, in database units
SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
SOURCES_LINE = "set ::so::sources "


class TapError(Exception):
    pass


def say(text):
    print(f"{TOOL}: {text}", flush=True)


def read_sources(path, units):
    """Tap pins of one net as (layer, x0, y0, x1, y1) in um."""
    if not os.path.isfile(path):
        raise TapError(f"missing {path}")
    with open(path) as handle:
        lines = [line for line in handle if line.startswith(SOURCES_LINE)]
    if len(lines) != 1:
        raise TapError(f"{path}: expected one line starting '{SOURCES_LINE.strip()}', found {len(lines)}")
    taps = [(layer, *(int(value) / units for value in box)) for layer, *box in SOURCE.findall(lines[0])]
    if not taps:
        raise TapError(f"{path}: no source pin in the sources line")
    return taps


def tap_currents(path, taps):
    """Current through each tap pin: the branches with one end inside the pin and one outside."""
    if not os.path.isfile(path):
        raise TapError(f"missing {path}")

    def inside(tap, x, y):
        _, x0, y0, x1, y1 = tap
        return x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3

    currents = [0.0] * len(taps)
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[-1].strip() != "Current":
            raise TapError(f"{path}: the header does not end in Current")
        for number, row in enumerate(rows, start=2):
            try:
                x0, y0, x1, y1, current = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except (IndexError, ValueError):
                raise TapError(f"{path}: line {number} is not a branch: {','.join(row)[:80]}")
            for index, tap in enumerate(taps):
                if inside(tap, x0, y0) != inside(tap, x1, y1):
                    currents[index] += abs(current)
    return currents


def main():
    parser = argparse.ArgumentParser(description="Print the current of every supply tap of a sign-off run.")
    parser.add_argument("--signoff", required=True, help="the run's output folder")
    parser.add_argument("--scale", type=float, default=1.25, help="factor of the second column")
    parser.add_argument("--units", type=int, default=1000, help="database units per um")
    parser.add_argument("--tolerance", type=float, default=0.01,
                        help="largest relative difference between the taps' sum and the run's power")
    args = parser.parse_args()

    try:
        report_path = os.path.join(args.signoff, "report.json")
        if not os.path.isfile(report_path):
            raise TapError(f"missing {report_path}")
        with open(report_path) as handle:
            report = json.load(handle)
        power_mw = report.get("figures", {}).get("power_mw")
        if power_mw is None:
            raise TapError(f"{report_path} has no figure power_mw")
        expected_ma = power_mw / SUPPLY_V
        say(f"{report.get('name')}: {power_mw:.1f} mW, {expected_ma:.1f} mA a rail at {SUPPLY_V} V")

        # Each net's taps, and their sum against the run's power
        for net in NETS:
            taps = read_sources(os.path.join(args.signoff, "ir", f"{net}.tcl"), args.units)
            currents = tap_currents(os.path.join(args.signoff, "ir", f"{net}.current.csv"), taps)
            for tap, current in zip(taps, currents):
                x = (tap[1] + tap[3]) / 2
                y = (tap[2] + tap[4]) / 2
                say(f"  {net} {tap[0]} ({x:.3f}, {y:.3f}): {current * 1e3:.1f} mA, "
                    f"{args.scale:g} x {current * 1e3 * args.scale:.1f} mA")
            total_ma = sum(currents) * 1e3
            say(f"  {net} all {len(taps)} taps: {total_ma:.1f} mA, {args.scale:g} x {total_ma * args.scale:.1f} mA")
            if abs(total_ma - expected_ma) > args.tolerance * expected_ma:
                raise TapError(f"{net}: the taps carry {total_ma:.1f} mA where the run's power gives "
                               f"{expected_ma:.1f} mA, so the files were misread")
    except (TapError, OSError, json.JSONDecodeError) as error:
        say(f"FAIL, {error}")
        return 1

    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
