#!/bin/sh
# Build the lane front end unit testbench with Verilator and run it on both lane sides
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/lane_front}
mkdir -p "$build"

echo "run_lane_front: building in $build"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module kpd_lane_front_tb -Mdir "$build" -o kpd_lane_front_tb \
  "$root"/tb/models/fakeram_256x64.v \
  "$root"/tb/models/fakeram_256x128.v \
  "$root"/tb/models/ICGx2_ASAP7_75t_R.v \
  "$root"/rtl/kpd_sram_256x64.sv \
  "$root"/rtl/kpd_sram_256x128.sv \
  "$root"/rtl/kpd_clock_gate.sv \
  "$root"/rtl/kpd_lane_ingress.sv \
  "$root"/rtl/kpd_step_control.sv \
  "$root"/rtl/kpd_line_store.sv \
  "$root"/rtl/kpd_window.sv \
  "$root"/rtl/kpd_lane_config.sv \
  "$root"/rtl/kpd_region_index.sv \
  "$root"/rtl/kpd_gather.sv \
  "$root"/rtl/kpd_fast.sv \
  "$root"/rtl/kpd_score.sv \
  "$root"/rtl/kpd_harris*.sv \
  "$root"/rtl/kpd_record_fifo.sv \
  "$root"/rtl/kpd_lane_egress.sv \
  "$root"/rtl/kpd_record_region.sv \
  "$root"/rtl/kpd_nms.sv \
  "$root"/rtl/kpd_lane.sv \
  "$root"/tests/unit/kpd_lane_front_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -40 "$build/build.log"
  echo "FAIL: build"
  exit 1
fi

failed=0
for run in "1 0 2 16 0" "2 1 1 14 0" "3 0 0 12 0" "4 1 2 20 30" "5 0 1 12 20"; do
  set -- $run
  echo "run_lane_front: seed $1, side $2, level $3, $4 rows, gap $5%"
  "$build/kpd_lane_front_tb" +seed=$1 +side=$2 +level=$3 +rows=$4 +gap=$5 > "$build/run_$1.log" 2>&1
  status=$?
  grep -v '^- ' "$build/run_$1.log"
  if [ $status -ne 0 ] || ! grep -q '^PASS' "$build/run_$1.log"; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
