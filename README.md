# RAVINE-MLR

RAVINE-MLR is the four-site match-loop realigner of a tester pattern-sequencer
ASIC, in IHP SG13G2 at 117.5 MHz. Four test sites run one pattern from a
shared pattern memory of eight 512x64 SRAMs. Each site issues one vector a
cycle to its pin formatter, compares the pins' answers after its own
round-trip latency, and leaves a match loop in its own cycle; a rejoin label
brings the sites back into lockstep. The top (`ravine_mlr`) holds the pattern
memory, bank arbiters, line crossbar, rejoin controller and AXI4-Lite slave;
the site partition (`ravine_site`) is hardened once and placed four times.

![Routed top (top-route-5): site 0, site 1, the pattern memory with its channel, site 2, site 3; the ten supply taps on the north edge](runs/ravine_mlr_routed.png)

**Status: the site is signed off. `signoff` on site-route-6 (commit aeec04f,
clean worktree) ended in SIGNOFF PASS in both modes, 29 checks. The top is not
signed off.** Its sixth pass, top-route-6 (commit 2bbb3ea for the ECO and
after, site-route-5's views), wrote a final database, GDS and views: its ECO
in rounds of func and shift took 94 limit misses to 1 and left setup
+0.141 ns and hold +0.034 ns in both modes, 0 router markers. `signoff` on it
ended SIGNOFF FAIL with 24 checks passed: electrical is open on one bank
write data pin (0.694 ns against 0.595 ns), and drc, lvs and levels failed
because the site's passing run on the same GDS was not in
`build/signoff/ravine_site`. Flat timing of top-route-6 with site-route-5's
sign-off run passes in all four cases (func slow setup +0.027 ns, hold
+0.034 ns at the fast corner). The top's sign-off run again with that site
run in place was cut off when the machine was shut down; that machine's
builds are gone. On the new machine the site flow from commit 9de3a43
(site-route-7) routed without a marker but stopped in its ECO's second round
on a stored global route guide that misses a resized cell's pin (RSZ-0074),
an open fault of the ECO. RTL freeze: commit 0b2d3ec.

The figures below that name top-route-5 have not yet been replaced; top-route-6
is in [runs/top_route_6.rst](runs/top_route_6.rst), site-route-7 in
[runs/site_route_7.rst](runs/site_route_7.rst). The runs are in
[runs/runs.rst](runs/runs.rst), open items in [signoff/pending](signoff/pending).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stall cycles, peak workload | 0 | 0 | `test=workload`, `FIGURE stall_cycles` |
| Loop exit, comparator port to drive port | at most 6 cycles | 6 | `test=workload`, `FIGURE loop_exit_cycles` |
| Rejoin spread between sites | 0 cycles | 0 | `test=workload`, `FIGURE rejoin_spread_cycles` |
| Setup, 8.51 ns, slow corner, both modes | met | site +0.025 ns (func), shift met; top met in both modes (sign-off on the ECO stage's database) | site-route-5, top-route-5 |
| Hold, fast corner, both modes | met | site +0.017 ns; top func met, **shift -0.156 ns** (3 endpoints, `s_axi_aresetn` to the AXI reset synchronizer) | site-route-5, top-route-5 |
| Site utilization | 54%, 2:1 | 54.2%, 1383.48 x 691.74 um | site-route-5 |
| Top outline | about 9.33 x 1.00 mm | 9270.24 x 1001.70 um, 58.1% | top-route-5 |
| Channels between sites | at most 80 um | 59.4 um; 36 of 38 top floorplan targets (two read data flip-flops of bank 2 at 104.8 um, the reset synchronizers in the channel) | top-route-5, `scripts/check_targets.tcl` |
| Global-route overflow | 0 | site 0; top 0 (20.50% usage) | site-route-5, top-route-5 |
| DRC and LVS | clean | site: drc clean, lvs 11 of 11, 0 router markers; top: 0 router markers, drc clean (the kit's extra rules left out), lvs 11 of 11 | site-route-5, top-route-5 |
| Static IR drop | 2% at 1.25 x peak (1.2% top, 0.4% site at 1.0 x) | site 0.120%; top VDD 0.45%, VSS 0.42% | site-route-5, top-route-5 sign-off |
| Supply current density | 35% of DCCURRENTDENSITY at 1.25 x peak | site worst 0.850 (VDD, Metal1 rail); top worst 0.737 (VSS, Metal1 rail; top-route-4: 1.454 on Metal5), Metal5 0.229 | `scripts/check_em.py` |
| Peak power | reported | site 29.04 mW; top 155.7 mW (each site counted at its site-route-4 figure, 23.65 mW, from the old window) | site-route-5, top-route-5 sign-off |
| Clock trunks | Metal4 or above, double width and spacing, equal delay to the site pins | trunk check passes on both levels (site 435 nets, top 18); site pins within 7 ps after the tree (2.398 to 2.405 ns), 18 ps apart routed and extracted (1.875 to 1.893 ns; top-route-4 83 ps) | `scripts/check_trunks.tcl`, flat timing |
| Scan chains | 8 a site, 8 at the top, one clock a chain | site 8 chains, 3,070 flip-flops; all 40 of the top (14,240 flip-flops) flush | `scripts/scan_flush` on both routed netlists |
| Coverage | 90% of lines and branches | 100% of lines (1114) and branches (441), nothing excluded | top bench, working tree of 0b2d3ec |
| Mutants | 85% of 30, 70% of 20 in control logic | top 28 of 30, 15 of 20; site 26 of 30, 19 of 20 | working tree of 0b2d3ec |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the
design review table, the Murphi models of the line fetch (`make model`), the
RTL of both levels, the self-checking top bench with its reference model and
a peak-load workload that holds every condition of the peak as often as the
design allows, constraints by mode for both levels, and the site: routed,
with GDS and hand-off views, and signed off (SIGNOFF PASS on site-route-5,
28 checks). The top routes without a marker: the arbitration logic no longer
stands over the fill gap's mouth, and its supply grid now feeds the sites
straight from the taps. Repair works from wire figures that agree with the
extraction within 4% on the long nets. Our own scan flush, four-state reset
simulation, electromigration, trunk, floorplan target and flat timing
scripts have run on both levels, and each was seen to fail on a damaged
input.

Open, each with its figure in signoff/pending or the run records:

* the top's sign-off on a routed database with the site's passing run in
  place (drc, lvs and levels pending on that; top-route-6's run was cut off
  before its verdict);
* one slew miss at the top, bank 1's `A_DIN[34]` (0.694 ns against
  0.595 ns, top-route-6) at the end of about 700 um of fill write net; the
  ECO now buffers such a far pin beside itself, which has run only under a
  stress limit on the site (runs/site_route_7.rst), not yet on the top;
* the ECO stops in a round after one that resized a cell, when the stored
  guides of that cell's net miss its moved pin (RSZ-0074 in site-route-7);
* the tap currents of the top's taps, which the supply report has not read
  from a full sign-off run;
* the top's routed figures in the table above (IR, current density, power,
  trunks, outline) are still top-route-5's; top-route-6's sign-off figures
  were not kept;
* the hand-off release: `make signoff` and `make handoff` in one go from a
  clean checkout on both levels, and `signoff run --release`, wait on the
  items above.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage under `signoff`; site flow through placement with its checks; the floorplan check; `signoff --early` on both levels; the four-state reset simulation |
| `make bench` | bench, mutants and coverage only |
| `make site-views`, `make top-views` | the flow of a level through routing, GDS and hand-off views (`TOP_ECO_REPAIR=0` leaves the top's ECO repair out) |
| `make handoff` | the hand-off views of both levels |
| `make signoff` | every level from a clean checkout to GDS, `signoff` on both, then our own checks (hours) |
| `make checks` | our own checks on the built levels: scan flush, reset simulation, trunks, floorplan targets, electromigration, flat timing |
| `make supply-report`, `make cell-census`, `make pin-table` | supply figures by layer and tap, routed cells by origin, the integration notes' pin table |
| `make model` | the Murphi models (outside CI, about five minutes) |

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, OpenSTA
(`sta`), KLayout, the IHP SG13G2 PDK at `$PDK_ROOT`, and Debian's `rumur` for
the models. `build/` holds every
result and is rebuilt by `make` from the committed files.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `ravine_mlr*` top, `ravine_site*` site, wrappers for SRAMs, clock gates and reset synchronizers |
| `tb/` | top bench and reference model |
| `doc/` | specification, interface, integration notes, design review, verification |
| `model/` | Murphi models of the line fetch |
| `flow/` | synthesis settings, constraints by mode and our Tcl stages for each level (`flow/common` for the stages both share) |
| `scripts/` | our own checks (floorplan, targets, trunks, scan flush, reset simulation, electromigration, flat timing) and reports (wire figures against extraction, cell census, supply report, pin table, site port budgets) |
| `designs/`, `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and layout pictures |
