#!/bin/bash
# Hand-off on a missing view, a stale view and a level without a run name
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$(mktemp -d)}
status=0
rm -rf "$out/level" "$out/handoff"
mkdir -p "$out/level/views" "$out/level/stamps"

# Build a small level: a database, a stamp over one input, then its views
make_level() {
  echo "netlist" > "$out/level/input.v"
  echo "database" > "$out/level/6_final.odb"
  touch -d "2 minutes ago" "$out/level/6_final.odb"
  python3 "$root/flow/scripts/stamp.py" record "$out/level/stamps/views" \
    --inputs "$out/level/input.v" > /dev/null
  views=()
  for name in level.gds level.lef level.v level.spef level_slow.lib level_func.sdc; do
    echo "$name" > "$out/level/views/$name"
    views+=("$out/level/views/$name")
  done
}

# Run the hand-off and compare the exit status and a line of its output
expect() {
  local wanted=$1 message=$2 run=$3 output result=pass
  shift 3
  output=$(cd "$root" && python3 scripts/handoff.py --out "$out/handoff" --level level --run "$run" \
    --database "$out/level/6_final.odb" --stamp "$out/level/stamps/views" --views "$@" 2>&1) || result=fail
  if [ "$result" != "$wanted" ] || ! grep -q "$message" <<< "$output"; then
    echo "handoff test: FAIL, expected $wanted with '$message':"
    echo "$output" | tail -4
    status=1
  else
    echo "handoff test: $wanted as expected: $(grep -m1 "$message" <<< "$output")"
  fi
}

echo "handoff test: every view present"
make_level
expect pass "PASS, 6 files of level" route-1 "${views[@]}"
if (cd "$out/handoff" && sha256sum --quiet -c SHA256SUMS); then
  echo "handoff test: checksums of the copies match"
else
  echo "handoff test: FAIL, the copies do not match SHA256SUMS"
  status=1
fi

echo "handoff test: one view missing"
rm "$out/level/views/level.spef"
expect fail "missing view .*level.spef" route-1 "${views[@]}"

echo "handoff test: one view older than the database"
make_level
touch -d "5 minutes ago" "$out/level/views/level_slow.lib"
expect fail "level_slow.lib is older than" route-1 "${views[@]}"

echo "handoff test: no run name"
make_level
expect fail "no run name" "" "${views[@]}"

echo "handoff test: a stage input changed after the build"
make_level
echo "edited netlist" > "$out/level/input.v"
expect pass "WARNING, stages built from other inputs" route-1 "${views[@]}"
if ! grep -q '"stages_match_checkout": false' "$out/handoff/manifest.json"; then
  echo "handoff test: FAIL, the manifest does not record the changed stage"
  status=1
fi

[ $status -eq 0 ] && echo "handoff test: PASS" || echo "handoff test: FAIL"
exit $status
