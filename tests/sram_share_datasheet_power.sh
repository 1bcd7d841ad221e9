#!/bin/bash
# SRAM share with the datasheet's figure added, and on incomplete reports
set -u

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
good=$root/tests/cases/sram_share_lane_virus
rm -rf "$out"
mkdir -p "$out"
status=0

# Run the check on one sign-off folder and compare the exit status and the last line
expect() {
  local wanted=$1 folder=$2 message=$3 output result=pass
  output=$(python3 "$root/scripts/sram_share.py" --level filter_lane --variant virus --signoff "$folder" \
    --out "$out/sim" --threads 4 2>&1) || result=fail
  echo "$output" > "$out/$(basename "$folder").log"
  if [ "$result" != "$wanted" ] || ! tail -1 <<< "$output" | grep -q "$message"; then
    echo "sram share: FAIL on $(basename "$folder"), expected $wanted with '$message':"
    echo "$output" | tail -4
    status=1
  else
    echo "sram share: $(basename "$folder"): $(echo "$output" | tail -1)"
  fi
}

# Copy the case and change it with a Python statement on report (the JSON) and rows (the SRAM lines)
variant() {
  local name=$1 change=$2
  cp -r "$good" "$out/$name"
  python3 - "$out/$name" "$change" <<'PYTHON'
import json, sys
folder, change = sys.argv[1], sys.argv[2]
report = json.load(open(f"{folder}/report.json"))
lines = open(f"{folder}/power/instances.tsv").read().splitlines()
rows = [line.split("\t") for line in lines[1:] if "\tRM_IHPSG13_1P_256x64_c2_bm_bist\t" in line]
others = [line for line in lines[1:] if "\tRM_IHPSG13_1P_256x64_c2_bm_bist\t" not in line]
exec(change)
json.dump(report, open(f"{folder}/report.json", "w"), indent=1)
with open(f"{folder}/power/instances.tsv", "w") as handle:
    handle.write("\n".join([lines[0]] + others + ["\t".join(row) for row in rows]) + "\n")
PYTHON
}

# Read the missing read power from the summary of the last run, and compare it with a bound
missing() {
  local relation=$1 bound=$2 value
  value=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["missing_mw"])' "$out/sim/summary.json" 2>&1)
  if ! awk -v value="$value" -v bound="$bound" -v relation="$relation" \
      'BEGIN { exit !(value ~ /^[0-9.eE+-]+$/ && (relation == "below" ? value < bound : value > bound)) }'; then
    echo "sram share: FAIL, the summary gives $value mW of missing reads, not $relation $bound"
    status=1
  else
    echo "sram share: summary gives $value mW of missing reads, $relation $bound"
  fi
}

echo "sram share: the lane's virus power run as sign-off reported it"
expect pass "$good" "PASS"
missing below 0.001

# Add the datasheet's 72.56 uW/MHz at 133.3 MHz to every SRAM, which counts its reads twice
echo "sram share: the datasheet's write-through figure added to every SRAM"
variant datasheet_added '
extra = 72.56e-6 * 1e3 / 7.5
for row in rows:
    row[2] = repr(float(row[2]) + extra)
    row[5] = repr(float(row[5]) + extra)
for name in ("power_mw", "internal_power_mw", "macro_power_mw"):
    report["figures"][name] += 1e3 * extra * len(rows)
'
expect fail "$out/datasheet_added" "pJ a read, outside"

# Halve every SRAM's power, as if the reads were charged at half their rate
echo "sram share: every SRAM at half its power"
variant halved '
for row in rows:
    row[2:6] = [repr(float(value) / 2) for value in row[2:6]]
report["figures"]["macro_power_mw"] /= 2
'
expect fail "$out/halved" "pJ a read, outside"
missing above 10

# Take out the per-instance report, the window and the run's corner, and garble one row
echo "sram share: incomplete and unreadable reports"
cp -r "$good" "$out/no_instances"
rm "$out/no_instances/power/instances.tsv"
expect fail "$out/no_instances" "missing per-instance power report"
variant no_window 'report["checks"]["power"]["notes"] = report["checks"]["power"]["notes"][:1]'
expect fail "$out/no_window" "gives no window"
variant slow_corner '
for item in report["checks"]["power"]["items"]:
    item["text"] = item["text"].replace("typ_1p20V_25C", "slow_1p08V_125C")
'
expect fail "$out/slow_corner" "at the corner slow_1p08V_125C"
variant later_window '
power = report["checks"]["power"]
power["notes"] = [note.replace("from 7882.5 to 27075 ns", "from 7890 to 27082.5 ns") for note in power["notes"]]
'
expect fail "$out/later_window" "so the stimulus differs"
variant garbled 'rows[0][5] = "about 6.7 mW"'
expect fail "$out/garbled" "unparsed line"

[ $status -eq 0 ] && echo "sram share: PASS" || echo "sram share: FAIL"
exit $status
