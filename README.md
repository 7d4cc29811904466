# RAVINE-MLR

RAVINE-MLR is the four-site match-loop realigner of a tester pattern-sequencer
ASIC, in IHP SG13G2 at 117.5 MHz. Four test sites run one pattern from a
shared pattern memory of eight 512x64 SRAMs. Each site issues one vector a
cycle to its pin formatter, compares the pins' answers after its own
round-trip latency, and leaves a match loop in its own cycle; a rejoin label
brings the sites back into lockstep. The top (`ravine_mlr`) holds the pattern
memory, bank arbiters, line crossbar, rejoin controller and AXI4-Lite slave;
the site partition (`ravine_site`) is hardened once and placed four times.

![Routed top (top-route-9, release 1.1): site 0, site 1, the pattern memory with its channel, site 2, site 3; the ten supply taps on the north edge](runs/ravine_mlr_routed.png)

**Release 1.1 (commit 4a3e5a6, built from the flow of commit 3e7502f): both
levels are signed off and every target is met.** `make signoff` from a clean checkout
of commit 3e7502f built both levels, their views, both sign-offs and our own
checks in one go (1 h 55 min, exit 0): SIGNOFF PASS on `ravine_site` (30
checks) and `ravine_mlr` (31 checks), and the scan flush, reset simulation,
trunk, floorplan target, current density and flat timing checks all passed.
After the top's figures were recorded (`signoff --record`, 4a3e5a6),
`signoff run --release` on the same build at 4a3e5a6 passed on both levels
(SIGNOFF PASS, 30 and 31 checks), and `make checks` there passed too. The
figures below come from that run unless a row names another
([runs/release_1_1.rst](runs/release_1_1.rst)); the runs and the releases
are in [runs/runs.rst](runs/runs.rst). Release 1.0 (commit 47a88d8, built
from commit 0b1ce07) had the same site and the same top up to detailed routing; it
missed the current density target at one cell pin, which was found to be an
artefact of the ir check's solver (see the verification notes, Power and
supply). RTL freeze: commit 0b2d3ec.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stall cycles, peak workload | 0 | 0 | release 1.1 bench (`test=workload`, `FIGURE stall_cycles`) |
| Loop exit, comparator port to drive port | at most 6 cycles | 6 | release 1.1 bench |
| Rejoin spread between sites | 0 cycles | 0 | release 1.1 bench |
| Setup, 8.51 ns, slow corner, both modes | met | site func +0.064 ns, shift +0.533 ns; top func +0.241 ns, shift +22.670 ns; TNS 0 | release 1.1 sign-off |
| Hold, every corner, both modes | met | site +0.017 ns, top +0.031 ns (fast corner) | release 1.1 sign-off |
| Flat timing across both levels | met | func slow setup +0.066 ns, hold +0.031 ns (fast); shift met | release 1.1, `scripts/flat_timing.sh` |
| Slew, capacitance, fanout | no miss | 0 at every corner on both levels | release 1.1 sign-off |
| Site utilization | 54%, 2:1 | 54.2%, 1383.48 x 691.74 um | release 1.1 (site-route-10) |
| Top outline | about 9.33 x 1.00 mm | 9270.24 x 1001.70 um (9.29 mm2), 58.1% | release 1.1 (top-route-9) |
| Channels between sites, floorplan targets | at most 80 um | 59.4 um; all top and site floorplan targets met | release 1.1, `scripts/check_targets.tcl` |
| Global-route overflow | 0 | site 0; top 0 (19.35% usage) | release 1.1 |
| DRC and LVS | clean | 0 router markers; drc clean and lvs 11 of 11 on both levels (the site's with the kit's extra rules, the top's without them; the density rules not run, since the block has no metal fill); the top's drc with the extra rules passes too, with 4 uncounted M4.d markers inside the sites | release 1.1 sign-off; `make drc-extra-top` on release 1.1 |
| Static IR drop | 2% at 1.25 x peak (1.2% top, 0.4% site at 1.0 x) | site VDD 0.121%, VSS 0.088%; top VDD 0.535%, VSS 0.492% (at 1.25 x: 0.151% + 0.669% on VDD); own solve, not judged: site 0.340%, top 0.809% | release 1.1 sign-off; `scripts/supply_report.py` |
| Supply current density | 35% of DCCURRENTDENSITY at 1.25 x peak | site worst 0.546, top 0.531 (both a Metal1 rail); cell pin fingers 0.137 and 0.225; Metal5 0.253, TopMetal1 0.270 at the top | release 1.1, `scripts/check_em.py` (own solve; the ir check's current file, not judged, reads 1.102 in one pin finger) |
| Peak power | reported | site 29.04 mW; top 176.1 mW with the four sites | release 1.1 sign-off |
| Clock trunks | Metal4 or above, double width and spacing | trunk check passes on both levels (site 435 nets, top 19) | release 1.1, `scripts/check_trunks.tcl` |
| Scan chains | 8 a site, 8 at the top, one clock a chain | all 40 chains flush (14,144 flip-flops) | release 1.1, `scripts/scan_flush` |
| Reset | no unknown control output after reset | four-state simulation passes | release 1.1, `scripts/reset_xcheck` |
| Coverage | 90% of lines and branches | 100% of lines and branches | release 1.1 sign-off (coverage) |
| Mutants | 85% of 30, 70% of 20 in control logic | site 26 of 30 (86.7%), 19 of 20 (95%); top 28 of 30 (93.3%), 15 of 20 (75%) | release 1.1 sign-off (mutants) |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the
design review table, the Murphi models of the line fetch (`make model`), the
RTL of both levels, the self-checking top bench with its reference model and
a peak-load workload that holds every condition of the peak as often as the
design allows, constraints by mode for both levels, both levels routed with
hand-off views and SIGNOFF PASS in release 1.1 with every target met, the
supply report with each tap's current (`make supply-report`), and our own
scan flush, four-state reset simulation, trunk, floorplan target, current
density and flat timing scripts, which pass on both levels and were each
seen to fail on a damaged input. Nothing is pending in `signoff/`.

Open: nothing that a target or the sign-off command measures. Outside
them, three findings on release 1.1 are open:

- The top's drc with the kit's extra rules passes, but its report database
  holds 4 markers of M4.d (Metal4 area), one inside each site on the via
  stack of `fmt_enable[6]`. The check does not count them. They come from
  the GDS that the top's check reads, which lacks two via pads of the
  site's layout there, and the site's own drc with the extra rules finds
  none (the release 1.1 record, DRC with the kit's extra rules).
- Four of the site's port budgets are below the released top's figures:
  the setup of `csr_valid` and `csr_write` by 0.110 ns, the setup of the
  inputs in scan shift by 0.394 ns, and the hold of the formatter outputs
  at the slow corner by 0.099 ns (func) and 0.114 ns (shift). The flat
  timing check passes (the integration notes, Site port budgets).
- In the flat top at the slow corner, seven site output buffers of the line
  request drive more than their 300 fF limit, by up to 34 fF. The site's
  Liberty views carry no such limit, so the top's sign-off does not see
  them (the integration notes, Site port budgets).

The verification notes list the known weaknesses, among them that the current
density and the own solve's drop rest on a model of where cells draw their
current, and that only the mirroring step was found to make one commit's
layout differ between build folders.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage under `signoff`; site flow through placement with its checks; the floorplan check; `signoff --early` on both levels; the four-state reset simulation |
| `make bench` | bench, mutants and coverage only |
| `make site-views`, `make top-views` | the flow of a level through routing, GDS and hand-off views (`TOP_ECO_REPAIR=0` leaves the top's ECO repair out) |
| `make handoff` | the hand-off views of both levels |
| `make signoff` | every level from a clean checkout to GDS, `signoff` on both, then our own checks (hours) |
| `make checks` | our own checks on the built levels: scan flush, reset simulation, trunks, floorplan targets, electromigration, flat timing |
| `make drc-extra-top` | the top's drc alone with the kit's extra rules, from a copy of its configuration in `build/drc_extra/` (`DRC_EXTRA_BASE` names another configuration; over an hour) |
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
