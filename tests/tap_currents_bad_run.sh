#!/bin/bash
# Tap currents on a run whose files disagree, are broken or are missing
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$(mktemp -d)}
status=0

# Write a small run: two taps a net, 0.4 and 0.6 mA through them, one branch inside a tap
make_run() {
  local power_mw=$1
  rm -rf "$out/run"
  mkdir -p "$out/run/ir"
  echo "{\"name\": \"tap-test\", \"figures\": {\"power_mw\": $power_mw}}" > "$out/run/report.json"
  for net in VDD VSS; do
    echo 'set ::so::sources [list [list "TopMetal2" [list "0" "0" "10000" "10000"]] [list "TopMetal2" [list "100000" "0" "110000" "10000"]]]' \
      > "$out/run/ir/$net.tcl"
    {
      echo "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
      echo "TopMetal2,5.0,5.0,TopMetal2,15.0,5.0,4.0e-04"
      echo "TopMetal2,2.0,2.0,TopMetal2,4.0,2.0,1.0e-03"
      echo "TopMetal2,95.0,5.0,TopMetal2,105.0,5.0,-6.0e-04"
      echo "TopMetal2,40.0,5.0,TopMetal2,50.0,5.0,2.0e-04"
    } > "$out/run/ir/$net.current.csv"
  done
}

# Run the script and compare the exit status and a line of its output
expect() {
  local wanted=$1 message=$2 output result=pass
  output=$(python3 "$root/scripts/tap_currents.py" --signoff "$out/run" 2>&1) || result=fail
  if [ "$result" != "$wanted" ] || ! grep -q "$message" <<< "$output"; then
    echo "tap currents test: FAIL, expected $wanted with '$message':"
    echo "$output" | tail -3
    status=1
  else
    echo "tap currents test: $wanted as expected: $(grep -m1 "$message" <<< "$output")"
  fi
}

echo "tap currents test: a run whose taps carry its power"
make_run 1.2
expect pass "VDD all 2 taps: 1.0 mA"

echo "tap currents test: taps that carry half the run's power"
make_run 2.4
expect fail "so the files were misread"

echo "tap currents test: a broken line in the current file"
make_run 1.2
echo "TopMetal2,1.0,oops" >> "$out/run/ir/VSS.current.csv"
expect fail "is not a branch"

echo "tap currents test: no current file"
make_run 1.2
rm "$out/run/ir/VSS.current.csv"
expect fail "missing .*VSS.current.csv"

[ $status -eq 0 ] && echo "tap currents test: PASS" || echo "tap currents test: FAIL"
exit $status
