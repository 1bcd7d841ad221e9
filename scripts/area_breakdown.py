# Cell area by origin
#
# Run in OpenROAD's Python: openroad -exit -no_splash -python scripts/area_breakdown.py
#   --level filter_lane [--build build] [--out FILE]
# Each stage's database is compared with the one before it. A cell that a
# stage adds is counted under the kind that its master or name gives, a cell
# whose master a stage changes under that stage's resizing, and a removed cell
# as a negative entry of its kind. Fill and macros do not count, as in the
# floorplan check.

import argparse
import os
import sys

import odb

STAGES = [
    ("synthesis", "1_synth.odb"),
    ("floorplan", "2_floorplan.odb"),
    ("global placement", "3_3_place_gp.odb"),
    ("placement repair", "3_place.odb"),
    ("clock tree step", "4_cts.odb"),
    ("global route step", "5_1_grt.odb"),
    ("route step", "5_route.odb"),
    ("final step", "6_final.odb"),
]

CLOCK_PREFIXES = ("clkbuf_", "clkload", "clkmacro_", "clk_root", "delaybuf_")


def say(text):
    print(f"area-breakdown: {text}", flush=True)


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if master.startswith("sg13g2_dlygate") or name.startswith("hold"):
        return "hold cells"
    if name.startswith(CLOCK_PREFIXES):
        return "clock tree"
    if master.startswith(("sg13g2_sdf",)):
        return "registers"
    return "gates and buffers"


def read_stage(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER" or "fill" in master.getName():
            continue
        area = (master.getWidth() / scale) * (master.getHeight() / scale)
        cells[inst.getName()] = (master.getName(), area, master.getType())
    odb.dbDatabase.destroy(db)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--out")
    args = parser.parse_args()

    rows = []
    previous = None
    for stage, file_name in STAGES:
        path = os.path.join(args.build, args.level, file_name)
        if not os.path.isfile(path):
            raise SystemExit(f"area-breakdown: FAIL, {path} is missing")
        say(f"reading {path}")
        cells = read_stage(path)
        total = sum(area for _, area, _ in cells.values())
        entries = {}
        if previous is None:
            entries["logic as synthesised"] = total
        else:
            for name, (master, area, kind_type) in cells.items():
                if name not in previous:
                    kind = "tap cells" if kind_type == "CORE_WELLTAP" else kind_of(name, master)
                    entries[f"added {kind}"] = entries.get(f"added {kind}", 0.0) + area
                elif previous[name][0] != master:
                    old_master, old_area, _ = previous[name]
                    if old_master.startswith("sg13g2_df") and master.startswith("sg13g2_sdf"):
                        label = "scan twins of registers"
                    else:
                        label = "resized cells"
                    entries[label] = entries.get(label, 0.0) + area - old_area
            for name, (master, area, kind_type) in previous.items():
                if name not in cells:
                    kind = kind_of(name, master)
                    entries[f"removed {kind}"] = entries.get(f"removed {kind}", 0.0) - area
        for label, area in sorted(entries.items()):
            rows.append((stage, label, area))
        rows.append((stage, "total after the stage", total))
        say(f"{stage}: {total:,.0f} um2 in {len(cells)} cells")
        previous = cells

    lines = [f"{'stage':<20} {'origin':<34} {'um2':>10}"]
    for stage, label, area in rows:
        lines.append(f"{stage:<20} {label:<34} {area:>10,.0f}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


main()
