#!/usr/bin/env bash
# Flat timing runs by mode and corner
#
# Usage: scripts/flat_timing.sh [--level top|lane] [--modes "func shift"] [--corners "SS FF"]
#          [--lane-netlist FILE] [--lane-spef FILE] [--top-netlist FILE] [--top-spef FILE]
#          [--out DIR] [--period NS] [--jobs N]
# A SPEF path may hold the word CORNER, which each run replaces with SS or FF.
# Unset inputs default to the sign-off outputs under build/signoff/lane and
# build/signoff/top.

set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
level=top
modes="func shift"
corners="SS FF"
out="$root/build/flat"
jobs=2
unset KPD_PERIOD_NS

while [ $# -gt 0 ]; do
  case "$1" in
    --level) level="$2" ;;
    --modes) modes="$2" ;;
    --corners) corners="$2" ;;
    --lane-netlist) export KPD_LANE_NETLIST="$2" ;;
    --lane-spef) lane_spef="$2" ;;
    --top-netlist) export KPD_TOP_NETLIST="$2" ;;
    --top-spef) top_spef="$2" ;;
    --out) out="$2" ;;
    --period) export KPD_PERIOD_NS="$2" ;;
    --jobs) jobs="$2" ;;
    *) echo "flat_timing: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done

command -v sta >/dev/null || { echo "flat_timing: FAIL, sta not found" >&2; exit 1; }
if [ "$jobs" -gt 4 ]; then
  jobs=4
fi

# Run one session for each mode and corner
run() {
  local mode="$1" corner="$2"
  local folder="$out/$level/$mode/$corner"
  mkdir -p "$folder"
  (
    export KPD_LEVEL="$level" KPD_MODE="$mode" KPD_CORNER="$corner" KPD_OUT="$folder"
    export KPD_LIB_COPY="$out/liberty/$mode-$corner"
    if [ -n "${lane_spef:-}" ]; then export KPD_LANE_SPEF="${lane_spef//CORNER/$corner}"; fi
    if [ -n "${top_spef:-}" ]; then export KPD_TOP_SPEF="${top_spef//CORNER/$corner}"; fi
    rm -f "$folder/figures.tsv"
    /usr/bin/time -f "flat: $mode $corner took %e s, peak %M kB" \
      sta -no_splash -exit "$root/scripts/flat_timing.tcl" 2>&1 \
      | tee "$folder/flat.log" \
      | grep --line-buffered -v -E '^Warning|^Command exited' \
      | sed -u "s/^/[$mode $corner] /"
    echo "${PIPESTATUS[0]}" >"$folder/status"
  ) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
}

start=$(date +%s)
echo "flat: level $level, modes $modes, corners $corners, $jobs sessions at once, reports in $out/$level"
for mode in $modes; do
  for corner in $corners; do
    run "$mode" "$corner"
  done
done
wait

# Gather the figures
verdict=PASS
printf '\n%-6s %-6s %10s %12s %10s %12s %11s %10s %10s %6s\n' mode corner setup_ps setup_tns_ps hold_ps hold_tns_ps unannotated arrival_ps port_ps result
for mode in $modes; do
  for corner in $corners; do
    folder="$out/$level/$mode/$corner"
    status=$(cat "$folder/status" 2>/dev/null || echo 1)
    result=PASS
    if [ "$status" != 0 ]; then
      result=FAIL
      verdict=FAIL
    fi
    if [ -s "$folder/figures.tsv" ]; then
      tail -n 1 "$folder/figures.tsv" | awk -F'\t' -v result="$result" \
        '{ printf "%-6s %-6s %10.1f %12.1f %10.1f %12.1f %11d %10.1f %10s %6s\n", $2, $3, $4, $5, $6, $7, $8, $10, $11 "/" $12, result }'
    else
      printf '%-6s %-6s %10s %12s %10s %12s %11s %10s %10s %6s\n' "$mode" "$corner" - - - - - - - "$result"
    fi
  done
done
echo "flat: $(( $(date +%s) - start )) s in all"
echo "flat $level: $verdict"
[ "$verdict" = PASS ]
