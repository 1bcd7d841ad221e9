#!/bin/bash
# Reset check on a port input reaching the lane's valid stages through a register without reset
set -u

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$out/project"
mkdir -p "$out/project"
cp -r "$root/rtl" "$out/project/"

# Feed the valid stages from read_stage instead of win_valid
before="valid_stage <= {valid_stage\[7:1\], win_valid};"
after="valid_stage <= {valid_stage[7:1], read_stage};"
sed -i "s/$before/$after/" "$out/project/rtl/filter_lane.sv"
if cmp -s "$root/rtl/filter_lane.sv" "$out/project/rtl/filter_lane.sv"; then
  echo "port input: FAIL, the lane no longer has the valid stage line to change"
  exit 1
fi
echo "port input: valid_stage now takes read_stage, running the reset check"

# Expect the port input rule alone to fail, on valid_stage at the lane
if python3 "$root/scripts/reset_check.py" --root "$out/project" --out "$out/run" > "$out/run.log" 2>&1; then
  echo "port input: FAIL, the check passed"
  exit 1
fi
for pattern in "filter_lane: SRAM pins: PASS" \
  "filter_lane: reset domains: PASS" \
  "filter_lane: port inputs: FAIL valid_stage takes read_stage, which has no reset and loads win_valid" \
  "filter_lane: port inputs: FAIL, 1 open, " \
  "delphinus_mod: SRAM pins: PASS" \
  "delphinus_mod: reset domains: PASS" \
  "delphinus_mod: port inputs: PASS"; do
  if ! grep -q "$pattern" "$out/run.log"; then
    echo "port input: FAIL, no '$pattern' in the report:"
    tail -5 "$out/run.log"
    exit 1
  fi
  grep -m 1 "$pattern" "$out/run.log" | sed "s/^/port input: /"
done
echo "port input: PASS"
