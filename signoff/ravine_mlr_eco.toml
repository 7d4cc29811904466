include = "signoff/ravine_mlr.limits.toml"
# Release 1.2: FILL_COUNT and RELEASE_COUNT cleared by a write, on the RTL and
# bench that make eco-sources patches into build/eco
design = "designs/ravine_mlr_eco.json"
# The top's GDS holds the four sites and eight banks on 9.3 mm2, so its
# decks and its gate-level runs get three times the usual time-outs
patience = 3

# axi_clk is clk divided by two outside the block and aligned to it, so the
# bridge passes registered levels between them without synchronizers
related_clocks = [["clk", "axi_clk"]]

# Release 1.1's routed site, with the pin limits of release 1.2's views
[vars]
site_views = "build/ravine_site/views_1_2"

# files.synth is the patched RTL's synthesis, against which equiv proves the
# changed netlist
[files]
synth = "build/ravine_mlr_eco/synth.v"
odb = "build/ravine_mlr_eco/eco.odb"
gds = "build/ravine_mlr_eco/final.gds"

# As for release 1.1's top, drc leaves out the kit's extra rules; they run
# once in a variant of their own (make drc-extra-top).
[decks]
extra_rules = false

# The change starts from release 1.1's routed top as make builds it
[frozen]
start = "build/ravine_mlr/eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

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

# The hardened site partition, from the site flow's views
[[macro]]
name = "ravine_site"
lef = "$site_views/ravine_site.lef"
gds = "$site_views/ravine_site.gds"
lib = { slow = "$site_views/ravine_site_slow.lib", typical = "$site_views/ravine_site_typ.lib", fast = "$site_views/ravine_site_fast.lib" }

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

# Scan chains
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location after global placement"

# Power is taken while all four sites run and log fails, from the cycle every
# site has logged a fail until the first fail log is full. The bench prints
# both times.
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [["TopMetal2", 463.68, 993.7], ["TopMetal2", 2317.44, 993.7], ["TopMetal2", 4171.68, 993.7],
  ["TopMetal2", 6025.44, 993.7], ["TopMetal2", 7879.68, 993.7]]
sources.VSS = [["TopMetal2", 1390.56, 993.7], ["TopMetal2", 3244.80, 993.7], ["TopMetal2", 5098.56, 993.7],
  ["TopMetal2", 6952.80, 993.7], ["TopMetal2", 8806.56, 993.7]]

# Targets of the change, from the patched RTL's synthesis (specification,
# Engineering change 1)
[[goal]]
figure = "cells_added"
max = 180

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 540
