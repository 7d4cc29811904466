#!/bin/sh
# Site port budgets measured on the routed top with its four routed sites
set -u

usage() {
  cat <<'EOF'
usage: scripts/site_budgets.sh

For every site pin, finds the worst path through it in the flat top (as
scripts/flat_timing.sh loads it) and the slack of the same port in the site
alone, once with the site's own budgets and once with them set to zero. The
difference between the flat and zero-budget slacks is the figure that the
top's wires take at that pin, at the slow and fast corners, in func and
shift. A budget holds where the flat slack is at least the budgeted slack,
and the margin is the difference. Prints one line a port group and side
with the worst figure over the four sites (also split into paths whose top
side meets its slew and capacitance limits, clean, and paths still to be
repaired, repair), the budget and the worst margin. Ports under the top's
set_max_delay bound or untimed in the top are counted as not judged. Exits
1 if a session fails, a pin has no path or a group's margin is below zero.

Settings (environment):
  TOP_SIGNOFF      top's sign-off run      (build/signoff/ravine_mlr)
  SITE_SIGNOFF     site's sign-off run     (build/signoff/ravine_site)
  TOP_SDC_DIR      top's MODE.sdc          (flow/ravine_mlr)
  SITE_SDC_DIR     site's MODE.sdc         (flow/ravine_site)
  REPORTS          output folder           (build/site_budgets)
  MODES            modes to measure        (func shift)

Bad input that must fail:
  # the site's parasitics missing
  SITE_SIGNOFF=/tmp/no_such_run REPORTS=build/site_budgets/missing scripts/site_budgets.sh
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
reports=${REPORTS:-$root/build/site_budgets}
modes=${MODES:-func shift}
mkdir -p "$reports"

export TOP_NETLIST=$top/layout/final.v
export SITE_NETLIST=$site/layout/final.v
export SITE_DB=$site/layout/final.odb
export VIEWS="$root/build/ravine_mlr/views.tcl $root/build/ravine_site/views.tcl"
export SITE_VIEWS=$root/build/ravine_site/views.tcl

spef_name() {
  if [ $1 = slow ]; then
    echo slow_1p08V_125C.spef
  else
    echo fast_1p32V_m40C.spef
  fi
}

# Flat sessions, four of one thread each
status=0
pids=
for mode in $modes; do
  for corner in slow fast; do
    MODE=$mode CORNER=$corner SDC_DIR=${TOP_SDC_DIR:-$root/flow/ravine_mlr} \
      TOP_SPEF=$top/parasitics/$(spef_name $corner) SITE_SPEF=$site/parasitics/$(spef_name $corner) \
      OUT=$reports/flat_${mode}_$corner.tsv \
      sta -no_init -threads 1 -exit "$root/scripts/site_budgets_flat.tcl" >"$reports/flat_${mode}_$corner.log" 2>&1 &
    pids="$pids $!"
  done
done
for pid in $pids; do
  wait $pid || status=1
done
if [ $status -ne 0 ]; then
  grep -h '^Error' "$reports"/flat_*.log >&2
  echo "site_budgets: a flat session failed, see $reports" >&2
  exit 1
fi

# Site sessions
pids=
for mode in $modes; do
  for corner in slow fast; do
    MODE=$mode CORNER=$corner SDC_DIR=${SITE_SDC_DIR:-$root/flow/ravine_site} \
      SITE_SPEF=$site/parasitics/$(spef_name $corner) FLAT=$reports/flat_${mode}_$corner.tsv \
      TABLE=$reports/ports_${mode}_$corner.tsv \
      openroad -no_splash -no_init -threads 1 -exit "$root/scripts/site_budgets_site.tcl" \
      >"$reports/site_${mode}_$corner.log" 2>&1 &
    pids="$pids $!"
  done
done
for pid in $pids; do
  wait $pid || status=1
done

: >"$reports/summary.txt"
for mode in $modes; do
  for corner in slow fast; do
    log=$reports/site_${mode}_$corner.log
    if ! grep -q '^site_budgets mode=' "$log"; then
      grep -h '^Error' "$log" >&2
      echo "site_budgets: the site session of $mode at $corner gave no figures, see $log" >&2
      status=1
    fi
    grep '^site_budgets mode=' "$log" | tee -a "$reports/summary.txt"
  done
done

# Groups below their budget
# Margins are judged as printed, to the picosecond.
judge='{
  delete value
  for (i = 2; i <= NF; i++) {
    split($i, pair, "=")
    value[pair[1]] = pair[2]
  }
  group = "  " $2 " " $3 " " $4 " " $5
}'
failing=$(awk "$judge"'
  value["margin"] != "none" && value["margin"] + 0 < 0 { print group, "margin=" value["margin"], "at=" value["margin_at"] }
' "$reports/summary.txt")
unjudged=$(awk "$judge"'
  value["margin"] == "none" { print group, "kind=" value["kind"] }
  value["margin"] != "none" && "not_judged" in value { print group, value["not_judged"], "of its ports" }
' "$reports/summary.txt")

if [ -n "$unjudged" ]; then
  echo "site_budgets: not judged, since the top bounds these ports instead of budgeting them or leaves them untimed:"
  echo "$unjudged"
fi
if [ -n "$failing" ]; then
  echo "site_budgets: $(echo "$failing" | wc -l) groups below their budget:" >&2
  echo "$failing" >&2
  status=1
elif [ $status -eq 0 ]; then
  echo "site_budgets: every judged group holds its budget"
fi
exit $status
