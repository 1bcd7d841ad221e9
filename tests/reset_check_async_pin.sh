#!/bin/bash
# Reset check on an SRAM pin and a write enable with asynchronous resets
set -u

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$out/project"
mkdir -p "$out/project"
cp -r "$root/rtl" "$out/project/"

# Clear the lane's table write at once on rst_n
before="always_ff @(posedge clk) begin\n\( *\)table_write <= tbl_we;"
after="always_ff @(posedge clk or negedge rst_n) begin\n\1if (!rst_n) table_write <= 1'b0;\n\1else table_write <= tbl_we;"
sed -z -i "s/$before/$after/" "$out/project/rtl/filter_lane.sv"
if cmp -s "$root/rtl/filter_lane.sv" "$out/project/rtl/filter_lane.sv"; then
  echo "async pin: FAIL, the lane no longer has the table write register to change"
  exit 1
fi
echo "async pin: table_write now cleared by rst_n"

# Clear access_valid at once on either reset of the port
before="always_ff @(posedge clk) begin\n\( *\)access_valid <= request_new;"
after="always_ff @(posedge clk or negedge end_rst_n) begin\n\1if (!end_rst_n) access_valid <= 1'b0;\n\1else access_valid <= request_new;"
sed -z -i "s/$before/$after/" "$out/project/rtl/reg_port.sv"
if cmp -s "$root/rtl/reg_port.sv" "$out/project/rtl/reg_port.sv"; then
  echo "async pin: FAIL, the register port no longer has the access_valid register to change"
  exit 1
fi
echo "async pin: access_valid now cleared by end_rst_n, running the reset check"

# Expect both rules to fail on the two registers, and nothing else at the lane
if python3 "$root/scripts/reset_check.py" --root "$out/project" --out "$out/run" > "$out/run.log" 2>&1; then
  echo "async pin: FAIL, the check passed"
  exit 1
fi
for pattern in "filter_lane: SRAM pins: FAIL table_write reaches .*A_WEN" \
  "filter_lane: SRAM pins: FAIL, asynchronous resets on 1 of " \
  "filter_lane: reset domains: PASS" \
  "delphinus_mod: SRAM pins: FAIL u_lane0.table_write reaches .*A_WEN" \
  "delphinus_mod: SRAM pins: FAIL u_lane3.table_write reaches .*A_WEN" \
  "delphinus_mod: SRAM pins: FAIL, asynchronous resets on 4 of " \
  "delphinus_mod: reset domains: FAIL u_reg_bank.* {rst_n} takes u_reg_port.access_valid {reg_rst_n, rst_n}"; do
  if ! grep -q "$pattern" "$out/run.log"; then
    echo "async pin: FAIL, no '$pattern' in the report:"
    tail -5 "$out/run.log"
    exit 1
  fi
  grep -m 1 "$pattern" "$out/run.log" | sed "s/^/async pin: /"
done
echo "async pin: PASS"
