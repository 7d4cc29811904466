# RAVINE-MLR

RAVINE-MLR is the four-site match-loop realigner of a tester pattern-sequencer
ASIC, in IHP SG13G2 at 117.5 MHz. Four test sites run one pattern from a
shared pattern memory of eight 512x64 SRAMs. Each site issues one vector a
cycle to its pin formatter, compares the pins' answers after its own
round-trip latency, and leaves a match loop in its own cycle; a rejoin label
brings the sites back into lockstep. The top (`ravine_mlr`) holds the pattern
memory, bank arbiters, line crossbar, rejoin controller and AXI4-Lite slave;
the site partition (`ravine_site`) is hardened once and placed four times.

![Routed top (top-route-7, release 1.0): site 0, site 1, the pattern memory with its channel, site 2, site 3; the ten supply taps on the north edge](runs/ravine_mlr_routed.png)

**Release 1.0 (tag `release-1.0`, commit 47a88d8, flow of 0b1ce07): both levels end in SIGNOFF
PASS, but the top misses one target that `signoff` does not measure, supply
current density: one Metal1 cell supply pin at 1.097 of the limit at 1.25
times peak. The top is therefore not signed off against all its targets;
the item stays in [signoff/pending](signoff/pending).** `make signoff` from a
clean checkout of 0b1ce07 built both levels, their views and both sign-offs
in one go (1 h 58 min); after the pending rows that nothing failed under were
removed and the top's figures recorded, `make signoff` in the same build at
47a88d8 gave SIGNOFF PASS on `ravine_site` (30 checks) and `ravine_mlr` (31
checks), and every own check passed except the top's current density.
`signoff run --release` then passed on both levels (SIGNOFF PASS, 30 and
31 checks); its bars do not include that target. The
figures below come from that run unless a row names another
([runs/release_1_0.rst](runs/release_1_0.rst)). The runs are in
[runs/runs.rst](runs/runs.rst). RTL freeze: commit 0b2d3ec.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stall cycles, peak workload | 0 | 0 | release 1.0 bench (`test=workload`, `FIGURE stall_cycles`) |
| Loop exit, comparator port to drive port | at most 6 cycles | 6 | release 1.0 bench |
| Rejoin spread between sites | 0 cycles | 0 | release 1.0 bench |
| Setup, 8.51 ns, slow corner, both modes | met | site func +0.064 ns, shift +0.533 ns; top func +0.097 ns, shift +22.435 ns; TNS 0 | release 1.0 sign-off |
| Hold, every corner, both modes | met | site +0.017 ns, top +0.030 ns (fast corner) | release 1.0 sign-off |
| Flat timing across both levels | met | func slow setup +0.066 ns, hold +0.030 ns (fast); shift met | release 1.0, `scripts/flat_timing.sh` |
| Slew, capacitance, fanout | no miss | 0 at every corner on both levels | release 1.0 sign-off |
| Site utilization | 54%, 2:1 | 54.2%, 1383.48 x 691.74 um | release 1.0 (site-route-9) |
| Top outline | about 9.33 x 1.00 mm | 9270.24 x 1001.70 um (9.29 mm2), 58.1% | release 1.0 (top-route-7) |
| Channels between sites, floorplan targets | at most 80 um | 59.4 um; all top and site floorplan targets met | release 1.0, `scripts/check_targets.tcl` |
| Global-route overflow | 0 | site 0; top 0 (19.35% usage) | release 1.0 |
| DRC and LVS | clean | 0 router markers; drc clean and lvs 11 of 11 on both levels (the top's drc without the kit's extra rules) | release 1.0 sign-off |
| Static IR drop | 2% at 1.25 x peak (1.2% top, 0.4% site at 1.0 x) | site VDD 0.121%, VSS 0.088%; top VDD 0.534%, VSS 0.492% (at 1.25 x: 0.151% + 0.668% on VDD) | release 1.0 sign-off |
| Supply current density | 35% of DCCURRENTDENSITY at 1.25 x peak | site worst 0.854 (VDD, Metal1 cell pin); **top 1.097 at one VSS Metal1 cell pin (not met)**, next 0.889; Metal5 0.249, TopMetal1 0.706 | release 1.0, `scripts/check_em.py` |
| Peak power | reported | site 29.04 mW; top 176.0 mW with the four sites | release 1.0 sign-off |
| Clock trunks | Metal4 or above, double width and spacing | trunk check passes on both levels (site 435 nets, top 19) | release 1.0, `scripts/check_trunks.tcl` |
| Scan chains | 8 a site, 8 at the top, one clock a chain | all 40 chains flush (14,144 flip-flops) | release 1.0, `scripts/scan_flush` |
| Reset | no unknown control output after reset | four-state simulation passes | release 1.0, `scripts/reset_xcheck` |
| Coverage | 90% of lines and branches | 100% of lines and branches | release 1.0 sign-off (coverage) |
| Mutants | 85% of 30, 70% of 20 in control logic | site 26 of 30 (86.7%), 19 of 20 (95%); top 28 of 30 (93.3%), 15 of 20 (75%) | release 1.0 sign-off (mutants) |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the
design review table, the Murphi models of the line fetch (`make model`), the
RTL of both levels, the self-checking top bench with its reference model and
a peak-load workload that holds every condition of the peak as often as the
design allows, constraints by mode for both levels, both levels routed with
hand-off views and SIGNOFF PASS in release 1.0, the supply report with each
tap's current (`make supply-report`), and our own scan flush, four-state
reset simulation, trunk, floorplan target and flat timing scripts, which
pass on both levels and were each seen to fail on a damaged input.

Open:

* supply current density at the top: one VSS Metal1 cell supply pin at
  1.097 of the limit in release 1.0 (`em_ravine_mlr` in signoff/pending);
  the cause was not found, so no repair was made;
* the top does not always close: top-route-8, the same commit's top built
  in another build folder, whose site's tree stage came out differently,
  stopped in its ECO (runs/top_route_8.rst). A change of the ECO's far-load
  rule after release 1.0 removed the slew misses that stopped it there, and
  the stage then stopped on 4 fanout misses after its last repair round.
  That change (commit 77e3781) is not part of release 1.0, whose flow is
  that of 0b1ce07.

The verification notes list the known weaknesses.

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
