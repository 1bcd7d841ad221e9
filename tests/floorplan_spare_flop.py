# Floorplan check on a loose flop and a spare

import os
import re
import subprocess
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
source = sys.argv[1] if len(sys.argv) > 1 else "build/filter_lane/3_3_place_gp.odb"
stage = sys.argv[2] if len(sys.argv) > 2 else "global"
out = sys.argv[3] if len(sys.argv) > 3 else os.path.join(ROOT, "build", "checks", "tests", "floorplan")
os.makedirs(out, exist_ok=True)
FLOP = "sg13g2_sdfrbpq_1"


def say(text):
    print(f"spare flop: {text}", flush=True)


def add_flop(name):
    """A copy of the database with one scan flop on no chain, placed on a scan flop and on its clock."""
    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.join(ROOT, source))
    block = db.getChip().getBlock()
    master = db.findMaster(FLOP)
    if master is None:
        raise RuntimeError(f"the database has no master {FLOP}")
    neighbour = next((inst for inst in block.getInsts() if inst.findITerm("SCD") is not None), None)
    if neighbour is None:
        raise RuntimeError("the database holds no scan flop to stand beside")
    inst = odb.dbInst_create(block, master, name)
    x, y = neighbour.getLocation()
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    inst.findITerm("CLK").connect(neighbour.findITerm("CLK").getNet())
    path = os.path.join(out, f"{name}.odb")
    odb.write_db(db, path)
    say(f"wrote {path} with {name} ({FLOP}) at {x / block.getDbUnitsPerMicron():.2f} "
        f"{y / block.getDbUnitsPerMicron():.2f} um beside {neighbour.getName()}")
    return path


def check(path):
    """Exit code, failed items and the scan_chains lines of one run of the check."""
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "2", "-python",
                             os.path.join(ROOT, "scripts", "check_floorplan.py"),
                             "--level", "filter_lane", "--stage", stage, path],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    lines = result.stdout.splitlines()
    failed = [line.split()[1].rstrip(":") for line in lines if line.startswith("FAIL  ")]
    start = next((index for index, line in enumerate(lines) if line[6:].startswith("scan_chains:")), None)
    if start is None:
        sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise RuntimeError(f"the check gave exit {result.returncode} and no scan_chains line")
    chain_lines = [lines[start]] + [line for line in lines[start + 1:start + 11] if line.startswith("        ")]
    return result.returncode, failed, chain_lines


def spare_count(line):
    match = re.search(r"; (\d+) spare scan flops accepted on no chain", line)
    if match is None:
        raise RuntimeError(f"no count of spare flops in: {line}")
    return int(match[1])


status = 0
say(f"reading {source} at stage {stage}")

# A loose flop of another name must fail the chain check
try:
    code, loose_failed, lines = check(add_flop("loose_flop"))
    loose_spares = spare_count(lines[0])
    named = any("loose_flop" in line for line in lines[1:])
    if code == 1 and "scan_chains" in loose_failed and named:
        say(f"loose_flop fails as it should: scan_chains FAIL, {lines[1].strip()}")
    else:
        say(f"FAIL, loose_flop gave exit {code}, failed {loose_failed or 'nothing'}, named {named}")
        print("\n".join(lines))
        status = 1

    # The same flop named as a spare must pass it, counted as one more spare
    code, spare_failed, lines = check(add_flop("spare_t1_sdff"))
    accepted = spare_count(lines[0])
    others = set(spare_failed) == set(loose_failed) - {"scan_chains"}
    if lines[0].startswith("PASS  ") and accepted == loose_spares + 1 and others:
        say(f"spare_t1_sdff passes as it should: {lines[0]}")
    else:
        say(f"FAIL, spare_t1_sdff gave {lines[0]!r} with {accepted} spares against {loose_spares} before, "
            f"failed {spare_failed or 'nothing'}")
        print("\n".join(lines))
        status = 1
except Exception as error:
    say(f"FAIL, could not run: {error}")
    status = 1

say("PASS" if status == 0 else "FAIL")
sys.exit(status)
