#!/bin/sh
# Flat timing of ravine_mlr in func and shift at the slow and fast corners
set -u

usage() {
  cat <<'EOF'
usage: scripts/flat_timing.sh

Times ravine_mlr flat, with the four sites as their routed netlist, in func
and shift at the slow and fast corners, one sta session a case. A case
passes with setup and hold slack >= 0 everywhere, timed paths inside, into,
out of and around the sites, no unconstrained endpoint, complete SPEFs and
no slew, capacitance or fanout miss on a net that crosses a site boundary.
Exits 1 unless all four pass, and reports a case that stops early or leaves
a field of its summary line out as ERROR.

Each miss on a crossing net gets a boundary_miss line (check, pin, figure,
limit and the levels on the net) before its case's summary line. In the
summary, boundary_max_slew, _cap and _fanout count those misses, and
one_level_max_slew, _cap and _fanout count misses on nets that stay within
the top or within one site, which each level's own sign-off judges. A
boundary fanout miss that is no miss once antenna diodes are left out, as
sign-off counts fanout, gets a boundary_fanout_with_diodes line instead and
is counted in boundary_fanout_with_diodes, which does not fail the case.

Settings (environment):
  TOP_SIGNOFF      top's sign-off run      (build/signoff/ravine_mlr)
  SITE_SIGNOFF     site's sign-off run     (build/signoff/ravine_site)
  TOP_NETLIST      top netlist             ($TOP_SIGNOFF/layout/final.v)
  SITE_NETLIST     site netlist            ($SITE_SIGNOFF/layout/final.v)
  TOP_PARASITICS   folder of CORNER.spef   ($TOP_SIGNOFF/parasitics), or none
  SITE_PARASITICS  folder of CORNER.spef   ($SITE_SIGNOFF/parasitics)
  SDC_DIR          folder of MODE.sdc      (flow/ravine_mlr)
  VIEWS            views.tcl files that list the Liberty of each level
  REPORTS          output folder           (build/flatsta)

Without the top's parasitics (TOP_PARASITICS=none) a case ends INCOMPLETE,
which is no pass.

Bad inputs that must fail:
  # clock period cut to 7 ns in func and 14 ns in shift: setup fails at slow
  mkdir -p /tmp/flat_cut
  sed 's/-period 8.51 /-period 7.0 /' flow/ravine_mlr/func.sdc >/tmp/flat_cut/func.sdc
  sed 's/-period 40.0 /-period 14.0 /' flow/ravine_mlr/shift.sdc >/tmp/flat_cut/shift.sdc
  SDC_DIR=/tmp/flat_cut REPORTS=build/flatsta/cut scripts/flat_timing.sh

  # the site's parasitics missing: every case ends in ERROR
  SITE_PARASITICS=/tmp/no_such_folder REPORTS=build/flatsta/missing scripts/flat_timing.sh

  # release 1.1 (commit 4a3e5a6), built and signed off: seven site output
  # buffers over 0.300 pF and two top buffers over a fanout of 8 into the
  # sites' csr_valid, so func and shift fail at slow and fast
  release=/tmp/release_1_1
  git worktree add $release 4a3e5a6 && make -C $release signoff
  TOP_SIGNOFF=$release/build/signoff/ravine_mlr SITE_SIGNOFF=$release/build/signoff/ravine_site \
    SDC_DIR=$release/flow/ravine_mlr REPORTS=build/flatsta/release_1_1 \
    VIEWS="$release/build/ravine_mlr/views.tcl $release/build/ravine_site/views.tcl" scripts/flat_timing.sh
EOF
}

if [ $# -gt 0 ]; then
  usage
  [ "$1" = -h ] || [ "$1" = --help ]
  exit $?
fi

root=$(cd "$(dirname "$0")/.." && pwd)
top=${TOP_SIGNOFF:-$root/build/signoff/ravine_mlr}
site=${SITE_SIGNOFF:-$root/build/signoff/ravine_site}
top_parasitics=${TOP_PARASITICS:-$top/parasitics}
site_parasitics=${SITE_PARASITICS:-$site/parasitics}
reports=${REPORTS:-$root/build/flat_timing}
export TOP_NETLIST="${TOP_NETLIST:-$top/layout/final.v}"
export SITE_NETLIST="${SITE_NETLIST:-$site/layout/final.v}"
export VIEWS="${VIEWS:-$root/build/ravine_mlr/views.tcl $root/build/ravine_site/views.tcl}"
mkdir -p "$reports"

# sign-off names its SPEF files after the kit's corners
slow_spef=slow_1p08V_125C.spef
fast_spef=fast_1p32V_m40C.spef

run_case() {
  if [ $2 = slow ]; then
    spef=$slow_spef
  else
    spef=$fast_spef
  fi
  if [ "$top_parasitics" = none ]; then
    top_spef=none
  else
    top_spef=$top_parasitics/$spef
  fi
  MODE=$1 CORNER=$2 TOP_SPEF=$top_spef SITE_SPEF=$site_parasitics/$spef REPORTS=$reports/$1_$2 \
    sta -no_init -threads 1 -exit "$root/scripts/flat_timing.tcl" >"$reports/$1_$2.log" 2>&1
}

# Four sessions of one thread each
# One corner a session, because with several loaded a generated clock's
# latency mixes them.
status=0
pids=
for mode in func shift; do
  for corner in slow fast; do
    run_case $mode $corner &
    pids="$pids $!"
  done
done
for pid in $pids; do
  wait $pid || status=1
done

# One line a case
# A session that stopped early has none, and a line that misses a field
# or holds no number where one belongs counts as an error.
fields="setup_wns setup_tns hold_wns hold_tns inside_site_setup inside_site_hold into_site_setup into_site_hold out_of_site_setup out_of_site_hold
        port_to_site_setup port_to_site_hold site_to_port_setup site_to_port_hold unconstrained
        boundary_max_slew boundary_max_cap boundary_max_fanout boundary_fanout_with_diodes one_level_max_slew one_level_max_cap one_level_max_fanout"
: >"$reports/summary.txt"
for mode in func shift; do
  for corner in slow fast; do
    log=$reports/${mode}_$corner.log
    line=$(grep '^flat_timing ' "$log")
    if [ -z "$line" ]; then
      line="flat_timing mode=$mode corner=$corner result=ERROR stopped log=$log"
      grep '^Error' "$log" >&2
    fi
    for field in $fields; do
      if ! echo "$line" | grep -Eq " $field=-?[0-9]+(\.[0-9]+)?( |\$)"; then
        echo "$line" | grep -q ' result=ERROR ' || line="flat_timing mode=$mode corner=$corner result=ERROR missing=$field log=$log"
        break
      fi
    done
    echo "$line" | grep -q ' result=PASS ' || status=1
    grep '^boundary_miss ' "$log" | tee -a "$reports/summary.txt"
    echo "$line" | tee -a "$reports/summary.txt"
  done
done
exit $status
