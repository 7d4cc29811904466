# TopMetal2 spacing beside wide lines (the kit's recommended rule TM2.bR).
# The kit's BEOL deck runs this rule only with its recommended rules, which
# sign-off's drc leaves out; sign-off runs this deck as one of the top's own
# decks, and scripts/check_tm2_spacing.sh runs it with its test layout. The
# figures come from the kit's rule table.
# Variables: input, top_cell, report; rules (the kit's rule table, JSON) is
# found under $PDK_ROOT unless given.
require 'json'
rules_file = $rules || File.join(ENV['PDK_ROOT'], 'ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json')
rules = JSON.parse(File.read(rules_file))['drc_rules']
space = rules['TM2_bR'].to_f
half_width = rules['TM2_bR_w'].to_f / 2
run = rules['TM2_bR_cr'].to_f
source($input, $top_cell)
report("TopMetal2 spacing beside wide lines", $report)
deep
top_metal2 = input(134, 0)
wide = top_metal2.sized(-half_width.um).sized(half_width.um)
# Transparent: the kit's rule shields edges, and then misses a pair of plain
# rectangles, which the test layout has; transparent reports all it reports.
top_metal2.sep(wide, transparent, space.um, projection_limits(run.um + 0.001.um, nil)).output("TM2.bR",
  "Min. space beside a line wider than #{2 * half_width} um, over a run of more than #{run} um, is #{space} um")
