#!/bin/sh
# TopMetal2 spacing beside wide lines (the kit's recommended rule TM2.bR) on a GDS
set -eu

usage() {
  cat <<'USAGE'
usage: scripts/check_tm2_spacing.sh GDS TOPCELL OUTDIR

Runs scripts/tm2_wide_spacing.drc, with the kit's figures for TM2.bR, first
on a test layout that it writes into OUTDIR (a pair of 20 um lines 100 um
long, 4 um apart, which must give two items, one each way, and a pair
5 um apart, which must give none), then on the GDS. Writes OUTDIR/tm2_spacing.lyrdb and
OUTDIR/summary.txt. Exits 1 if the test layout does not give exactly two
items, if the GDS gives any, or if KLayout or the report fails.

Bad input that must fail: the test layout above, in every run.
USAGE
}

[ $# -eq 3 ] || { usage >&2; exit 2; }
gds=$1
top=$2
out=$3
here=$(dirname "$0")
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
[ -f "$gds" ] || { echo "check_tm2_spacing: no GDS at $gds" >&2; exit 1; }
[ -f "$rules" ] || { echo "check_tm2_spacing: no rule table at $rules" >&2; exit 1; }
mkdir -p "$out"
# KLayout reads a relative report path from the GDS's folder
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out"/*.lyrdb "$out"/*.txt

"$PYTHON_EXE" - "$out/test.gds" <<'PY'
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_test")
layer = layout.layer(134, 0)
# Two pairs of 20 um lines, 100 um long: 4 um apart, then 5 um apart
for y, gap in ((0, 4.0), (200, 5.0)):
    top.shapes(layer).insert(db.DBox(0, y, 100, y + 20))
    top.shapes(layer).insert(db.DBox(0, y + 20 + gap, 100, y + 40 + gap))
layout.write(sys.argv[1])
PY

run() {
  klayout -b -r "$here/tm2_wide_spacing.drc" -rd input="$1" -rd top_cell="$2" -rd report="$3" \
    -rd rules="$rules" >"$3.log" 2>&1 || { echo "check_tm2_spacing: KLayout failed, see $3.log" >&2; exit 1; }
}

run "$out/test.gds" tm2_test "$out/test.lyrdb"
status=0
python3 "$here/lyrdb_summary.py" "$out/test.lyrdb" "$out/test.txt" >/dev/null || status=$?
if [ $status -ne 1 ] || [ "$(head -1 "$out/test.txt")" != "2 items" ]; then
  echo "check_tm2_spacing: the test layout gave '$(head -1 "$out/test.txt" 2>/dev/null)', not two items" >&2
  exit 1
fi
echo "test layout: two items, as it must"

run "$gds" "$top" "$out/tm2_spacing.lyrdb"
python3 "$here/lyrdb_summary.py" "$out/tm2_spacing.lyrdb" "$out/summary.txt"
