include = "signoff/ravine_mlr.limits.toml"
design = "designs/ravine_mlr.json"
# The top's GDS holds the four sites and eight banks on 9.3 mm2, so its
# decks and its gate-level runs get three times the usual time-outs
patience = 3

# axi_clk is clk divided by two outside the block and aligned to it, so the
# bridge passes registered levels between them without synchronizers. (Under
# [vars], as it stood before top-route-4, the key was read as a variable.)
related_clocks = [["clk", "axi_clk"]]

# The routed site's views. CI's early check of the top reads the placed
# site's views instead (-D site_views=build/ravine_site).
[vars]
site_views = "build/ravine_site/views"

[files]
synth = "build/ravine_mlr/synth.v"
odb = "build/ravine_mlr/eco.odb"
gds = "build/ravine_mlr/final.gds"

# The top has over 10,000 cells, so its drc leaves out the kit's extra
# rules as a release does (the run prints so). With them, a die of this
# area takes over an hour of the run.
[decks]
extra_rules = false
# The kit's recommended TopMetal2 spacing beside wide lines (TM2.bR), which
# the kit's deck runs only with its recommended rules: the top's supply
# straps are the only TopMetal2 of either level
own = ["scripts/tm2_wide_spacing.drc"]

[[mode]]
name = "func"
sdc = ["flow/ravine_mlr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ravine_mlr/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The flow platform's copy of this Liberty gives max_capacitance in the wrong
# unit, so the kit's own views are named here.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# The slave answers OKAY (0) or SLVERR (2) only (interface notes, AXI4-Lite
# slave), so bit 0 of each response is a constant 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the AXI4-Lite slave answers OKAY or SLVERR only, never EXOKAY or DECERR, so bit 0 of BRESP and RRESP is always 0"

# Resets: synchronized in func; scan_mode selects the raw pins in shift
[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "scan_mode selects the raw reset pins in test, so they are not synchronized there"

# The top's scan inputs go straight to the sites' scan inputs, which reach
# only scan data pins behind the sites' scan enable
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_site*.scan_in"]
modes = ["func"]
reason = "in func scan_enable is held at 0, so no flip-flop inside a site takes its scan input; the pins are used only in shift mode"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each reset pin is sampled by the two-stage synchronizer of its own domain"

# The hardened site partition, from the site flow's views
[[macro]]
name = "ravine_site"
lef = "$site_views/ravine_site.lef"
gds = "$site_views/ravine_site.gds"
lib = { slow = "$site_views/ravine_site_slow.lib", typical = "$site_views/ravine_site_typ.lib", fast = "$site_views/ravine_site_fast.lib" }
# The copy of the site's passing run that make signoff-site keeps
report = "build/ravine_site/signoff_report/report.json"

# Scan chains
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location after global placement"

# Supply taps on the north edge
# Each tap is fed at its north end, where the chip's TopMetal2 joins it, so
# its run down to its strap counts in the drop.
[power]
workload = "test=workload"
# Power is taken while all four sites run and log fails, from the cycle
# every site has logged a fail until the first fail log is full. A full log
# takes no more writes, so the rest of the run is below peak. The bench
# prints both times.
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [["TopMetal2", 463.68, 993.7], ["TopMetal2", 2317.44, 993.7], ["TopMetal2", 4171.68, 993.7],
  ["TopMetal2", 6025.44, 993.7], ["TopMetal2", 7879.68, 993.7]]
sources.VSS = [["TopMetal2", 1390.56, 993.7], ["TopMetal2", 3244.80, 993.7], ["TopMetal2", 5098.56, 993.7],
  ["TopMetal2", 6952.80, 993.7], ["TopMetal2", 8806.56, 993.7]]

# Release 1.3 goals: routed cells and peak power (specification, Release 1.3
# goals)
[[goal]]
figure = "placed_cells"
max = 15500

[[goal]]
figure = "power_mw"
max = 176.2
