#!/bin/sh
# Antenna ratios of a GDS with the metal and gates inside macros and sites,
# by a stricter copy of the kit's antenna deck
set -eu

usage() {
  cat <<'EOF'
usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR

The kit's antenna deck counts a net as protected when any diffusion joins
it, through whatever metal. This copy, written into OUTDIR at run time,
counts a diode or a driver only from the metal that joins it: for each
layer, a net's pieces joined up to that layer are protected only if a
diffusion of over 0.16 square um is among them. The kit's deck is not
changed otherwise, and not copied into the project. Runs KLayout on the GDS
(about half an hour at the top, THREADS threads, default 4), writes
OUTDIR/antenna.lyrdb and OUTDIR/summary.txt (every category with items, and
the first items' places). Since this copy counts less protection than the
kit's deck, an item whose ratios are all STAND or less (default 220)
stands; it is listed in the summary. Exits 1 if the report has any other
item, if the copy did not come out as meant, or if the report is missing
or unreadable.

Bad input that must fail: release 1.4's layout, whose top had four bank
address nets and whose site had one skew macro address net over the limit.
EOF
}

[ $# -eq 3 ] || { usage >&2; exit 2; }
gds=$1
top=$2
out=$3
threads=${THREADS:-4}
stand=${STAND:-220}
[ -f "$gds" ] || { echo "antenna_strict: no GDS at $gds" >&2; exit 1; }
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || { echo "antenna_strict: no antenna deck in $deck_dir" >&2; exit 1; }
mkdir -p "$out"
# KLayout reads a relative report path from the GDS's folder
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out/antenna.lyrdb" "$out/summary.txt"

# The three changes: no flag from any diffusion of the net as a whole, the
# diode layer among each layer's evaluated regions, and each layer's area
# counted only where no diode joins that layer's piece. The deck's own
# folder is written in, since the copy lies elsewhere.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" >"$out/strict.drc"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  if ! grep -qF "$pattern" "$out/strict.drc"; then
    echo "antenna_strict: the deck copy lacks: $pattern (the kit's deck has changed)" >&2
    exit 1
  fi
done

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" >"$out/klayout.log" 2>&1 || {
  echo "antenna_strict: KLayout failed, see $out/klayout.log" >&2
  exit 1
}

python3 "$(dirname "$0")/lyrdb_summary.py" "$out/antenna.lyrdb" "$out/summary.txt" "$stand"
