#!/usr/bin/env python3
# Strict antenna check of a level's GDS
#
# The kit's antenna deck counts a net's diffusion (a driver or a diode) as
# protecting its gates on every layer. In the wafer it protects them only
# once metal of the layer being etched, or of a lower one, joins them. The
# sign-off command's notes (signoff help closing, section ihp-sg13g2) give a
# stricter form of the kit's deck: a layer's metal counts toward a gate's
# cumulative ratio (rule Ant.b) unless a diffusion of more than 0.16 um2 is
# joined to the gate through that layer and the ones below it. This check
# writes that form of the kit's deck into its output folder at run time, by
# the same three edits, runs it with KLayout on the GDS, and reads the report:
#   - a gate whose cumulative metal ratio exceeds the allowance fails;
#   - a gate over the deck's limit (200 in the kit) but within the allowance
#     (220, which the same notes let stand) is listed and does not fail;
#   - any item of another rule of the deck fails.
# The gates of one net share their ratios, so the items are gathered into
# nets by their ratios layer by layer, within the cell that the report names
# (at the top, a lane's own nets come in the lane's cell, at the lane's
# coordinates). A deck edit that does not apply, a KLayout failure or
# time-out, a missing report or rule, or a value that does not read as a
# number fails the check.

import argparse
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

TOOL = "strict-antenna"
ALLOWANCE = 220.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LAYER_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
CUMULATIVE = "sum_m1_tm2"
# Rules that the deck always writes, so that a report without one was cut short
EXPECTED = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.b_{metal}" for metal in METALS]

# The three edits, each as (pattern, replacement, count that must match)
EDITS = [
    (re.escape("area(d) > 0.16 ? 1 : 0"), "0", 1),
    (re.escape("{ var =>"), '{ "d" => diode, var =>', 1),
    (re.escape("area(#{var})"), "area(d) > 0.16 ? 0 : area(#{var})", 1),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.M)
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


class CheckError(Exception):
    pass


def say(text):
    print(f"{TOOL}: {text}", flush=True)


def write_deck(kit_decks, path):
    """The kit's antenna deck with the three edits of the sign-off command's notes."""
    source = os.path.join(kit_decks, "antenna.drc")
    if not os.path.isfile(source):
        raise CheckError(f"missing the kit's antenna deck {source}")
    with open(source) as handle:
        text = handle.read()
    for pattern, replacement, count in EDITS:
        found = len(re.findall(pattern, text))
        if found != count:
            raise CheckError(f"the kit's deck has {found} places for the edit {pattern!r}, not {count}")
        text = re.sub(pattern, lambda match: replacement, text)
    text, found = SCRIPT_DIR.subn(f"script_dir = '{kit_decks}'", text)
    if found != 1:
        raise CheckError(f"the kit's deck has {found} script_dir lines, not 1")
    with open(path, "w") as handle:
        handle.write(text)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: {text!r} is not a number")


def read_report(path):
    """Categories with their limits, and items as (category, cell, polygon, values)."""
    if not os.path.isfile(path):
        raise CheckError(f"KLayout wrote no report {path}")
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        raise CheckError(f"{path} is not a report database ({error})")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if name:
            match = re.search(r"= ([0-9.]+)\.$", description)
            limits[name] = float(match.group(1)) if match else None
    missing = [name for name in EXPECTED if name not in limits]
    if missing:
        raise CheckError(f"the report has no rule {', '.join(missing)}: the deck did not run to its end")
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = number(match.group(2), f"{category} item")
                continue
            match = POLYGON.match(text)
            if match:
                polygon = match.group(1)
                continue
            raise CheckError(f"{category} item: unread value {text!r}")
        items.append((category, cell, polygon, values))
    return limits, items


def corner(polygon):
    """Lower-left point of a polygon's text, in um."""
    points = [tuple(float(part) for part in point.split(",")) for point in polygon.split(";")]
    return min(x for x, _ in points), min(y for _, y in points)


