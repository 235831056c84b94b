#!/bin/sh
# Build the review bench with Verilator and run each case group
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/review}
mkdir -p "$build"

echo "run_review: building in $build"
files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
(cd "$root" && verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module kpd_review_tb -Mdir "$build" -o kpd_review_tb \
  tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/ICGx2_ASAP7_75t_R.v \
  $files tests/review/kpd_review_tb.sv) > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "run_review: FAIL build"
  exit 1
}

status=0
for case in chain core_reset presetn_running timeout both_stopped presetn_stopped answer_reset; do
  echo "run_review: case $case"
  "$build/kpd_review_tb" +case=$case | tee "$build/$case.log"
  grep -q '^PASS' "$build/$case.log" || status=1
done
exit $status
