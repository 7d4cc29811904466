include = "signoff/ravine_site.limits.toml"
design = "designs/ravine_site.json"

[files]
synth = "build/ravine_site/synth.v"
odb = "build/ravine_site/final.odb"
gds = "build/ravine_site/final.gds"

[[mode]]
name = "func"
sdc = ["flow/ravine_site/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ravine_site/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The site is tested where it stands, by the top's bench, which builds the
# top's RTL and its pattern macros too
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The flow platform's copy of this Liberty gives max_capacitance in the wrong
# unit, which stops the resizer, so the kit's own views are named here.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# Port budgets of the partition, derived from the top's budgets and its wires
# (see the func constraints of the site)
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["fmt_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["rejoin_*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["line_*", "csr_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 60

# Reset: the raw pin reaches only the synchronizer in func; scan_mode bypasses
# it in shift, where test drives the reset directly.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode selects the raw reset pin in test, so it is not synchronized there"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top's synchronized core reset, re-timed by the site's own synchronizer"

# Scan chains
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"
