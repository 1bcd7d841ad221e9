#!/bin/bash
# Strict antenna check on one gate with a Metal2 wire: short, long, within the
# allowance, with a diode joined through Metal1 and through Metal3, and on a
# missing GDS, a wrong top cell and a missing deck
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/checks/tests/strict_antenna}
rm -rf "$out" && mkdir -p "$out"
status=0

# Run the check on a GDS and compare the exit status and the output
expect() {
  local wanted=$1 name=$2 message=$3 output result=pass
  shift 3
  output=$(python3 "$root/scripts/strict_antenna.py" --out "$out/$name" --threads 2 "$@" 2>&1) || result=fail
  if [ "$result" != "$wanted" ] || ! grep -q "$message" <<< "$output"; then
    echo "strict antenna: FAIL on $name, expected $wanted with '$message':"
    echo "$output" | tail -3
    status=1
  else
    echo "strict antenna: $name: $(echo "$output" | tail -2 | head -1)"
  fi
}

gate() {
  klayout -b -r "$root/tests/strict_antenna_gate.py" -rd wire_um=$1 -rd diode=$2 -rd out="$out/$3.gds" \
    > "$out/$3.log" 2>&1 || { echo "strict antenna: FAIL, the test GDS $3 was not written"; status=1; }
}

gate 50 0 short
gate 105 0 allowed
gate 150 0 long
gate 150 1 diode
gate 150 2 diode_above

echo "strict antenna: gates within the limits, then each bad input"
expect pass short "0 nets over 200" --gds "$out/short.gds" --top TOP
expect pass allowed "211.2 against 200, within the allowance" --gds "$out/allowed.gds" --top TOP
expect pass diode "0 nets over 200" --gds "$out/diode.gds" --top TOP
expect fail long "301.2 against 200, over the allowance" --gds "$out/long.gds" --top TOP
expect fail diode_above "300 on Metal2" --gds "$out/diode_above.gds" --top TOP
expect fail missing "missing GDS" --gds "$out/no_such.gds" --top TOP
expect fail wrong_top "KLayout exited with" --gds "$out/short.gds" --top NO_SUCH_CELL
mkdir -p "$out/no_deck"
expect fail no_deck "missing the kit's antenna deck" --gds "$out/short.gds" --top TOP --kit-decks "$out/no_deck"

[ $status -eq 0 ] && echo "strict antenna: PASS" || echo "strict antenna: FAIL"
exit $status
