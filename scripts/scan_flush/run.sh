#!/bin/bash
# Scan flush of a placed or routed netlist: run.sh [-o DIR] NETLIST TOP [SITE_NETLIST]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=""
if [ "${1:-}" = "-o" ]; then
  out=$2
  shift 2
fi
if [ $# -lt 2 ]; then
  echo "usage: $0 [-o DIR] NETLIST TOP [SITE_NETLIST]" >&2
  exit 2
fi
netlist=$(realpath "$1")
top=$2
site_netlist=${3:+$(realpath "$3")}
out=$(realpath -m "${out:-$root/build/scan_flush/$top}")
mkdir -p "$out"
threads=2

# Flip-flops to be found on the chains
count_flops() {
  grep -Ec '^ *sg13g2_s?df[a-z0-9_]+ ' "$1" || true
}
flops=$(count_flops "$netlist")
sites=$(grep -Ec '^ *ravine_site ' "$netlist" || true)
if [ "$sites" -gt 0 ]; then
  if [ -z "$site_netlist" ]; then
    echo "$top holds $sites ravine_site instances: give the site's netlist as well" >&2
    exit 2
  fi
  flops=$((flops + sites * $(count_flops "$site_netlist")))
fi

# Ports
chains=$(sed -nE 's/^ *input \[([0-9]+):0\] scan_in;.*/\1/p' "$netlist" | head -1)
if [ -z "$chains" ]; then
  echo "$netlist has no scan_in bus" >&2
  exit 2
fi
chains=$((chains + 1))
defines=(-DCHAINS="$chains" -DTOP="$top")
if grep -Eq '^ *input s_axi_aclk;' "$netlist"; then
  defines+=(-DAXI_CLOCK)
fi

# Cell models from the typical Liberty. It has no function for the clock
# gate, whose model is ours.
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v"

# SRAM models of the kit, functional view
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=()
for macro in $(grep -ohE '^ *RM_IHPSG13_[A-Za-z0-9_]+ ' "$netlist" $site_netlist | sort -u); do
  models+=("$sram/$macro.v")
done
if [ ${#models[@]} -gt 0 ]; then
  models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
fi

# Build
echo "scan flush: $top, $chains chains, $flops flip-flops"
start=$(date +%s)
verilator --binary --timing -j $threads --build-jobs $threads -MAKEFLAGS "OPT_FAST=-O1" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL "${defines[@]}" --top-module scan_flush_tb --Mdir "$out/obj" -o scan_flush \
  "$here/scan_flush_tb.sv" "$netlist" $site_netlist "$out/cells.v" "$here/sg13g2_slgcp_1.v" "${models[@]}" \
  > "$out/build.log" 2>&1 || {
  grep -m 5 '%Error' "$out/build.log" >&2
  echo "scan flush: the bench does not build, see $out/build.log" >&2
  exit 1
}
built=$(date +%s)

# Run
status=0
"$out/obj/scan_flush" +flops="$flops" +seed=1 > "$out/flush.log" 2>&1 || status=$?
finished=$(date +%s)
grep -v '^- ' "$out/flush.log"
echo "scan flush: build $((built - start)) s, run $((finished - built)) s"
if [ $status -ne 0 ] || ! grep -q '^SCAN FLUSH PASS' "$out/flush.log"; then
  exit 1
fi
