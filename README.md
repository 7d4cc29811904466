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
PASS in both modes. The top has a global route without overflow and with
timing nearly met (top-route-3); its detailed route, GDS and sign-off are
open. The top is not signed off.** RTL freeze: commit f0b5037. The runs
since then called for no RTL change, and a later one needs a reason from a
report, a review or a failing test. Site figures come from site-route-4
(routed by the flow of d2eec24 and again, identically, by that of 5b2702d,
which adds the ECO stage; RTL of f0b5037) and its sign-off run on the ECO's
database; top figures
from top-route-3 (flow of commit 5b2702d with site-route-3's views, whose
abstract is identical to site-route-4's). The runs are in
[runs/runs.rst](runs/runs.rst), open items in [signoff/pending](signoff/pending).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stall cycles, peak workload | 0 | 0 | `test=workload`, `FIGURE stall_cycles` |
| Loop exit, comparator port to drive port | at most 6 cycles | 6 | `test=workload`, `FIGURE loop_exit_cycles` |
| Rejoin spread between sites | 0 cycles | 0 | `test=workload`, `FIGURE rejoin_spread_cycles` |
| Setup, 8.51 ns, slow corner, both modes | met | site func +0.200 ns, shift +0.311 ns (sign-off); top +0.229 ns after global-route repair, not extracted | site-route-4 sign-off, top-route-3 |
| Hold, fast corner, both modes | met | site +0.022 ns in both modes (sign-off); top -0.012 ns after global-route repair (one bank address pin) | site-route-4 sign-off, top-route-3 |
| Site utilization | 54%, 2:1 | 55.0% on the routed database, 1383.48 x 691.74 um | site-route-4 |
| Top outline | about 9.33 x 1.00 mm | 9270.24 x 1001.70 um, 58.3% after global-route repair | top-route-3 |
| Channels between sites | at most 80 um | 59.4 um | top-route-3 |
| Global-route overflow | 0 | site 0; top 0 after 23 rip-up iterations | site-route-4, top-route-3 |
| DRC and LVS | clean | site: sign-off drc clean (862 rules), lvs 11 of 11, 0 router markers; top: detailed route not finished | site-route-4 sign-off, top-route-3 |
| Static IR drop | 2% at 1.25 x peak (1.2% top, 0.4% site at 1.0 x) | site VDD 0.082%, VSS 0.067%; top not analysed | site-route-4 sign-off |
| Supply current density | 35% of DCCURRENTDENSITY at 1.25 x peak | site worst 0.529 of the limit (VSS, Metal1 cell pin); top not analysed | `scripts/check_em.py` on site-route-4 |
| Peak power | reported | site 23.65 mW in the workload's peak window; top not analysed | site-route-4 sign-off |
| Clock trunks | Metal4 or above, double width and spacing, equal delay to the site pins | site pins within 2 ps (2.393 to 2.395 ns) after the tree; site trunk 1,109 shapes on Metal2 and Metal3 at pin access after the ECO stage, no width or spacing miss; top not routed | top-route-3, `scripts/check_trunks.tcl` on site-route-4 |
| Scan chains | 8 a site, 8 at the top, one clock a chain | all 40 flush (14,240 flip-flops) on the top's netlist after global-route repair | `scripts/scan_flush` on top-route-3 |
| Coverage | 90% of lines and branches | 100% of lines (1130) and branches (443) over all RTL, 10 points excluded with a reason; site's own run 874 of 874 lines, 350 of 350 branches | `make bench` at 4361c2e; site-route-4 sign-off |
| Mutants | 85% of 30, 70% of 20 in control logic | top 27 of 30, 15 of 20; site 26 of 30, 18 of 20 | `make bench` at 4361c2e; site-route-4 sign-off |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the
design review table, the Murphi models of the line fetch (`make model`), the
RTL of both levels, the self-checking top bench with its reference model,
constraints by mode for both levels, and the site: routed, with GDS and
hand-off views, and signed off (`signoff` SIGNOFF PASS in both modes on
site-route-4 after its ECO stage, 28 checks passed, among them slack, electrical, drc, lvs, ir,
power, gatesim, equiv, crossings, coverage and mutants). All twelve site
floorplan targets are met. Coverage runs in CI: 100% of lines and branches.
Our own scan flush (both levels), four-state reset simulation,
electromigration (site), floorplan targets and flat timing scripts run, and
each was seen to fail on a damaged input. The flow takes each level's routed
database through an ECO stage that extracts each corner as sign-off does;
it has run on the site only.

Open, each with its figure in signoff/pending or the run records:

* the top's detailed route (top-route-3 had 407 router markers, 313 of them
  on Metal2, after eight iterations in about 2 h 5 min, and was stopped in
  its ninth), and everything after it at the top: the ECO stage, GDS, views,
  its `signoff` run in both modes, IR and electromigration, flat timing on
  routed parasitics, the trunk check;
* after the top's global-route repair: one hold miss (-0.012 ns at a bank
  address pin) and six bank macro input pins over their slew limit (worst
  0.83 ns against 0.38 ns), the far loads of long wires that repair does not
  split;
* four of the top's floorplan targets in top-route-3: read data flip-flops
  of banks 0 and 3 up to 162 um from their pins. The floorplan of commit
  8e46674 fixes each bank's read data flip-flops beside its pins, and a
  trial placement of it met all 38 targets; it has not been routed;
* our trunk check on the site (1,109 Metal2 and Metal3 shapes at pin access,
  872 before the ECO stage rerouted the trunk);
* the top was built on site-route-3's views; site-route-4 has the same
  abstract but its own timing views and GDS, and the top's `levels` check
  needs the passing site run on the GDS that the top uses;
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
