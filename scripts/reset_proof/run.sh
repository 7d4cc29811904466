#!/bin/bash
# Proof of the reset timing behind the two-cycle clear-path rules:
# run.sh [-o DIR] [-r RTL_FILE]... Passes only when the specification's pulse
# widths prove, the shorter ones fail, and the covers are reached.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/checks/reset_proof
name="reset proof"
usage="$0 [-o DIR] [-r RTL_FILE]..."
source "$root/scripts/rtl_options.sh"
rm -rf "$out"
mkdir -p "$out"

# The cone of the resets, cut from the whole design: every output is
# dropped, the synchronized resets of the top and of each site are made
# outputs, and what does not reach them is removed. The kit's SRAMs and
# cells are black boxes.
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for macro in $(cat "${sources[@]}" | grep -ohE '\bRM_IHPSG13_[A-Za-z0-9_]+' | sort -u); do
  libs+=("$lib/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
done
resets="w:core_reset_n w:axi_reset_n w:u_site0.reset_n w:u_site1.reset_n w:u_site2.reset_n w:u_site3.reset_n"
yosys -p "read_liberty -lib ${libs[*]}; read_slang ${sources[*]}; hierarchy -top ravine_mlr;
  delete o:*; expose $resets; opt_clean -purge; tee -o $out/cone_stat.txt stat;
  rename ravine_mlr ravine_mlr_reset_cone; write_verilog -noattr $out/reset_cone.v" > "$out/cone.log" 2>&1 || {
  echo "reset proof: the reset cone was not cut, see $out/cone.log"
  echo "RESET PROOF FAIL"
  exit 1
}
echo "reset proof: cone of $(grep -cE '^ *always @\(posedge' "$out/reset_cone.v") synchronizer stages' processes"

cp "$here/reset_proof.sby" "$here/reset_proof.sv" "$out/"
(cd "$out" && sby -f reset_proof.sby > sby.log 2>&1) || true

status=0
declare -A expected=([proof]=PASS [cover]=PASS [core_short]=FAIL [axi_short]=FAIL)
for task in proof cover core_short axi_short; do
  file=$out/reset_proof_$task/status
  if [ ! -f "$file" ]; then
    echo "reset proof: $task left no status, see $out/sby.log"
    status=1
    continue
  fi
  result=$(cut -d' ' -f1 "$file")
  if [ "$result" = "${expected[$task]}" ]; then
    echo "reset proof: $task $result as expected"
  else
    echo "reset proof: $task $result, expected ${expected[$task]}, see $out/reset_proof_$task/logfile.txt"
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "RESET PROOF FAIL"
  exit 1
fi
echo "RESET PROOF PASS"
