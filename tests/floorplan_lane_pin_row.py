# Floorplan check on the row under the lanes' pins

import os
import subprocess
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
source = sys.argv[1] if len(sys.argv) > 1 else "build/delphinus_mod/6_final.odb"
out = sys.argv[2] if len(sys.argv) > 2 else os.path.join(ROOT, "build", "checks", "tests", "floorplan")
os.makedirs(out, exist_ok=True)
status = 0


def say(text):
    print(f"lane pin row: {text}", flush=True)


def band_under(block, lane):
    box = lane.getBBox()
    rows = [row.getBBox() for row in block.getRows() if row.getBBox().yMax() <= box.yMin()]
    return box.xMin(), max(row.yMin() for row in rows), box.xMax(), box.yMin()


def inside(inst, band):
    box = inst.getBBox()
    return box.xMin() < band[2] and band[0] < box.xMax() and box.yMin() < band[3] and band[1] < box.yMax()


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def move(inst, x, y):
    state = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, y)
    inst.setPlacementStatus(state)


def check(path):
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "2", "-python",
                             os.path.join(ROOT, "scripts", "check_floorplan.py"),
                             "--level", "delphinus_mod", "--stage", "final", path],
                            cwd=ROOT, capture_output=True, text=True, timeout=900)
    failed = [line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("FAIL  ")]
    keepouts = [line for line in result.stdout.splitlines() if "keepouts" in line or line.startswith("        ")]
    return result.returncode, failed, result.stdout, keepouts


# Clear the row under every lane of all but diodes and fill, moving each cell ten rows down
say(f"reading {source}")
db, block = read(os.path.join(ROOT, source))
row_height = block.getRows()[0].getSite().getHeight()
lanes = [inst for inst in block.getInsts() if inst.getMaster().getName() == "filter_lane"]
if len(lanes) != 4:
    say(f"FAIL, {source} holds {len(lanes)} lanes, not 4")
    sys.exit(1)
cleared = 0
for lane in lanes:
    band = band_under(block, lane)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName() == "sg13g2_antennanp" or "fill" in master.getName():
            continue
        if inside(inst, band):
            move(inst, inst.getLocation()[0], inst.getLocation()[1] - 10 * row_height)
            cleared += 1
clear_path = os.path.join(out, "lane_pin_row_cleared.odb")
odb.write_db(db, clear_path)
say(f"wrote {clear_path} with {cleared} cells moved out of the rows under the lanes")

# Plant one scan flop of the top in the cleared row under u_lane3
victim = next(inst for inst in block.getInsts()
              if inst.findITerm("SCD") is not None and not inst.getName().startswith("u_lane"))
band = band_under(block, lanes[-1])
move(victim, (band[0] + band[2]) // 2, band[1])
plant_path = os.path.join(out, "lane_pin_row_planted.odb")
odb.write_db(db, plant_path)
say(f"wrote {plant_path} with {victim.getName()} under {lanes[-1].getName()}")

# Expect the cleared rows to pass and the planted flop to fail the keep-out check alone
code, failed, text, lines = check(clear_path)
if "keepouts" in failed:
    say(f"FAIL, the cleared rows failed the keep-out check: {' | '.join(lines[:4])}")
    status = 1
else:
    say(f"cleared rows: keep-out check passes (exit {code}, failed {', '.join(failed) or 'nothing'})")
code, failed, text, lines = check(plant_path)
named = f"{victim.getName()} (" in text
if code != 1 or "keepouts" not in failed or not named:
    say(f"FAIL, the planted flop gave exit {code}, failed {failed or 'nothing'}, named {named}")
    status = 1
else:
    say(f"planted flop: {next(line.strip() for line in lines if victim.getName() in line)}")

say("PASS" if status == 0 else "FAIL")
sys.exit(status)
