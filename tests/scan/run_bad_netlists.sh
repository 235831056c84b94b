#!/usr/bin/env bash
# Scan shift on broken lane netlists

set -uo pipefail

lane="${1:?usage: tests/scan/run_bad_netlists.sh LANE_NETLIST}"
root="$(cd "$(dirname "$0")/../.." && pwd)"
work="$root/build/scan/bad"
mkdir -p "$work"
failures=0

# Run one broken netlist, which must fail for the stated reason
expect_fail() {
  local name="$1" reason="$2"
  echo "bad: $name, expecting '$reason'"
  SCAN_WORK="$work/$name" "$root/scripts/scan_shift.sh" lane "$work/$name.v" > "$work/$name.log" 2>&1
  local status=$?
  grep -E '^(trace|chain|shift|scan_shift|SCAN)' "$work/$name.log" \
    | grep -v -E '^shift: cycle|^trace: chain [0-9]+: length' | tail -12
  if [ "$status" -eq 0 ] || ! grep -q -E -- "$reason" "$work/$name.log"; then
    echo "bad: $name was not caught"
    failures=$((failures + 1))
  else
    echo "bad: $name caught"
  fi
}

# Cut the scan input of the first scan flop
sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" "$lane" > "$work/cut.v"
expect_fail cut "scan flops on no chain"

# Swap the scan inputs of the first and the last scan flop
python3 - "$lane" "$work/swap.v" <<'END'
import re, sys
text = open(sys.argv[1]).read()
pins = list(re.finditer(r"\.SI\([^)]*\)", text))
first, last = pins[0], pins[-1]
text = text[:first.start()] + last.group() + text[first.end():last.start()] + first.group() + text[last.end():]
open(sys.argv[2], "w").write(text)
END
expect_fail swap "leaves at scan_out|scan flops on no chain"

# Tie the shift enable of the first scan flop low
python3 - "$lane" "$work/shift_enable.v" <<'END'
import re, sys
text = open(sys.argv[1]).read()
flop = re.search(r"^ SDFH\w+ [^;]*?\.SE\(([^)]*)\)", text, re.M)
text = text[:flop.start(1)] + "1'b0" + text[flop.end(1):]
open(sys.argv[2], "w").write(text)
END
expect_fail shift_enable "mismatches [1-9]"

if [ "$failures" -ne 0 ]; then
  echo "bad: FAIL, $failures broken netlists passed"
  exit 1
fi
echo "bad: PASS, every broken netlist failed"
