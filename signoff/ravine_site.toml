include = "signoff/ravine_site.limits.toml"
design = "designs/ravine_site.json"

[files]
synth = "build/ravine_site/synth.v"
odb = "build/ravine_site/eco.odb"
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

# The site's own bench drives its line and register ports directly, to hold a
# line back or raise an access in a chosen cycle, which the top cannot do
[[extra_bench]]
top = "ravine_site_tb"
files = ["tb/ravine_mlr_model_pkg.sv", "tb/ravine_site_tb.sv"]
plusargs = ["+test=one_pass", "+test=one_pass_nested", "+test=log_read_drain", "+test=stall_in_pass", "+test=stop_in_pass"]

# Port budgets of the partition, derived from the top's budgets and its wires
# (see the func constraints of the site)
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["fmt_compare_*"]
modes = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = ["fmt_drive*", "fmt_enable*"]
modes = ["func"]
output_ns = [-0.65, 3.65]

[[timing.port]]
name = ["line_request_ready", "line_response_*"]
modes = ["func"]
input_ns = [0.0, 4.15]

[[timing.port]]
name = ["line_request_valid", "line_request_address*", "line_request_tag*"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["csr_valid", "csr_write"]
modes = ["func"]
input_ns = [0.0, 4.25]

[[timing.port]]
name = ["csr_address*"]
modes = ["func"]
input_ns = [0.0, 4.25]

[[timing.port]]
name = ["csr_write_data*"]
modes = ["func"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = ["csr_error"]
modes = ["func"]
output_ns = [0.0, 6.35]

[[timing.port]]
name = ["csr_ready", "csr_read_data*"]
modes = ["func"]
output_ns = [0.0, 6.45]

[[timing.port]]
name = ["rejoin_release"]
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["rejoin_waiting", "rejoin_active"]
modes = ["func"]
output_ns = [-0.15, 3.45]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["fmt_drive*", "fmt_enable*"]
modes = ["shift"]
output_ns = [-0.6, 12.8]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.2, 12.8]

[[timing.port]]
name = ["rejoin_waiting", "rejoin_active"]
modes = ["shift"]
output_ns = [-0.15, 12.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 14.15]
output_ns = [0.0, 12.8]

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

# Supply
# The site is fed where the top's TopMetal2 straps cross its TopMetal1 pins,
# through a TopVia2 array at each crossing, and not along the whole pins. The
# straps run every 100 um, VSS from 26.46 um and VDD from 50.46 um above the
# site's south edge.
[power]
workload = "test=workload"
# Power is taken while all four sites run and log fails, from the cycle
# every site has logged a fail until the first fail log is full. A full log
# takes no more writes, so the rest of the run is below peak. The bench
# prints both times.
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [
  ["TopMetal1", 66.3, 50.46], ["TopMetal1", 141.9, 50.46], ["TopMetal1", 217.5, 50.46], ["TopMetal1", 293.1, 50.46], ["TopMetal1", 368.7, 50.46], ["TopMetal1", 444.3, 50.46],
  ["TopMetal1", 519.9, 50.46], ["TopMetal1", 595.5, 50.46], ["TopMetal1", 671.1, 50.46], ["TopMetal1", 746.7, 50.46], ["TopMetal1", 822.3, 50.46], ["TopMetal1", 897.9, 50.46],
  ["TopMetal1", 973.5, 50.46], ["TopMetal1", 1049.1, 50.46], ["TopMetal1", 1124.7, 50.46], ["TopMetal1", 1200.3, 50.46], ["TopMetal1", 1275.9, 50.46], ["TopMetal1", 1351.5, 50.46],
  ["TopMetal1", 66.3, 150.46], ["TopMetal1", 141.9, 150.46], ["TopMetal1", 217.5, 150.46], ["TopMetal1", 293.1, 150.46], ["TopMetal1", 368.7, 150.46], ["TopMetal1", 444.3, 150.46],
  ["TopMetal1", 519.9, 150.46], ["TopMetal1", 595.5, 150.46], ["TopMetal1", 671.1, 150.46], ["TopMetal1", 746.7, 150.46], ["TopMetal1", 822.3, 150.46], ["TopMetal1", 897.9, 150.46],
  ["TopMetal1", 973.5, 150.46], ["TopMetal1", 1049.1, 150.46], ["TopMetal1", 1124.7, 150.46], ["TopMetal1", 1200.3, 150.46], ["TopMetal1", 1275.9, 150.46], ["TopMetal1", 1351.5, 150.46],
  ["TopMetal1", 66.3, 250.46], ["TopMetal1", 141.9, 250.46], ["TopMetal1", 217.5, 250.46], ["TopMetal1", 293.1, 250.46], ["TopMetal1", 368.7, 250.46], ["TopMetal1", 444.3, 250.46],
  ["TopMetal1", 519.9, 250.46], ["TopMetal1", 595.5, 250.46], ["TopMetal1", 671.1, 250.46], ["TopMetal1", 746.7, 250.46], ["TopMetal1", 822.3, 250.46], ["TopMetal1", 897.9, 250.46],
  ["TopMetal1", 973.5, 250.46], ["TopMetal1", 1049.1, 250.46], ["TopMetal1", 1124.7, 250.46], ["TopMetal1", 1200.3, 250.46], ["TopMetal1", 1275.9, 250.46], ["TopMetal1", 1351.5, 250.46],
  ["TopMetal1", 66.3, 350.46], ["TopMetal1", 141.9, 350.46], ["TopMetal1", 217.5, 350.46], ["TopMetal1", 293.1, 350.46], ["TopMetal1", 368.7, 350.46], ["TopMetal1", 444.3, 350.46],
  ["TopMetal1", 519.9, 350.46], ["TopMetal1", 595.5, 350.46], ["TopMetal1", 671.1, 350.46], ["TopMetal1", 746.7, 350.46], ["TopMetal1", 822.3, 350.46], ["TopMetal1", 897.9, 350.46],
  ["TopMetal1", 973.5, 350.46], ["TopMetal1", 1049.1, 350.46], ["TopMetal1", 1124.7, 350.46], ["TopMetal1", 1200.3, 350.46], ["TopMetal1", 1275.9, 350.46], ["TopMetal1", 1351.5, 350.46],
  ["TopMetal1", 66.3, 450.46], ["TopMetal1", 141.9, 450.46], ["TopMetal1", 217.5, 450.46], ["TopMetal1", 293.1, 450.46], ["TopMetal1", 368.7, 450.46], ["TopMetal1", 444.3, 450.46],
  ["TopMetal1", 519.9, 450.46], ["TopMetal1", 595.5, 450.46], ["TopMetal1", 671.1, 450.46], ["TopMetal1", 746.7, 450.46], ["TopMetal1", 822.3, 450.46], ["TopMetal1", 897.9, 450.46],
  ["TopMetal1", 973.5, 450.46], ["TopMetal1", 1049.1, 450.46], ["TopMetal1", 1124.7, 450.46], ["TopMetal1", 1200.3, 450.46], ["TopMetal1", 1275.9, 450.46], ["TopMetal1", 1351.5, 450.46],
  ["TopMetal1", 66.3, 550.46], ["TopMetal1", 141.9, 550.46], ["TopMetal1", 217.5, 550.46], ["TopMetal1", 293.1, 550.46], ["TopMetal1", 368.7, 550.46], ["TopMetal1", 444.3, 550.46],
  ["TopMetal1", 519.9, 550.46], ["TopMetal1", 595.5, 550.46], ["TopMetal1", 671.1, 550.46], ["TopMetal1", 746.7, 550.46], ["TopMetal1", 822.3, 550.46], ["TopMetal1", 897.9, 550.46],
  ["TopMetal1", 973.5, 550.46], ["TopMetal1", 1049.1, 550.46], ["TopMetal1", 1124.7, 550.46], ["TopMetal1", 1200.3, 550.46], ["TopMetal1", 1275.9, 550.46], ["TopMetal1", 1351.5, 550.46],
  ["TopMetal1", 66.3, 650.46], ["TopMetal1", 141.9, 650.46], ["TopMetal1", 217.5, 650.46], ["TopMetal1", 293.1, 650.46], ["TopMetal1", 368.7, 650.46], ["TopMetal1", 444.3, 650.46],
  ["TopMetal1", 519.9, 650.46], ["TopMetal1", 595.5, 650.46], ["TopMetal1", 671.1, 650.46], ["TopMetal1", 746.7, 650.46], ["TopMetal1", 822.3, 650.46], ["TopMetal1", 897.9, 650.46],
  ["TopMetal1", 973.5, 650.46], ["TopMetal1", 1049.1, 650.46], ["TopMetal1", 1124.7, 650.46], ["TopMetal1", 1200.3, 650.46], ["TopMetal1", 1275.9, 650.46], ["TopMetal1", 1351.5, 650.46],
]
sources.VSS = [
  ["TopMetal1", 28.5, 26.46], ["TopMetal1", 104.1, 26.46], ["TopMetal1", 179.7, 26.46], ["TopMetal1", 255.3, 26.46], ["TopMetal1", 330.9, 26.46], ["TopMetal1", 406.5, 26.46],
  ["TopMetal1", 482.1, 26.46], ["TopMetal1", 557.7, 26.46], ["TopMetal1", 633.3, 26.46], ["TopMetal1", 708.9, 26.46], ["TopMetal1", 784.5, 26.46], ["TopMetal1", 860.1, 26.46],
  ["TopMetal1", 935.7, 26.46], ["TopMetal1", 1011.3, 26.46], ["TopMetal1", 1086.9, 26.46], ["TopMetal1", 1162.5, 26.46], ["TopMetal1", 1238.1, 26.46], ["TopMetal1", 1313.7, 26.46],
  ["TopMetal1", 28.5, 126.46], ["TopMetal1", 104.1, 126.46], ["TopMetal1", 179.7, 126.46], ["TopMetal1", 255.3, 126.46], ["TopMetal1", 330.9, 126.46], ["TopMetal1", 406.5, 126.46],
  ["TopMetal1", 482.1, 126.46], ["TopMetal1", 557.7, 126.46], ["TopMetal1", 633.3, 126.46], ["TopMetal1", 708.9, 126.46], ["TopMetal1", 784.5, 126.46], ["TopMetal1", 860.1, 126.46],
  ["TopMetal1", 935.7, 126.46], ["TopMetal1", 1011.3, 126.46], ["TopMetal1", 1086.9, 126.46], ["TopMetal1", 1162.5, 126.46], ["TopMetal1", 1238.1, 126.46], ["TopMetal1", 1313.7, 126.46],
  ["TopMetal1", 28.5, 226.46], ["TopMetal1", 104.1, 226.46], ["TopMetal1", 179.7, 226.46], ["TopMetal1", 255.3, 226.46], ["TopMetal1", 330.9, 226.46], ["TopMetal1", 406.5, 226.46],
  ["TopMetal1", 482.1, 226.46], ["TopMetal1", 557.7, 226.46], ["TopMetal1", 633.3, 226.46], ["TopMetal1", 708.9, 226.46], ["TopMetal1", 784.5, 226.46], ["TopMetal1", 860.1, 226.46],
  ["TopMetal1", 935.7, 226.46], ["TopMetal1", 1011.3, 226.46], ["TopMetal1", 1086.9, 226.46], ["TopMetal1", 1162.5, 226.46], ["TopMetal1", 1238.1, 226.46], ["TopMetal1", 1313.7, 226.46],
  ["TopMetal1", 28.5, 326.46], ["TopMetal1", 104.1, 326.46], ["TopMetal1", 179.7, 326.46], ["TopMetal1", 255.3, 326.46], ["TopMetal1", 330.9, 326.46], ["TopMetal1", 406.5, 326.46],
  ["TopMetal1", 482.1, 326.46], ["TopMetal1", 557.7, 326.46], ["TopMetal1", 633.3, 326.46], ["TopMetal1", 708.9, 326.46], ["TopMetal1", 784.5, 326.46], ["TopMetal1", 860.1, 326.46],
  ["TopMetal1", 935.7, 326.46], ["TopMetal1", 1011.3, 326.46], ["TopMetal1", 1086.9, 326.46], ["TopMetal1", 1162.5, 326.46], ["TopMetal1", 1238.1, 326.46], ["TopMetal1", 1313.7, 326.46],
  ["TopMetal1", 28.5, 426.46], ["TopMetal1", 104.1, 426.46], ["TopMetal1", 179.7, 426.46], ["TopMetal1", 255.3, 426.46], ["TopMetal1", 330.9, 426.46], ["TopMetal1", 406.5, 426.46],
  ["TopMetal1", 482.1, 426.46], ["TopMetal1", 557.7, 426.46], ["TopMetal1", 633.3, 426.46], ["TopMetal1", 708.9, 426.46], ["TopMetal1", 784.5, 426.46], ["TopMetal1", 860.1, 426.46],
  ["TopMetal1", 935.7, 426.46], ["TopMetal1", 1011.3, 426.46], ["TopMetal1", 1086.9, 426.46], ["TopMetal1", 1162.5, 426.46], ["TopMetal1", 1238.1, 426.46], ["TopMetal1", 1313.7, 426.46],
  ["TopMetal1", 28.5, 526.46], ["TopMetal1", 104.1, 526.46], ["TopMetal1", 179.7, 526.46], ["TopMetal1", 255.3, 526.46], ["TopMetal1", 330.9, 526.46], ["TopMetal1", 406.5, 526.46],
  ["TopMetal1", 482.1, 526.46], ["TopMetal1", 557.7, 526.46], ["TopMetal1", 633.3, 526.46], ["TopMetal1", 708.9, 526.46], ["TopMetal1", 784.5, 526.46], ["TopMetal1", 860.1, 526.46],
  ["TopMetal1", 935.7, 526.46], ["TopMetal1", 1011.3, 526.46], ["TopMetal1", 1086.9, 526.46], ["TopMetal1", 1162.5, 526.46], ["TopMetal1", 1238.1, 526.46], ["TopMetal1", 1313.7, 526.46],
  ["TopMetal1", 28.5, 626.46], ["TopMetal1", 104.1, 626.46], ["TopMetal1", 179.7, 626.46], ["TopMetal1", 255.3, 626.46], ["TopMetal1", 330.9, 626.46], ["TopMetal1", 406.5, 626.46],
  ["TopMetal1", 482.1, 626.46], ["TopMetal1", 557.7, 626.46], ["TopMetal1", 633.3, 626.46], ["TopMetal1", 708.9, 626.46], ["TopMetal1", 784.5, 626.46], ["TopMetal1", 860.1, 626.46],
  ["TopMetal1", 935.7, 626.46], ["TopMetal1", 1011.3, 626.46], ["TopMetal1", 1086.9, 626.46], ["TopMetal1", 1162.5, 626.46], ["TopMetal1", 1238.1, 626.46], ["TopMetal1", 1313.7, 626.46],
]

# Release 1.3 goals: routed cells and peak power (specification, Release 1.3
# goals)
[[goal]]
figure = "placed_cells"
max = 15000

[[goal]]
figure = "power_mw"
max = 29.04
