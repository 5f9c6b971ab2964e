#!/usr/bin/env bash
# Workload port dump in poppy
# Usage: tools/workload_vcd.sh DESIGN.json OUT.vcd DUMP_MODULE.sv
set -euo pipefail
cd "$(dirname "$0")/.."

design=$1
vcd=$2
dump=$3
work=$(dirname "$vcd")/$(basename "$vcd" .vcd)
mkdir -p "$work"

# Read the sources, the workload's plusargs and the core clock period from the design description
json() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); $1" "$design"
}
mapfile -t rtl < <(json 'print("\n".join(d["files"]))')
mapfile -t bench < <(json 'print("\n".join(d["bench"]["files"]))')
top=$(json 'print(d["bench"]["top"])')
period=$(json 'print(d["clocks"][0]["period_ns"])')
run=$(json 'runs = [r for r in d["bench"]["plusargs"] if "+test=workload" in r.split()]; print(runs[0] if len(runs) == 1 else "")')
if [ -z "$run" ]; then
  echo "workload: $design has no single +test=workload run"
  exit 1
fi
read -r -a arguments <<< "$run"

# Take the clock gate model and the kit's SRAM models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(scripts/sg13g2_slgcp_1.v "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
mapfile -t srams < <(json 'print("\n".join(m for m in d["macros"] if m.startswith("RM_")))')
for sram in "${srams[@]}"; do
  models+=("$kit/$sram.v")
done

# Take the design's defines
defines=()
mapfile -t names < <(json 'v = d.get("defines") or {}; print("\n".join(f"{k}={x}" for k, x in v.items()) if isinstance(v, dict) else "\n".join(v))')
for name in "${names[@]}"; do
  if [ -n "$name" ]; then
    defines+=("+define+$name")
  fi
done

# Run the workload with the dump module as a second top
echo "workload: $design, $run, dump to $vcd"
rm -f "$vcd"
log=$work/run.log
start=$(date +%s.%N)
status=0
poppy sim --top "$top" --top workload_dump --threads "${WORKLOAD_THREADS:-4}" --cache "$work/cache" \
  -nospecify +define+FUNCTIONAL "${defines[@]}" "${models[@]}" "${rtl[@]}" "${bench[@]}" "$dump" \
  "${arguments[@]}" "+period_ns=$period" "+workload_vcd=$vcd" > "$log" 2>&1 || status=$?
printf 'workload: ran in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# Judge the run as the bench's runs are judged, and keep no dump of a failed run
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed|^ERROR' "$log"; then
  tail -20 "$log"
  rm -f "$vcd"
  echo "workload: FAIL, the run did not pass (exit $status, $log)"
  exit 1
fi
if [ ! -s "$vcd" ]; then
  echo "workload: FAIL, no dump in $vcd"
  exit 1
fi
end=$(grep '^#[0-9]' "$vcd" | tail -n 1 | tr -d '#')
grep '^FIGURE cycles' "$log"
echo "workload: PASS, $(wc -c < "$vcd") bytes, ends at ${end} in the dump's time unit"
