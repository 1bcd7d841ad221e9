#!/bin/bash
# SRAM share with the datasheet's figure added, and on incomplete reports
set -u

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$out"
mkdir -p "$out"
status=0

# The case was taken when the lane's latency was 8 cycles, and the lane's bench now
# gives its first sample a cycle later. Move the window with it.
good=$out/lane_virus
cp -r "$root/tests/cases/sram_share_lane_virus" "$good"
sed -i 's/from 7882.5 to 27075 ns/from 7890 to 27082.5 ns/' "$good/report.json"
if ! grep -q "from 7890 to 27082.5 ns" "$good/report.json"; then
  echo "sram share: FAIL, the case's window note is not the one this test moves"
  exit 1
fi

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
cp "$out/sim/summary.json" "$out/lane_virus_summary.json"

# Scale the first SRAM that is read so that its energy per read is its ceiling
# before rounding (reads and the bound on everything else) times a factor, which
# may use that SRAM's allowance for rounding
at_ceiling() {
  local name=$1 factor=$2
  variant "$name" "
summary = json.load(open('$out/lane_virus_summary.json'))
instance, figures = next(item for item in sorted(summary['srams'].items()) if item[1]['reads'])
allowance = figures['allowance']
ceiling = figures['ceiling_pj'] / figures['reads']
target = ceiling * ($factor)
scale = target * figures['reads'] / figures['energy_pj']
print(f'sram share: {instance} at {target:.4f} pJ a read, its ceiling {ceiling:.4f} and allowance {allowance:.3e}')
for row in rows:
    if row[0] == instance:
        added = [float(value) * (scale - 1) for value in row[2:6]]
        row[2:6] = [repr(float(value) * scale) for value in row[2:6]]
        for part, watts in zip(('internal', 'switching', 'leakage'), added):
            report['figures'][f'{part}_power_mw'] += 1e3 * watts
        report['figures']['power_mw'] += 1e3 * added[3]
        report['figures']['macro_power_mw'] += 1e3 * added[3]
"
}

# Readings just inside and just outside the allowance for the report's rounding
echo "sram share: an SRAM at 0.9 of its allowance above its ceiling"
at_ceiling within_rounding "1 + 0.9 * allowance"
expect pass "$out/within_rounding" "PASS"
echo "sram share: an SRAM one unit of single precision above its allowance"
at_ceiling above_rounding "(1 + allowance) * (1 + 2 ** -23)"
expect fail "$out/above_rounding" "pJ a read, outside"

# The top's virus_half run read u_sram1 at 49.637 pJ (49.64 printed) against a
# ceiling of 49.6355, 3.0e-5 and up to 9.1e-5 above it, ten to thirty times what
# rounding can explain
echo "sram share: an SRAM at 49.64 against a ceiling of 49.6355, as the top's virus_half run read u_sram1"
at_ceiling top_virus_half "49.64 / 49.6355"
expect fail "$out/top_virus_half" "pJ a read, outside"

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
power["notes"] = [note.replace("from 7890 to 27082.5 ns", "from 7897.5 to 27090 ns") for note in power["notes"]]
'
expect fail "$out/later_window" "so the stimulus differs"
variant garbled 'rows[0][5] = "about 6.7 mW"'
expect fail "$out/garbled" "unparsed line"

[ $status -eq 0 ] && echo "sram share: PASS" || echo "sram share: FAIL"
exit $status
