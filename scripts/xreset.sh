#!/usr/bin/env bash
# Four-state reset simulation in Icarus
#
# Usage: scripts/xreset.sh lane|top [extra RTL files...]
# Runs the design's RTL with X-initialised state and fails when a control
# output is unknown after reset. Extra files replace modules of the same
# name, which is how the check is shown to fail on a broken design.

set -euo pipefail

level="${1:?usage: scripts/xreset.sh lane|top}"
shift
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

case "$level" in
  lane) design=designs/lane.json; bench=tests/xreset/kpd_lane_xreset_tb.sv; top=kpd_lane_xreset_tb ;;
  top)  design=design.json;       bench=tests/xreset/kpd_top_xreset_tb.sv;  top=kpd_top_xreset_tb ;;
  *) echo "xreset: unknown level $level" >&2; exit 2 ;;
esac

command -v iverilog >/dev/null || { echo "xreset: FAIL, iverilog not found" >&2; exit 1; }

# Collect the RTL from the design description
mapfile -t files < <(python3 -c "import json,sys; print('\n'.join(json.load(open('$design'))['files']))")
if [ "${#files[@]}" -eq 0 ]; then
  echo "xreset: FAIL, no RTL files in $design" >&2
  exit 1
fi

# Replace overridden modules
if [ "$#" -gt 0 ]; then
  for extra in "$@"; do
    name="$(basename "$extra")"
    kept=()
    for file in "${files[@]}"; do
      [ "$(basename "$file")" = "$name" ] || kept+=("$file")
    done
    files=("${kept[@]}" "$extra")
  done
fi

work="build/xreset/$level"
mkdir -p "$work"
echo "xreset: compiling $level with ${#files[@]} RTL files"
iverilog -g2012 -o "$work/sim.vvp" -s "$top" \
  tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/ICGx2_ASAP7_75t_R.v \
  "${files[@]}" "$bench" 2>&1 | tee "$work/compile.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo "xreset: FAIL, compile error" >&2; exit 1; }

echo "xreset: simulating"
vvp -n "$work/sim.vvp" | tee "$work/sim.log"

# Judge the last verdict line
if grep -q "^XRESET PASS" "$work/sim.log" && ! grep -q "^XRESET FAIL" "$work/sim.log"; then
  echo "xreset: $level PASS"
  exit 0
fi
echo "xreset: $level FAIL"
exit 1
