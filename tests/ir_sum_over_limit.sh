#!/bin/bash
# Summed IR drop on reports over the limit, without the figure and without the SRAM share
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
status=0

# Run the sum on two reports and two SRAM share summaries, and compare the exit status and the output
expect() {
  local wanted=$1 top=$2 lane=$3 top_share=$4 lane_share=$5 message=$6 output result=pass
  output=$(python3 "$root/scripts/ir_sum.py" --top-report "$cases/$top" --lane-report "$cases/$lane" \
    --top-sram-share "$cases/$top_share" --lane-sram-share "$cases/$lane_share" 2>&1) || result=fail
  if [ "$result" != "$wanted" ] || ! grep -q "$message" <<< "$output"; then
    echo "ir sum: FAIL on $lane with $top_share, expected $wanted with '$message':"
    echo "$output" | tail -3
    status=1
  else
    echo "ir sum: $lane with $top_share: $(echo "$output" | tail -1)"
  fi
}

echo "ir sum: reports within the limit, then each bad input"
expect pass ir_top_virus.json ir_lane_virus.json ir_top_sram_share.json ir_lane_sram_share.json "PASS"
expect pass ir_top_virus.json ir_lane_virus.json ir_top_sram_share.json ir_lane_sram_share.json "drops taken 1.0101 times"
expect fail ir_top_virus.json ir_lane_virus_over.json ir_top_sram_share.json ir_lane_sram_share.json "over 2.0% on VDD"
expect fail ir_top_virus.json ir_lane_virus.json ir_top_sram_share_large.json ir_lane_sram_share.json "over 2.0% on VDD"
expect fail ir_top_virus.json ir_lane_not_run.json ir_top_sram_share.json ir_lane_sram_share.json "the ir check did not run"
expect fail ir_top_virus.json no_such_report.json ir_top_sram_share.json ir_lane_sram_share.json "missing sign-off report"
expect fail ir_top_virus.json ir_lane_virus.json ir_top_sram_share.json no_such_summary.json "missing SRAM share summary"
expect fail ir_top_virus.json ir_lane_virus.json ir_top_sram_share.json ir_lane_sram_share_workload.json "is of the run filter_lane-workload"

[ $status -eq 0 ] && echo "ir sum: PASS" || echo "ir sum: FAIL"
exit $status
