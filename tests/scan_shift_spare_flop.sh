#!/bin/bash
# Scan shift check on loose flops and spares
set -u

netlist=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
status=0
last=$(grep -n '^endmodule' "$netlist" | tail -1 | cut -d: -f1)
if [ -z "$last" ]; then
  echo "spare flop: FAIL, $netlist has no endmodule"
  exit 1
fi

# Copy the netlist with one more scan flop on no chain, clocked, with its other inputs tied
add_flop() {
  local case=$1 name=$2
  {
    head -n $((last - 1)) "$netlist"
    printf ' sg13g2_sdfrbpq_1 %s (.Q(),\n' "$name"
    printf '    .CLK(clk),\n    .RESET_B(1'"'"'b1),\n    .SCD(1'"'"'b0),\n    .D(1'"'"'b0),\n    .SCE(1'"'"'b0));\n'
    tail -n +"$last" "$netlist"
  } > "$out/$case.v"
  echo "spare flop: $case, running the scan check with $name on no chain"
  python3 "$root/scripts/scan_shift.py" --level filter_lane --netlist "$out/$case.v" --out "$out/$case" \
    --threads 2 > "$out/$case.log" 2>&1
}

accepted() {
  sed -n 's/.*accepted \([0-9]*\) spare flops on no chain.*/\1/p' "$out/$1.log" | tail -1
}

# A loose flop must fail, named in the message
expect_failure() {
  local case=$1 name=$2 shown=$3
  if add_flop "$case" "$name"; then
    echo "spare flop: FAIL, the scan check passed on $case"
    status=1
  elif ! grep -q "lie on no chain, such as $shown" "$out/$case.log"; then
    echo "spare flop: FAIL, the scan check failed on $case without naming $shown"
    tail -3 "$out/$case.log"
    status=1
  else
    echo "spare flop: $case fails as it should: $(grep 'FAIL' "$out/$case.log" | tail -1)"
  fi
}

# A spare must pass, counted as one more spare than the loose flop's run counted
expect_pass() {
  local case=$1 name=$2
  local count
  if ! add_flop "$case" "$name"; then
    echo "spare flop: FAIL, the scan check failed on $case"
    tail -3 "$out/$case.log"
    status=1
    return
  fi
  count=$(accepted "$case")
  if [ -z "$before" ] || [ "$count" != $((before + 1)) ]; then
    echo "spare flop: FAIL, the scan check on $case accepted '$count' spares, not one more than '$before'"
    status=1
  else
    echo "spare flop: $case passes as it should: $(grep 'accepted' "$out/$case.log" | tail -1)"
    echo "spare flop: $case: $(grep 'PASS' "$out/$case.log" | tail -1)"
  fi
}

expect_failure loose_flop loose_flop loose_flop
before=$(accepted loose_flop)
expect_failure loose_under_spare '\spare_t3/loose_flop ' 'spare_t3/loose_flop'
expect_pass spare_t1_sdff spare_t1_sdff
expect_pass spare_escaped '\u_output_i/spare_t2_sdff '

[ $status -eq 0 ] && echo "spare flop: PASS" || echo "spare flop: FAIL"
exit $status
