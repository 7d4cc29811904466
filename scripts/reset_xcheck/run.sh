#!/bin/bash
# Four-state reset simulation of the RTL in Icarus: run.sh [-o DIR] [-r RTL_FILE]...
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/reset_xcheck
name="reset xcheck"
usage="$0 [-o DIR] [-r RTL_FILE]..."
source "$root/scripts/rtl_options.sh"
mkdir -p "$out"

# The kit's SRAM models, functional view, and its library for the clock gate cell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=()
for macro in $(cat "${sources[@]}" | grep -ohE '\bRM_IHPSG13_[A-Za-z0-9_]+' | sort -u); do
  models+=("$sram/$macro.v")
done
models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# Build. Icarus reports each always_* process that reads a constant part
# select as sensitive to the whole vector, and the kit's timing paths with
# ifnone as unsupported. Neither changes a zero-delay simulation, so both are
# kept out of the summary but stay in the log.
start=$(date +%s)
status=0
iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$out/reset_xcheck.vvp" \
  "$here/reset_xcheck_tb.sv" "${sources[@]}" "${models[@]}" \
  -l "$cells/sg13g2_udp.v" -l "$cells/sg13g2_stdcell.v" > "$out/build.log" 2>&1 || status=$?
grep -v -e 'constant selects in always_\* processes' -e 'ifnone with an edge-sensitive path' "$out/build.log" || true
if [ $status -ne 0 ]; then
  echo "reset xcheck: the bench does not build, see $out/build.log" >&2
  exit 1
fi
built=$(date +%s)

# Run
status=0
vvp -n "$out/reset_xcheck.vvp" > "$out/run.log" 2>&1 || status=$?
finished=$(date +%s)
cat "$out/run.log"
echo "reset xcheck: build $((built - start)) s, run $((finished - built)) s"
if [ $status -ne 0 ] || ! grep -q '^RESET XCHECK PASS' "$out/run.log"; then
  exit 1
fi
