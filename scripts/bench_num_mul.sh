#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# SOURCES
# DESIGN_FILE chooses the level; its defines reach the RTL and the bench.
design_file=${DESIGN_FILE:-design.json}
defines=()
if [ -f "$design_file" ]; then
  rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_file")
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design_file")
  mapfile -t defines < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])).get("defines") or {}; print("\n".join(f"+define+{k}={v}" for k, v in d.items()))' "$design_file")
else
  rtl_files="rtl/sce_pkg.sv $(ls rtl/*.sv | grep -v sce_pkg.sv | tr '\n' ' ')"
  runs=()
  for test in workload tables same_chunk counts backpressure challenge_timing config noncanonical \
              reset_core reset_apb edge idle_reset; do
    runs+=("+test=$test")
  done
fi
cells="${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
period_ns=${PERIOD_NS:-$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_file" 2>/dev/null || echo 0.937)}

# BENCH
# The design file names the bench, the locked one or a revision's patched copy.
bench_top=tb/sce_slice_tb.sv
bench_rest="tb/sce_tb_pkg.sv tb/fakeram_256x128.sv"
if [ -f "$design_file" ]; then
  bench_top=$(python3 -c 'import json, sys; print(next(f for f in json.load(open(sys.argv[1]))["bench"]["files"] if f.endswith("sce_slice_tb.sv")))' "$design_file")
  bench_rest=$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["bench"]["files"] if not f.endswith("sce_slice_tb.sv")))' "$design_file")
fi

# BUILD AND RUN
# The sign-off bench cannot override parameters, so each lane count gets its own copy with NUM_MUL set on dut.
status=0
level=$(basename "$design_file" .json)
[ "$level" != design ] || level=sce_slice
for num_mul in ${NUM_MUL_VALUES:-4 5 6}; do
  out=build/bench/${level}_num_mul_$num_mul
  mkdir -p "$out"
  sed "s/^  sce_slice dut (/  sce_slice #(.NUM_MUL($num_mul)) dut (/" "$bench_top" > "$out/sce_slice_tb.sv"
  grep -q "NUM_MUL($num_mul)" "$out/sce_slice_tb.sv"
  bench_files="$bench_rest $out/sce_slice_tb.sv"

  verilator --binary --timing -Wno-fatal --build-jobs 4 --threads 1 --top-module sce_slice_tb \
    -Mdir "$out/obj" "${defines[@]}" $rtl_files $cells $bench_files > "$out/build.log" 2>&1

  for args in "${runs[@]}"; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log="$out/$name.log"
    start=$(date +%s%N)
    "$out/obj/Vsce_slice_tb" $args "+period_ns=$period_ns" > "$log" 2>&1 || true
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    verdict=FAIL
    if grep -v '^- ' "$log" | tail -1 | grep -qx 'BENCH PASS' \
       && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
      verdict=PASS
    fi
    [ "$verdict" = PASS ] || status=1
    printf 'NUM_MUL %s  %-40s %s  %6d ms  %s\n' "$num_mul" "$name" "$verdict" "$milliseconds" \
      "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  done
done
exit $status
