#!/bin/bash
# Flat timing without parasitics, with a shortened clock, without its SDC, with a lost net and with a wrong capacitance unit
set -u

top=$1
lane=$2
out=$3
top_signoff=$(cd "${4:-/nonexistent}" 2>/dev/null && pwd)
lane_signoff=$(cd "${5:-/nonexistent}" 2>/dev/null && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$out"
mkdir -p "$out/no_signoff"
status=0

# Run flat timing at the slow corner with extra arguments, and keep its report
flat() {
  local name=$1
  shift
  python3 "$root/scripts/flat_timing.py" --corner slow --top-signoff "$out/no_signoff" --lane-signoff "$out/no_signoff" \
    --top-netlist "$top" --lane-netlist "$lane" --out "$out/$name" "$@" > "$out/$name.log" 2>&1
}

setup_wns() {
  sed -n 's/.*setup WNS \(-\?[0-9.]*\) ns.*/\1/p' "$out/$1.log"
}

# Expect a run without parasitics to fail unless it is marked as a development run
echo "flat timing: running without parasitics"
if flat no_parasitics; then
  echo "flat timing: FAIL, a run without parasitics passed"
  status=1
elif ! grep -q "timed without parasitics" "$out/no_parasitics.log"; then
  echo "flat timing: FAIL, the run without parasitics failed without saying so"
  tail -3 "$out/no_parasitics.log"
  status=1
else
  echo "flat timing: $(tail -1 "$out/no_parasitics.log")"
fi

# Shorten the core clock from 7.5 to 3.0 ns in a copy of the constraints
cp -r "$root/constraints" "$out/"
sed -i 's/-name clk -period 7.5 /-name clk -period 3.0 /' "$out/constraints/delphinus_mod/func.sdc"
if cmp -s "$root/constraints/delphinus_mod/func.sdc" "$out/constraints/delphinus_mod/func.sdc"; then
  echo "flat timing: FAIL, func.sdc no longer defines clk at 7.5 ns"
  exit 1
fi
echo "flat timing: running with the functional SDC and with clk at 3.0 ns"
flat func --no-parasitics
flat short_clock --no-parasitics --sdc "$out/constraints/delphinus_mod/func.sdc"
result=$?
func_wns=$(setup_wns func)
short_wns=$(setup_wns short_clock)
if [ -z "$func_wns" ] || [ -z "$short_wns" ]; then
  echo "flat timing: FAIL, no setup WNS in the reports"
  status=1
elif [ $result -eq 0 ] || ! grep -q "setup slack is negative" "$out/short_clock.log"; then
  echo "flat timing: FAIL, the 3.0 ns clock did not fail on setup"
  status=1
elif ! awk -v a="$func_wns" -v b="$short_wns" 'BEGIN { exit !(b < a - 4.0) }'; then
  echo "flat timing: FAIL, setup WNS moved from $func_wns to only $short_wns ns"
  status=1
else
  echo "flat timing: setup WNS $func_wns ns at 7.5 ns, $short_wns ns at 3.0 ns: $(tail -1 "$out/short_clock.log")"
fi

# make flat-timing reads the top's SDC as its views resolve it: without that file the check must fail
echo "flat timing: running with the top's resolved SDC missing"
if flat missing_sdc --no-parasitics --sdc "$out/no_views/delphinus_mod_func.sdc"; then
  echo "flat timing: FAIL, a run without its SDC passed"
  status=1
elif ! grep -q "missing SDC" "$out/missing_sdc.log"; then
  echo "flat timing: FAIL, the run without its SDC failed without saying so"
  tail -3 "$out/missing_sdc.log"
  status=1
else
  echo "flat timing: $(grep "missing SDC" "$out/missing_sdc.log" | head -1)"
fi

# Copy sign-off's folders with the lane's slow SPEF changed by a Python statement on its text
signoff_copy() {
  local name=$1 change=$2
  mkdir -p "$out/$name/top/parasitics" "$out/$name/lane/parasitics" "$out/$name/top/layout" "$out/$name/lane/layout"
  ln -sf "$top_signoff/layout/final.v" "$out/$name/top/layout/final.v"
  ln -sf "$lane_signoff/layout/final.v" "$out/$name/lane/layout/final.v"
  ln -sf "$top_signoff/parasitics/slow_1p08V_125C.spef" "$out/$name/top/parasitics/slow_1p08V_125C.spef"
  python3 - "$lane_signoff/parasitics/slow_1p08V_125C.spef" "$out/$name/lane/parasitics/slow_1p08V_125C.spef" \
    "$change" <<'PYTHON'
import re, sys
source, target, change = sys.argv[1:4]
text = open(source).read()
exec(change)
open(target, "w").write(text)
PYTHON
}

if [ -z "$top_signoff" ] || [ ! -f "$lane_signoff/parasitics/slow_1p08V_125C.spef" ]; then
  echo "flat timing: FAIL, the cases on parasitics need the sign-off folders of both levels"
  status=1
else
  # Remove one loaded net of the lane's SPEF, which every lane copy then lacks
  echo "flat timing: running with one loaded net removed from the lane's SPEF"
  signoff_copy lost_net 'blocks = re.findall(r"\*D_NET .*?\*END\n", text, re.S)
loaded = next(block for block in blocks if re.search(r"^\*I \S+ O ", block, re.M) and re.search(r"^\*I \S+ I ", block, re.M))
print("removed", loaded.splitlines()[0])
text = text.replace(loaded, "", 1)'
  flat lost_net --top-signoff "$out/lost_net/top" --lane-signoff "$out/lost_net/lane"
  result=$?
  if [ $result -eq 0 ] || ! grep -q "4 drivers of nets have no parasitics (missing)" "$out/lost_net.log"; then
    echo "flat timing: FAIL, the lost net was not reported as 4 drivers without parasitics"
    tail -3 "$out/lost_net.log"
    status=1
  else
    echo "flat timing: $(grep "drivers missing" "$out/lost_net.log")"
  fi

  # Give the lane's SPEF a capacitance unit that is neither nominal nor the corner's
  echo "flat timing: running with the lane's SPEF at 1.5 times nominal capacitance"
  signoff_copy wrong_unit 'text = text.replace("*C_UNIT 1.12 PF", "*C_UNIT 1.5 PF", 1)'
  flat wrong_unit --top-signoff "$out/wrong_unit/top" --lane-signoff "$out/wrong_unit/lane"
  result=$?
  if [ $result -eq 0 ] || ! grep -q "neither nominal nor the corner's 1.12" "$out/wrong_unit.log"; then
    echo "flat timing: FAIL, the SPEF at 1.5 times nominal was not refused"
    tail -3 "$out/wrong_unit.log"
    status=1
  else
    echo "flat timing: $(tail -1 "$out/wrong_unit.log")"
  fi
fi

[ $status -eq 0 ] && echo "flat timing: PASS" || echo "flat timing: FAIL"
exit $status
