#!/usr/bin/env bash
# Top-level testbench runs in poppy or Verilator
# Usage: tools/run_bench.sh [poppy|verilator] [PLUSARGS...]
# Without plusargs every run listed in the design description (BENCH_DESIGN, by default
# designs/txbf_top.json) is made, with its SRAM models and defines. The memory access assertions
# in sram_binds.sv beside the bench's top file are bound into the RTL here; gate-level runs leave
# them out.
set -euo pipefail
cd "$(dirname "$0")/.."

engine=${1:-poppy}
shift || true
design=${BENCH_DESIGN:-designs/txbf_top.json}
work=${BENCH_WORK:-build/tb/$engine}
mkdir -p "$work"

# Read the sources, runs and core clock period from the design description
json() {
  python3 -c "import json, sys; d = json.load(open('$design')); $1"
}
mapfile -t rtl < <(json 'print("\n".join(d["files"]))')
mapfile -t bench < <(json 'print("\n".join(d["bench"]["files"]))')
period=$(json 'print(d["clocks"][0]["period_ns"])')
top=$(json 'print(d["bench"]["top"])')
mapfile -t srams < <(json 'print("\n".join(m for m in d["macros"] if m.startswith("RM_")))')
mapfile -t defines < <(json 'v = d.get("defines") or {}; print("\n".join(f"{k}={x}" for k, x in v.items()) if isinstance(v, dict) else "\n".join(v))')
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(json 'print("\n".join(d["bench"]["plusargs"]))')
fi

# Copy the clock gate cell and its primitive out of the kit's cell library
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$work/kit_cells.v
{
  grep -m1 timescale "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  awk '/^primitive ihp_latch /,/^endprimitive/' "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo '`celldefine'
  awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo '`endcelldefine'
} > "$cells"
grep -q "module sg13g2_slgcp_1" "$cells"
memories=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for sram in "${srams[@]}"; do
  memories+=("$kit/sg13g2_sram/verilog/$sram.v")
done
verilator_defines=()
poppy_defines=()
for define in "${defines[@]}"; do
  [ -n "$define" ] || continue
  verilator_defines+=("-D$define")
  poppy_defines+=("+define+$define")
done
# The memory checks and their binds come from the folder of the bench's top file, so a patched
# copy's bench binds the copy's wrappers
checks_dir=$(dirname "${bench[-1]}")
checks=("$checks_dir/sram_checks.sv" "$checks_dir/sram_binds.sv")
for file in "${checks[@]}"; do
  [ -f "$file" ] || { echo "run_bench: no memory check file $file beside the bench"; exit 1; }
done
sources=("$cells" "${memories[@]}" "${rtl[@]}" "${bench[@]}" "${checks[@]}")

# Build once for Verilator
if [ "$engine" = verilator ]; then
  echo "building with Verilator in $work"
  verilator --binary --timing --assert -Wno-fatal -DFUNCTIONAL "${verilator_defines[@]}" -j 8 --top-module "$top" \
    -Mdir "$work/obj" -o simv "${sources[@]}" > "$work/build.log" 2>&1 ||
    { tail -20 "$work/build.log"; exit 1; }
elif [ "$engine" != poppy ]; then
  echo "unknown engine $engine (poppy or verilator)"
  exit 2
fi

# Make each run and judge its log
failed=0
for run in "${runs[@]}"; do
  read -r -a arguments <<< "$run"
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/,cases=[^,]*//; s#/#_#g')
  log=$work/$name.log
  start=$(date +%s.%N)
  status=0
  if [ "$engine" = verilator ]; then
    "$work/obj/simv" "${arguments[@]}" "+period_ns=$period" > "$log" 2>&1 || status=$?
  else
    poppy sim --top "$top" --threads 4 --cache "$work/cache" -nospecify +define+FUNCTIONAL "${poppy_defines[@]}" \
      "${sources[@]}" "${arguments[@]}" "+period_ns=$period" > "$log" 2>&1 || status=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|^ERROR' "$log"; then
    printf '%-28s PASS  %6.1f s\n' "$name" "$seconds"
  else
    printf '%-28s FAIL  %6.1f s  (%s)\n' "$name" "$seconds" "$log"
    grep -m 3 -E 'BENCH FAIL|%Error|Assertion failed|^ERROR|Error:' "$log" | sed 's/^/    /' || true
    failed=1
  fi
done
exit $failed
