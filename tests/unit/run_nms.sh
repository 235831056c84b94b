#!/bin/sh
# Build the back end unit testbench with Verilator and run it on both lane sides
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/nms}
mkdir -p "$build"

echo "run_nms: building in $build"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --top-module kpd_nms_tb -Mdir "$build" -o kpd_nms_tb \
  "$root/tb/models/fakeram_256x64.v" \
  "$root/rtl/kpd_sram_256x64.sv" \
  "$root/rtl/kpd_record_fifo.sv" \
  "$root/rtl/kpd_lane_egress.sv" \
  "$root/rtl/kpd_record_region.sv" \
  "$root/rtl/kpd_nms.sv" \
  "$root/tests/unit/kpd_nms_tb.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -40 "$build/build.log"
  echo "FAIL: build"
  exit 1
fi

failed=0
for run in "1 0" "2 1" "3 0" "4 1"; do
  set -- $run
  echo "run_nms: seed $1, side $2"
  "$build/kpd_nms_tb" +seed=$1 +side=$2 +images=${IMAGES:-12} > "$build/run_$1.log" 2>&1
  status=$?
  cat "$build/run_$1.log"
  if [ $status -ne 0 ] || ! grep -q '^PASS' "$build/run_$1.log"; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
