# RAVINE-MLR

RAVINE-MLR is the four-site match-loop realigner of a tester pattern-sequencer
ASIC, in IHP SG13G2 at 117.5 MHz. Four test sites run one pattern from a
shared pattern memory of eight 512x64 SRAMs. Each site issues one vector a
cycle to its pin formatter, compares the pins' answers after its own
round-trip latency, and leaves a match loop in its own cycle; a rejoin label
brings the sites back into lockstep. The top (`ravine_mlr`) holds the pattern
memory, bank arbiters, line crossbar, rejoin controller and AXI4-Lite slave;
the site partition (`ravine_site`) is hardened once and placed four times.

![Placed top: site 0, site 1, the pattern memory with its channel, site 2, site 3](runs/ravine_mlr_placed.png)

**Status: the site is signed off: `signoff` on site-route-4 ended in SIGNOFF
PASS in both modes. The top has been through its first full pass,
top-route-4: routed with router markers left, GDS, hand-off views and a
`signoff` run in both modes that ends SIGNOFF OPEN (24 checks pass; routing,
drc, lvs, slack, clocks and electrical are open, each on the pending list);
the top is not signed off.** RTL freeze:
commit f0b5037. The runs since then called for no RTL change, and a later
one needs a reason from a report, a review or a failing test. Site figures
come from site-route-4 (routed by the flow of d2eec24 and again,
identically, by those of 5b2702d, which adds the ECO stage, and d3ec843;
RTL of f0b5037) and its sign-off run on the ECO's database. Top figures come
from top-route-4 (flow of d3ec843 and 5df7fcf on site-route-4's views) and
its sign-off run, with the configuration of the commit that records it. The
runs are in [runs/runs.rst](runs/runs.rst), open items in
[signoff/pending](signoff/pending).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stall cycles, peak workload | 0 | 0 | `test=workload`, `FIGURE stall_cycles` |
| Loop exit, comparator port to drive port | at most 6 cycles | 6 | `test=workload`, `FIGURE loop_exit_cycles` |
| Rejoin spread between sites | 0 cycles | 0 | `test=workload`, `FIGURE rejoin_spread_cycles` |
| Setup, 8.51 ns, slow corner, both modes | met | site func +0.200 ns, shift +0.311 ns (sign-off); top **func -1.754 ns** (20 endpoints, TNS -12.37 ns), shift met (sign-off; +0.087 ns on the global route's estimate) | site-route-4 and top-route-4 sign-off |
| Hold, fast corner, both modes | met | site +0.022 ns in both modes (sign-off); top **func -0.112 ns** (3 bank address pins), **shift -0.446 ns** from `s_axi_aresetn` (sign-off) | site-route-4 and top-route-4 sign-off |
| Site utilization | 54%, 2:1 | 55.0% on the routed database, 1383.48 x 691.74 um | site-route-4 |
| Top outline | about 9.33 x 1.00 mm | 9270.24 x 1001.70 um, 58.2% routed | top-route-4 |
| Channels between sites | at most 80 um | 59.4 um; all 38 top floorplan targets met on the routed top (read data flip-flops at most 15.7 um from their pins) | top-route-4, `scripts/check_targets.tcl` |
| Global-route overflow | 0 | site 0; top 0 after 26 rip-up iterations | site-route-4, top-route-4 |
| DRC and LVS | clean | site: sign-off drc clean (862 rules), lvs 11 of 11, 0 router markers; top: **2,493 router markers, drc 124 markers in 8 rules, lvs 23 shorts** (detailed route capped at five iterations a call) | site-route-4 and top-route-4 sign-off |
| Static IR drop | 2% at 1.25 x peak (1.2% top, 0.4% site at 1.0 x) | site VDD 0.082%, VSS 0.067%; top VDD 1.100% (13.2 mV, in site 0), VSS 0.761% | site-route-4 and top-route-4 sign-off |
| Supply current density | 35% of DCCURRENTDENSITY at 1.25 x peak | site worst 0.529 of the limit (VSS, Metal1 cell pin); top **worst 1.454** (14 VDD Metal5 straps north of sites 1 and 3), every other layer within (VDD Metal1 cell pin 0.926, TopMetal2 0.680) | `scripts/check_em.py` on site-route-4 and top-route-4 |
| Peak power | reported | site 23.65 mW in the workload's peak window; top 130.0 mW (108.0 mW in the sites and banks, each site counted with its own run) | site-route-4 and top-route-4 sign-off |
| Clock trunks | Metal4 or above, double width and spacing, equal delay to the site pins | site pins within 2 ps (2.395 to 2.397 ns) after the tree, **83 ps apart (1.973 to 2.056 ns) routed and extracted**; trunk shapes off Metal4 and Metal5: site 1,109, top 48, no width or spacing miss | top-route-4, flat timing, `scripts/check_trunks.tcl` on site-route-4 and top-route-4 |
| Scan chains | 8 a site, 8 at the top, one clock a chain | all 40 flush (14,240 flip-flops) on the routed top's netlist | `scripts/scan_flush` on top-route-4 |
| Coverage | 90% of lines and branches | 100% of lines (1130) and branches (443) over all RTL, 10 points excluded with a reason; site's own run 874 of 874 lines, 350 of 350 branches | `make bench` at 4361c2e; site-route-4 sign-off |
| Mutants | 85% of 30, 70% of 20 in control logic | top 27 of 30, 15 of 20; site 26 of 30, 18 of 20 | `make bench` at 4361c2e; site-route-4 sign-off |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the
design review table, the Murphi models of the line fetch (`make model`), the
RTL of both levels, the self-checking top bench with its reference model,
constraints by mode for both levels, and the site: routed, with GDS and
hand-off views, and signed off (`signoff` SIGNOFF PASS in both modes on
site-route-4 after its ECO stage, 28 checks passed, among them slack,
electrical, drc, lvs, ir, power, gatesim, equiv, crossings, coverage and
mutants). All twelve site floorplan targets and all 38 of the top are met.
Coverage runs in CI: 100% of lines and branches. The top has a routed
database, GDS, hand-off views and a full `signoff` run in both modes
(SIGNOFF OPEN), in which lock, design, size, equiv, rtl, structure,
crossings, placement, parasitics, corners, grid, constrained, exceptions,
sdc, antenna, bench, coverage, macros, gatesim, power, ir (VDD 1.100%, VSS
0.761%), mutants, levels and goals pass. Our own
scan flush, four-state reset simulation, electromigration, trunk, floorplan
target and flat timing scripts have run on both routed levels, and each was
seen to fail on a damaged input.

Open, each with its figure in signoff/pending or the run records:

* the top's route: its detailed router stops after five iterations a call
  for this first pass and left 2,493 markers, 1,744 of them in one 50 um tile
  at the arbitration region's south end over the fill gap's mouth, and the
  rest mostly over bank 0; so the top's drc (124 markers) and lvs (23
  shorts) fail. Two placement trials did not thin that crowd;
* the top's timing on its extraction: setup -1.754 ns in func (request
  queue head address to bank macro pins over long channel wires), hold
  -0.112 ns in func, and in shift hold -0.446 ns and removal -0.227 ns from
  `s_axi_aresetn`; 249 slew and 270 capacitance misses at the slow corner,
  and 466 ps clock slew at three registers (typical corner). The extraction
  puts far more capacitance on the channel's wires than the estimate that
  repair worked from (setup +0.087 ns on it), and the top's ECO stage ran
  without its repair while the route has markers;
