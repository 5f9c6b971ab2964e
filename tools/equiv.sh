#!/usr/bin/env bash
# Equivalence of a placed netlist with the RTL
#
# usage: tools/equiv.sh LEVEL NETLIST [REFERENCE]
# REFERENCE is the design description whose RTL the netlist is proven against, by default the
# level's own. A grade of a level is proven against the released RTL of its module. EQUIV_WORK
# moves the working folder out of the level's build folder, and EQUIV_HINTS names the synthesis
# hints of a netlist synthesized elsewhere. EQUIV_RENAME maps instance paths of the netlist to the
# reference's (FROM=TO), in the netlist and its hints.
# The checker refuses paths through links and inputs in its working folder, so the job runs in
# the real build folder with its inputs one folder below. Scan is compared in functional mode:
# scan_en is held at 0 and the scan outputs come off both designs.
set -euo pipefail

level=$1
netlist=$2
reference=${3:-designs/$level.json}
platform=$FLOW_HOME/platforms/ihp-sg13g2
threads=${THREADS:-8}
build=$(realpath build)/$level
work=${EQUIV_WORK:-$build/equiv}
rm -rf "$work"
mkdir -p "$work/in"

# Collect the design's files
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$reference")
module=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "designs/$level.json")
tile_views=$(realpath "${EQUIV_TILE_VIEWS:-$build/../txbf_tile/views}")
libs=($platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib)
blackboxes=()
scan_ports=(scan_out)
if [ "$module" = txbf_top ]; then
  sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  for macro in $(python3 -c 'import json, sys; print(" ".join(m for m in json.load(open(sys.argv[1]))["macros"] if m.startswith("RM_")))' "$reference"); do
    libs+=($sram/${macro}_slow_1p08V_125C.lib)
  done
  libs+=($tile_views/txbf_tile_slow.lib)
  blackboxes=(--blackbox txbf_tile)
  scan_ports=(scan_out tile_scan_out)
fi

# Write the design's defines ahead of its files, since the reference reader takes none
python3 -c 'import json, sys; v = json.load(open(sys.argv[1])).get("defines") or {}
for k, x in (v.items() if isinstance(v, dict) else (d.split("=", 1) for d in v)): print(f"`define {k} {x}")' \
  "$reference" > "$work/in/defines.svh"
if [ -s "$work/in/defines.svh" ]; then
  files="$work/in/defines.svh $files"
  echo "equiv: defines $(grep -c . "$work/in/defines.svh") of $reference"
fi

# Write the reference without the scan outputs
echo "equiv: reference of $level from $reference"
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
remove_options=()
for port in "${scan_ports[@]}"; do
  remove_options+=(--remove-port "$port")
done
gatesyn ref --top "$module" "${lib_options[@]}" "${blackboxes[@]}" "${remove_options[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $files

# Copy the netlist without the scan outputs
echo "equiv: netlist $netlist"
python3 - "$netlist" "$work/in/net.v" "${scan_ports[@]}" <<'PY'
import os, re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    # Drop the port from the header and turn its declaration into a wire
    text, count = re.subn(r',\s*%s\s*(?=[,)])' % port, '', text, count=1)
    if count != 1:
        sys.exit(f"equiv: port {port} not found in {source}")
    text = re.sub(r'\boutput(\s*\[[^\]]*\])?\s+%s\s*;' % port, lambda m: f"wire{m.group(1) or ''} {port};", text, count=1)
open(target, 'w').write(text)

# Rename instance paths of the netlist to the reference's, each EQUIV_RENAME entry FROM=TO
for entry in os.environ.get("EQUIV_RENAME", "").split():
    old, new = entry.split("=", 1)
    count = text.count(old)
    if count == 0:
        sys.exit(f"equiv: no path {old} in {source}")
    text = text.replace(old, new)
    print(f"equiv: {count} names with {old} renamed to {new}")

# Take each opened spare clock gate as the buffer that its enable, tied high, makes it once its
# latch has loaded in the clock's first low phase. eqcheck left the registers behind such a gate
# undecided, and proved the same netlist with them on the gate's clock input.
for gate in os.environ.get("EQUIV_OPEN_GATES", "").split():
    match = re.search(r'^\s*sg13g2_slgcp_1\s+%s\s*\((.*?)\);' % re.escape(gate), text, re.M | re.S)
    if not match:
        sys.exit(f"equiv: no clock gate {gate} in {source}")
    pins = dict(re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', match.group(1)))
    if not re.search(r'^\s*sg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(%s\)\s*\);' % re.escape(pins.get("GATE", "?")), text, re.M):
        sys.exit(f"equiv: the enable of {gate} is not on a tie-high net")
    loads = len(re.findall(r'\.CLK\(%s\)' % re.escape(pins["GCLK"]), text))
    text = re.sub(r'\.CLK\(%s\)' % re.escape(pins["GCLK"]), f'.CLK({pins["CLK"]})', text)
    print(f"equiv: opened clock gate {gate} taken as a buffer, {loads} registers moved to {pins['CLK']}")
open(target, 'w').write(text)

# Name the spare cells, which have no counterpart in the reference
spares = re.findall(r'^\s*(\w+)\s+(spare_r\S+)\s*\(', text, re.M)
if spares:
    registers = sum(cell.startswith('sg13g2_sdf') for cell, _ in spares)
    gates = sum(cell == 'sg13g2_slgcp_1' for cell, _ in spares)
    print(f"equiv: {len(spares)} spare cells (spare_r*) in the netlist, {registers} registers and {gates} clock gates "
          "among them, with no counterpart in the reference")
PY
cp -r "${EQUIV_HINTS:-$build/synth/hints}" "$work/in/hints"
for entry in ${EQUIV_RENAME:-}; do
  { grep -rlF "${entry%%=*}" "$work/in/hints" || true; } | while read -r file; do
    python3 -c 'import sys; p, old, new = sys.argv[1:]; t = open(p).read(); open(p, "w").write(t.replace(old, new))' \
      "$file" "${entry%%=*}" "${entry#*=}"
  done
done

# Write the job
clocks="['clk']"
control=""
if [ "$module" = txbf_top ]; then
  clocks="['clk', 'ahb_hclk']"
  control="control_rule: off"
fi
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$module'"
  echo "verilog_design2_top: '$module'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $clocks"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "hints: ['in/hints']"
  echo "threads: $threads"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: equiv.log"
  [ -n "$control" ] && echo "$control"
} > "$work/job.yaml"

# Prove; only exit 0 passes
echo "equiv: proving $level"
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
if [ $status -ne 0 ]; then
  echo "equiv: FAIL ($level, exit $status)"
  exit 1
fi

# Report the stores with the spares. A spare that reached a compared point would have to match
# the reference there, and the others are stores of the netlist alone.
if grep -q '^ *[A-Za-z0-9_]* spare_r' in/net.v; then
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); c = d["counted"]["stores"]; p = d["comparison"]["compare_points_compared"]
print(f"equiv: {p} points compared, stores {c[0]} in the reference and {c[1]} in the netlist with the spares")' report.json
fi
echo "equiv: PASS ($level)"
