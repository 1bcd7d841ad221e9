#!/bin/bash
# Same-layout check on two small build folders: equal but for the writers'
# dates, then each kind of difference and each missing or unreadable input
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# A build folder with a small result of each kind; $2 is the writers' date
make_build() {
  local dir=$1/lane date=$2
  mkdir -p "$dir"
  printf 'VERSION 5.8 ;\nDESIGN lane ;\nCOMPONENTS 1 ;\n- u1 sg13g2_buf_1 + PLACED ( 4800 3780 ) N ;\nEND COMPONENTS\nEND DESIGN\n' > "$dir/6_final.def"
  printf 'module lane (a, y);\n  sg13g2_buf_1 u1 (.A(a), .X(y));\nendmodule\n' > "$dir/6_final.v"
  printf '*SPEF "ieee 1481-1999"\n*DESIGN "lane"\n*DATE "%s"\n*D_NET y 0.001\n*END\n' "$date" > "$dir/6_final.spef"
  printf 'MACRO lane\nEND lane\n' > "$dir/lane.lef"
  for corner in fast typ slow; do printf 'library (lane_%s) {\n}\n' "$corner" > "$dir/lane_$corner.lib"; done
  python3 - "$dir/6_final.gds" "$date" <<'PY'
import struct, sys
path, date = sys.argv[1], sys.argv[2]
stamp = [int(x) for x in date.split(":")] * 2
def rec(kind, dtype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, dtype) + payload
data = rec(0x00, 0x02, struct.pack(">h", 600))
data += rec(0x01, 0x02, struct.pack(">12h", *stamp))
data += rec(0x02, 0x06, b"LANE")
data += rec(0x05, 0x02, struct.pack(">12h", *stamp))
data += rec(0x06, 0x06, b"lane")
data += rec(0x08, 0x00) + rec(0x0D, 0x02, struct.pack(">h", 8)) + rec(0x0E, 0x02, struct.pack(">h", 0))
data += rec(0x10, 0x03, struct.pack(">10i", 0, 0, 100, 0, 100, 100, 0, 100, 0, 0))
data += rec(0x11, 0x00) + rec(0x07, 0x00) + rec(0x04, 0x00)
open(path, "wb").write(data + bytes(2048 - len(data) % 2048))
PY
}

# Run the check on two folders, and compare the exit status and the output
expect() {
  local wanted=$1 message=$2 output result=pass
  output=$(python3 "$root/scripts/same_layout.py" --level lane --a "$work/a" --b "$work/b" 2>&1) || result=fail
  if [ "$result" != "$wanted" ] || ! grep -q "$message" <<< "$output"; then
    echo "same layout: FAIL, expected $wanted with '$message':"
    echo "$output" | tail -3
    status=1
  else
    echo "same layout: $(echo "$output" | grep -m1 -e "$message")"
  fi
}

fresh() {
  rm -rf "$work/a" "$work/b"
  make_build "$work/a" "2026:12:22:10:00:00"
  make_build "$work/b" "2026:12:23:11:30:15"
}

echo "same layout: equal builds written at other times, then each difference"
fresh
expect pass "PASS: lane equal"

fresh
sed -i 's/( 4800 3780 )/( 5280 3780 )/' "$work/b/lane/6_final.def"
expect fail "lane/6_final.def: line 4 differs"

fresh
sed -i 's/u1 (.A(a)/u2 (.A(a)/' "$work/b/lane/6_final.v"
expect fail "lane/6_final.v: line 2 differs"

fresh
sed -i 's/0.001/0.002/' "$work/b/lane/6_final.spef"
expect fail "lane/6_final.spef: line 4 differs"

fresh
python3 -c "import sys; p=sys.argv[1]; d=bytearray(open(p,'rb').read()); d[d.find(bytes([0,100,0,0,0,100]))+1]=99; open(p,'wb').write(d)" "$work/b/lane/6_final.gds"
expect fail "lane/6_final.gds: GDS differs"

fresh
echo '  cell (extra) { }' >> "$work/b/lane/lane_slow.lib"
expect fail "lane/lane_slow.lib: line 3 differs"

fresh
rm "$work/b/lane/lane_typ.lib"
expect fail "FAIL: missing"

fresh
sed -i '/^\*DATE/d' "$work/b/lane/6_final.spef"
expect fail "no single \*DATE line"

fresh
head -c 30 "$work/a/lane/6_final.gds" > "$work/b/lane/6_final.gds"
expect fail "is not readable\|cut short\|no ENDLIB"

[ $status -eq 0 ] && echo "same layout: PASS" || echo "same layout: FAIL"
exit $status