* the site pins' clock arrivals, 2 ps apart after the tree, are 83 ps apart
  routed and extracted;
* electromigration at the top: 14 VDD Metal5 straps north of sites 1 and 3
  over the limit (worst 1.454 of it);
* our trunk check on both levels (site 1,109 and top 48 trunk shapes on
  Metal2 and Metal3 near buffer pins);
* flat timing of the top with both levels' extraction fails in all four
  cases, on the top's own misses above; inside the sites setup is +0.202 ns
  and hold +0.022 ns;
* the power window covers the workload's busiest stretch, which still falls
  short of the peak load as defined (see doc/verification.rst).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage under `signoff`; site flow through placement with its checks; the floorplan check; `signoff --early` on both levels; the four-state reset simulation |
| `make bench` | bench, mutants and coverage only |
| `make site-views`, `make top-views` | the flow of a level through routing, GDS and hand-off views (the top's ECO stage repairs only with `TOP_ECO_REPAIR=1`) |
| `make handoff` | the hand-off views of both levels |
| `make signoff` | every level from a clean checkout to GDS, `signoff` on both, then our own checks (hours) |
| `make checks` | our own checks on the built levels: scan flush, reset simulation, trunks, floorplan targets, electromigration, flat timing |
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
| `scripts/` | our own checks: floorplan, targets, trunks, scan flush, reset simulation, electromigration, flat timing |
| `designs/`, `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and layout pictures |
