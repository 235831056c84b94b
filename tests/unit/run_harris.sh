#!/bin/sh
# Build the Harris unit testbench with Verilator for 2, 4 and 8 samples per
# cycle and run each with several seeds
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/harris}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

failed=0
for samples in ${SAMPLES:-4 2 8}; do
  echo "run_harris: building for $samples samples per cycle in $build/spc$samples"
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --top-module kpd_harris_tb -GSAMPLES_PER_CYCLE=$samples \
    -Mdir "$build/spc$samples" -o kpd_harris_tb \
    "$root/tb/models/ICGx2_ASAP7_75t_R.v" \
    "$rtl/kpd_clock_gate.sv" \
    "$rtl/kpd_harris_add.sv" \
    "$rtl/kpd_harris_tree.sv" \
    "$rtl/kpd_harris_multiply.sv" \
    "$rtl/kpd_harris_hold.sv" \
    "$rtl/kpd_harris_column.sv" \
    "$rtl/kpd_harris_tensor.sv" \
    "$rtl/kpd_harris_response.sv" \
    "$rtl/kpd_harris.sv" \
    "$root/tests/unit/kpd_harris_tb.sv" > "$build/build_spc$samples.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -40 "$build/build_spc$samples.log"
    echo "FAIL: build for $samples samples per cycle"
    exit 1
  fi

  for seed in ${SEEDS:-1 2 3}; do
    echo "run_harris: $samples samples per cycle, seed $seed"
    log="$build/run_spc${samples}_$seed.log"
    "$build/spc$samples/kpd_harris_tb" +seed=$seed +steps=${STEPS:-200000} > "$log" 2>&1
    status=$?
    cat "$log"
    if [ $status -ne 0 ] || ! grep -q '^PASS' "$log"; then
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
