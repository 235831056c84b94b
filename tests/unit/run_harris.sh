#!/bin/sh
# Build the Harris unit testbench with Verilator and run it with several seeds
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/harris}
mkdir -p "$build"

echo "run_harris: building in $build"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --top-module kpd_harris_tb -Mdir "$build" -o kpd_harris_tb \
  "$root/rtl/kpd_harris_column.sv" \
  "$root/rtl/kpd_harris_tensor.sv" \
  "$root/rtl/kpd_harris_response.sv" \
  "$root/rtl/kpd_harris.sv" \
  "$root/tests/unit/kpd_harris_tb.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -40 "$build/build.log"
  echo "FAIL: build"
  exit 1
fi

failed=0
for seed in 1 2 3; do
  echo "run_harris: seed $seed"
  "$build/kpd_harris_tb" +seed=$seed +steps=${STEPS:-200000} > "$build/run_$seed.log" 2>&1
  status=$?
  cat "$build/run_$seed.log"
  if [ $status -ne 0 ] || ! grep -q '^PASS' "$build/run_$seed.log"; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