def main():
    parser = argparse.ArgumentParser(description="Strict antenna check of a GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds")
    parser.add_argument("--kit-decks", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"))
    args = parser.parse_args()
    # KLayout takes a relative report path from the layout's folder
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)

    try:
        if not os.path.isfile(args.gds):
            raise CheckError(f"missing GDS {args.gds}")
        os.makedirs(args.out, exist_ok=True)
        deck = os.path.join(args.out, "strict_antenna.drc")
        report = os.path.join(args.out, "antenna.lyrdb")
        log = os.path.join(args.out, "klayout.log")
        for old in (report, log):
            if os.path.exists(old):
                os.remove(old)
        write_deck(args.kit_decks, deck)
        say(f"{args.gds} ({args.top}), the kit's antenna deck with the strict edits, {args.threads} threads")
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={args.threads}"]
        try:
            with open(os.path.join(args.out, "klayout.out"), "w") as output:
                done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
        except FileNotFoundError:
            raise CheckError("klayout is not on PATH")
        except subprocess.TimeoutExpired:
            raise CheckError(f"KLayout ran over {args.timeout} s")
        if done.returncode != 0:
            raise CheckError(f"KLayout exited with {done.returncode} (see {args.out}/klayout.out)")
        limits, items = read_report(report)

        limit = limits["Ant.b_TopMetal2"]
        if limit is None:
            raise CheckError("the rule Ant.b_TopMetal2 gives no limit")
        # Cumulative metal ratio: the last layer's item holds the whole sum
        nets = {}
        others = []
        for category, cell, polygon, values in items:
            if category.startswith("Ant.b_"):
                if category != "Ant.b_TopMetal2":
                    continue
                for name in LAYER_RATIOS + [CUMULATIVE]:
                    if name not in values:
                        raise CheckError(f"{category} item at {polygon}: no value {name}")
                if polygon is None:
                    raise CheckError(f"{category} item: no gate polygon")
                key = (cell,) + tuple(values[name] for name in LAYER_RATIOS)
                net = nets.setdefault(key, {"ratio": values[CUMULATIVE], "gates": 0, "cell": cell,
                                            "at": corner(polygon),
                                            "layers": {metal: values[name]
                                                       for metal, name in zip(METALS, LAYER_RATIOS)
                                                       if values[name] > 0}})
                net["gates"] += 1
            else:
                others.append((category, f"{polygon} in cell {cell}"))

        over = sorted(nets.values(), key=lambda net: -net["ratio"])
        failing = [net for net in over if net["ratio"] > ALLOWANCE]
        summary = {"gds": args.gds, "top": args.top, "limit": limit, "allowance": ALLOWANCE,
                   "nets_over_limit": len(over), "nets_over_allowance": len(failing),
                   "worst": over[0]["ratio"] if over else None, "nets": over,
                   "other_rules": [{"rule": rule, "at": polygon} for rule, polygon in others]}
        with open(os.path.join(args.out, "summary.json"), "w") as handle:
            json.dump(summary, handle, indent=1)
        for net in over:
            layers = ", ".join(f"{ratio:g} on {metal}" for metal, ratio in net["layers"].items())
            state = "over the allowance" if net["ratio"] > ALLOWANCE else "within the allowance"
            say(f"net with {net['gates']} gates in cell {net['cell']} at ({net['at'][0]:g}, {net['at'][1]:g}): "
                f"{net['ratio']:g} against {limit:g}, {state} ({layers})")
        for rule, polygon in others:
            say(f"rule {rule}: item at {polygon}")
        say(f"{len(over)} nets over {limit:g}, {len(failing)} over the allowance of {ALLOWANCE:g}, "
            f"{len(others)} items of other rules")
        if failing or others:
            say("FAIL")
            return 1
        say("PASS")
        return 0
    except CheckError as error:
        say(f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
