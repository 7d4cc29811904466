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

**Status: the site is routed and has been through a full `signoff` run; the
top has a global route without overflow, and its detailed route had not
finished when this page was written. Nothing is signed off.** RTL freeze:
commit f0b5037. The runs since then called for no RTL change, and a later
one needs a reason from a report, a review or a failing test. Site figures
come from site-route-3 (flow of commit 6d9bd8d, RTL of f0b5037) and its
sign-off run; top figures from top-route-1 (commits 0b8766a and e880502 with
that site's views). The runs are in [runs/runs.rst](runs/runs.rst), open
items in [signoff/pending](signoff/pending).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stall cycles, peak workload | 0 | 0 | `test=workload`, `FIGURE stall_cycles` |
| Loop exit, comparator port to drive port | at most 6 cycles | 6 | `test=workload`, `FIGURE loop_exit_cycles` |
| Rejoin spread between sites | 0 cycles | 0 | `test=workload`, `FIGURE rejoin_spread_cycles` |
| Setup, 8.51 ns, slow corner, both modes | met | site +0.311 ns (sign-off); top +0.012 ns after global-route repair, not extracted | site-route-3 sign-off, top-route-1 |
| Hold, fast corner, both modes | met | site +0.040 ns (sign-off); top -0.685 ns after global-route repair (a bank macro's clock slew) | site-route-3 sign-off, top-route-1 |
| Site utilization | 54%, 2:1 | 55.2% on the routed database, 1383.48 x 691.74 um | site-route-3 |
| Top outline | about 9.33 x 1.00 mm | 9270.24 x 1001.70 um, 58.3% after global-route repair | top-route-1 |
| Channels between sites | at most 80 um | 59.4 um | top-route-1 |
| Global-route overflow | 0 | site 0; top 0 after 28 rip-up iterations | site-route-3, top-route-1 |
| DRC and LVS | clean | site: sign-off drc clean, lvs 11 of 11, 0 router markers; top: detailed route not finished | site-route-3 sign-off, top-route-1 |
| Static IR drop | 2% at 1.25 x peak (1.2% top, 0.4% site at 1.0 x) | site VDD 0.089%, VSS 0.065%; top not analysed | site-route-3 sign-off |
| Supply current density | 35% of DCCURRENTDENSITY at 1.25 x peak | site worst 0.513 of the limit (Metal1 cell pin); top not analysed | `scripts/check_em.py` on site-route-3 |
| Peak power | reported | site 23.6 mW in the workload's peak window; top not analysed | site-route-3 sign-off |
| Clock trunks | Metal4 or above, double width and spacing, equal delay to the site pins | site pins within 14 ps (2.400 to 2.414 ns); site trunk 833 shapes on Metal2 and Metal3 at pin access, no width or spacing miss; top not routed | top-route-1, `scripts/check_trunks.tcl` on site-route-3 |
| Scan chains | 8 a site, 8 at the top, one clock a chain | all 40 flush (14,240 flip-flops) on the top's netlist after global-route repair | `scripts/scan_flush` on top-route-1 |
| Coverage | 90% of lines and branches | 100% of lines (1130) and branches (443) over all RTL, 10 points excluded with a reason | `make bench` at 4361c2e |
| Mutants | 85% of 30, 70% of 20 in control logic | top 27 of 30, 15 of 20; site 26 of 30, 18 of 20 | `make bench`, site `--only bench,coverage,mutants` at 4361c2e |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the
design review table, the Murphi models of the line fetch (`make model`), the
RTL of both levels, the self-checking top bench with its reference model,
constraints by mode for both levels, and the site through routing, GDS and
hand-off views with a full `signoff` run in both modes: 26 checks pass,
among them slack, drc, lvs, ir, power, gatesim, equiv, crossings and
coverage, and mutants passes since the bench's `test=short_loops` (26 of 30).
Coverage runs in CI: 100% of lines and branches. Our own scan flush (both levels), four-state reset simulation,
electromigration (site) and flat timing scripts run, and each was seen to
fail on a damaged input.

Open, each with its figure in signoff/pending or the run records:

* the top's detailed route, and everything after it at the top: GDS, views,
  its `signoff` run, IR and electromigration, flat timing on routed
  parasitics, the trunk check;
* top hold and electrical misses after global-route repair (a bank macro's
  clock pin slew, the scan mode net, eleven bank macro pins), left for an
  ECO on the routed database;
* the site's `electrical` miss (one skew macro read pin at 66.4 fF against
  64 fF); an ECO script that buffers it passed sign-off's electrical check
  on a copy of the routed site but is not yet a stage of the flow;
* our trunk check on the site (Metal2 and Metal3 at pin access), four site
  floorplan targets (the sequencer's position, read data flip-flops within
  50 um of the SRAM pins) and four at the top (read data flip-flops of banks
  0 and 3);
* the power window covers the workload's busiest stretch, which still falls
  short of the peak load as defined (see doc/verification.rst).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage under `signoff`; site flow through placement with its checks; the floorplan check; `signoff --early` on both levels; the four-state reset simulation |
| `make bench` | bench, mutants and coverage only |
| `make site-views`, `make top-views` | the flow of a level through routing, GDS and hand-off views |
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
