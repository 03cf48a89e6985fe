#!/usr/bin/env bash
# Build and run the testbench with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog

# Build at four lanes when LANES=4 is set, for local trials only
lanes=${LANES:-}
work=build/tb/verilator${lanes:+_lanes$lanes}
mkdir -p "$work/logs"

# Read the file list and period from design.json, and the runs from the arguments or design.json
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

# Build
defines=(+define+FUNCTIONAL)
[ -n "$lanes" ] && defines+=(+define+BENCH_LANES="$lanes")
echo "Building the bench in $work${lanes:+ at LANES=$lanes}"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4 \
  -MAKEFLAGS OPT_FAST=-O1 --output-split 20000 \
  --top-module epdcch_tb -Mdir "$work/obj" -o epdcch_tb \
  -Irtl "${defines[@]}" \
  "${rtl[@]}" tb/epdcch_tb.sv \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; echo "Build failed"; exit 1; }

# Run each entry
failed=0
total=0
summary=()
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$work/logs/${name//[^A-Za-z0-9=,_.-]/_}.log"
  echo "Running $entry"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$work/obj/epdcch_tb" $entry "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    status=PASS
  else
    status=FAIL
    failed=$((failed + 1))
    grep -m 8 'ERROR\|MISMATCH\|%Error' "$log" | sed 's/^/    /' || true
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ' ' - || true)
  summary+=("$(printf '%-36s %-5s %7.2f s  %s' "$name" "$status" "$seconds" "$figures")")
done

# Print the summary
echo
printf '%-36s %-5s %9s  %s\n' run status time figures
printf '%s\n' "${summary[@]}"
printf 'Total run time %.2f s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
