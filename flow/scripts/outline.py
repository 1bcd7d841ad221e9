#!/usr/bin/env python3
# Die and core outlines from the synthesized area

import argparse
import math
import sys

from netlist_stats import read_counts, read_sizes, summarize

# Utilization of the final lane, cells and SRAMs over the core
UTILIZATION = 0.53

# Clock tree and repair add 15 to 20% to the cell area at this kit
GROWTH = 0.175

# Scan twins replace every flip-flop after synthesis
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# Die to core of a lane, on the site grid
MARGIN_X = 4.80
MARGIN_Y = 3.78

# Top: lanes in a row along the north edge of the core, channels of 62 sites
# between them, the strip below; the supply ring lies between core and die.
# Global routing at a strip of 370 um left the strip's worst cut about 200
# horizontal tracks short and the lane's crossing over I0 about 55 upright
# tracks short; 520 um gives the strip some 480 tracks more and widens the
# lanes' east column by about 40 um.
LANES = 4
CHANNEL = 29.76
TOP_MARGIN_X = 30.24
TOP_MARGIN_Y = 30.24
STRIP = 520.0
SRAM_WIDTH = 784.48
COLUMN_MIN = 60.0

# Frozen die outlines, derived in the specification: the outline of RTL freeze,
# grown within the die-area goals for the diodes beside the SRAM inputs; the
# estimates above are printed beside them
FROZEN_DIE = {
    "filter_lane": (942.72, 1379.70),
    "delphinus_mod": (3920.64, 1961.82),
}


def up(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def final_cell_area(counts, sizes):
    summary = summarize(counts, sizes)
    scan = sum(
        count * (sizes[SCAN_TWINS[master]][0] * sizes[SCAN_TWINS[master]][1]
                 - sizes[master][0] * sizes[master][1])
        for master, count in counts.items() if master in SCAN_TWINS
    )
    cells = (summary["logic_area"] + scan) * (1 + GROWTH)
    return summary, scan, cells


def lane_outline(counts, sizes, report):
    summary, scan, cells = final_cell_area(counts, sizes)
    core_area = (cells + summary["macro_area"]) / UTILIZATION

    # Choose the lane's width so that four lanes, their channels and the
    # strip make the top a 2:1 rectangle: 4 w + k = 2 (area / w + m)
    fixed_width = LANES * 2 * MARGIN_X + (LANES - 1) * CHANNEL + 2 * TOP_MARGIN_X
    fixed_height = 2 * MARGIN_Y + STRIP + 2 * TOP_MARGIN_Y
    b = fixed_width - 2 * fixed_height
    width = (-b + math.sqrt(b * b + 8 * LANES * core_area)) / (2 * LANES)
    width = up(width, SITE_WIDTH)
    height = up(core_area / width, ROW_HEIGHT)
    if width < SRAM_WIDTH + COLUMN_MIN:
        sys.exit(f"outline: lane core {width:.2f} um wide leaves no column beside the banks")

    report.append(f"standard cells without buffers   {summary['logic_area']:12.0f} um2")
    report.append(f"scan flip-flops add              {scan:12.0f} um2")
    report.append(f"tree and repair add {GROWTH:.1%}       "
                  f"{(summary['logic_area'] + scan) * GROWTH:12.0f} um2")
    report.append(f"SRAMs                            {summary['macro_area']:12.0f} um2")
    report.append(f"core at {UTILIZATION:.0%}                      {core_area:12.0f} um2")
    report.append(f"core                              {width:.2f} x {height:.2f} um")
    return width, height


def top_outline(lane_size, report):
    lane_width, lane_height = lane_size
    core_width = up(LANES * lane_width + (LANES - 1) * CHANNEL, SITE_WIDTH)
    core_height = up((core_width + 2 * TOP_MARGIN_X) / 2 - 2 * TOP_MARGIN_Y, ROW_HEIGHT)
    report.append(f"lane                              {lane_width:.2f} x {lane_height:.2f} um")
    report.append(f"die                               {core_width + 2 * TOP_MARGIN_X:.2f} x "
                  f"{core_height + 2 * TOP_MARGIN_Y:.2f} um")
    report.append(f"strip under the lanes             {core_height - lane_height:.2f} um")
    return core_width, core_height


def main():
    parser = argparse.ArgumentParser(description="Write DIE_AREA and CORE_AREA for a level.")
    parser.add_argument("level", choices=["filter_lane", "delphinus_mod"])
    parser.add_argument("--stat", help="Yosys stat report of the lane")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell, SRAM and lane LEFs")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    report = []
    if args.level == "filter_lane":
        width, height = lane_outline(read_counts(args.stat), sizes, report)
    else:
        width, height = top_outline(sizes["filter_lane"], report)

    margin_x, margin_y = ((MARGIN_X, MARGIN_Y) if args.level == "filter_lane"
                          else (TOP_MARGIN_X, TOP_MARGIN_Y))
    report.append(f"estimated die                     {width + 2 * margin_x:.2f} x "
                  f"{height + 2 * margin_y:.2f} um")

    # Build at the frozen outline, whose core must stay on the site grid
    die_width, die_height = FROZEN_DIE[args.level]
    width, height = die_width - 2 * margin_x, die_height - 2 * margin_y
    if abs(width / SITE_WIDTH - round(width / SITE_WIDTH)) > 1e-6 or \
            abs(height / ROW_HEIGHT - round(height / ROW_HEIGHT)) > 1e-6:
        sys.exit(f"outline: frozen core {width:.2f} x {height:.2f} um is off the site grid")
    report.append(f"frozen die                        {die_width:.2f} x {die_height:.2f} um")
    with open(args.output, "w") as handle:
        handle.write("# Generated by flow/scripts/outline.py: the frozen outline\n")
        handle.write(f"export DIE_AREA = 0 0 {width + 2 * margin_x:.2f} {height + 2 * margin_y:.2f}\n")
        handle.write(f"export CORE_AREA = {margin_x:.2f} {margin_y:.2f} "
                     f"{width + margin_x:.2f} {height + margin_y:.2f}\n")
    for line in report:
        print(f"outline: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
