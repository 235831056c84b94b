#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

usage="usage: scripts/scan_shift.sh lane|top TOP_NETLIST [LANE_NETLIST]"
level="${1:-}"
netlist="${2:-}"
lane_netlist="${3:-}"
root="$(cd "$(dirname "$0")/.." && pwd)"
started=$SECONDS

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: ${level:-?} FAIL"
  exit 1
}

# Check arguments, files and tools
case "$level" in
  lane) top=kpd_lane; netlists=("$netlist") ;;
  top)  top=kpd_top;  netlists=("$lane_netlist" "$netlist") ;;
  *) echo "$usage"; fail "unknown level '$level'" ;;
esac
for file in "${netlists[@]}"; do
  [ -n "$file" ] || { echo "$usage"; fail "netlist missing"; }
  [ -s "$file" ] || fail "no netlist $file"
done
simulator="${SCAN_SIMULATOR:-verilator}"
tools=(yosys python3)
case "$simulator" in
  verilator) tools+=(verilator make) ;;
  icarus)    tools+=(iverilog vvp) ;;
  *) fail "unknown simulator '$simulator'" ;;
esac
for tool in "${tools[@]}"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
library="$FLOW_HOME/platforms/asap7/lib/NLDM"
mapfile -t netlists < <(realpath "${netlists[@]}")

work="$(realpath -m "${SCAN_WORK:-$root/build/scan/$level}")"
rm -rf "$work"
mkdir -p "$work/lib"
cd "$root"
echo "scan_shift: $level, $simulator, netlists ${netlists[*]}"

# Unpack the typical-corner Liberty of every threshold flavour
liberty=()
for flavour in RVT LVT SLVT; do
  for kind in AO OA SIMPLE INVBUF SEQ; do
    source_file=$(ls "$library"/asap7sc7p5t_${kind}_${flavour}_TT_nldm_*.lib* 2>/dev/null | head -1 || true)
    [ -n "$source_file" ] || fail "no $kind $flavour Liberty in $library"
    target="$work/lib/$(basename "${source_file%.gz}")"
    if [[ "$source_file" == *.gz ]]; then
      gzip -dc "$source_file" > "$target"
    else
      cp "$source_file" "$target"
    fi
    liberty+=("$target")
  done
done
echo "scan_shift: ${#liberty[@]} Liberty files in $work/lib"

# Make behavioural cell models
# Yosys leaves out the clock gates, whose latch it cannot read, so they
# come from the hand-written models beside the SRAM models.
yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func ${liberty[*]}; write_verilog -noattr $work/cells.v" \
  >/dev/null || fail "cell model generation failed, see $work/models.log"
models=("$work/cells.v" tb/models/ICG*.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v)
grep -ho '^module [A-Za-z0-9_]*' "${models[@]}" | awk '{print $2}' | sort -u > "$work/models.txt"
echo "scan_shift: $(wc -l < "$work/models.txt") cell and macro models"

# Read the netlists for tracing
echo "scan_shift: reading the netlists"
yosys -q -l "$work/read.log" -p "read_liberty -lib ${liberty[*]}; \
  read_verilog -lib tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v; \
  read_verilog ${netlists[*]}; hierarchy -check -top $top; write_json $work/netlist.json" \
  >/dev/null || fail "netlists could not be read, see $work/read.log"

# Trace the chains from the netlist
python3 tb/scan/scan_chains.py "$work/netlist.json" "$top" "$work/chains.txt" --models "$work/models.txt" \
  | tee "$work/trace.log" || fail "chain trace failed"
plusargs=()
while read -r chain length inversions parity; do
  plusargs+=("+length$chain=$length" "+inversions$chain=$inversions")
done < "$work/chains.txt"
echo "scan_shift: traced in $((SECONDS - started)) s"

# Build the simulation
bench="${top}_scan_tb"
sources=("${models[@]}" "${netlists[@]}" tb/scan/kpd_scan_checker.sv "tb/scan/$bench.sv")
seed="${SCAN_SEED:-1}"
echo "scan_shift: building with $simulator"
if [ "$simulator" = verilator ]; then
  # Keep each lane a separate model at the top, because verilating the
  # eight lanes flat takes half an hour.
  hierarchy=()
  if [ "$level" = top ]; then
    printf '`verilator_config\nhier_block -module "kpd_lane"\n' > "$work/hierarchy.vlt"
    hierarchy=(--hierarchical "$work/hierarchy.vlt")
  fi
  verilator --binary --timing -j 2 --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module "$bench" --Mdir "$work/obj" -o simulation "${hierarchy[@]}" "${sources[@]}" \
    > "$work/build.log" 2>&1 || fail "verilator build failed, see $work/build.log"
  # Start from random state, because Verilator has no unknown value, so
  # state that the shift fails to flush shows up as mismatches instead.
  run=("$work/obj/simulation" +verilator+rand+reset+2 "+verilator+seed+$seed")
else
  iverilog -g2012 -o "$work/simulation.vvp" -s "$bench" "${sources[@]}" \
    > "$work/build.log" 2>&1 || fail "iverilog build failed, see $work/build.log"
  run=(vvp -n "$work/simulation.vvp")
fi
echo "scan_shift: built in $((SECONDS - started)) s"

# Shift every chain at once
if "${run[@]}" "${plusargs[@]}" "+seed=$seed" | tee "$work/simulation.log"; then
  status=0
else
  status=$?
fi
echo "scan_shift: finished in $((SECONDS - started)) s"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
grep -q '^SCAN FAIL' "$work/simulation.log" && fail "mismatches or unknown values on scan_out"
grep -q '^SCAN PASS' "$work/simulation.log" || fail "simulation gave no verdict"
echo "scan_shift: $level PASS"
