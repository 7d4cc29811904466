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

**Release 1.2 is engineering change 1 on release 1.1, made as an ECO on the
top.** FILL_COUNT and RELEASE_COUNT clear on a full-strobe write (answered
OKAY) and ID reads 0x524D0002; nothing else changes at the ports. The
change is now merged, so `rtl/` and `tb/` hold release 1.2's function and
are the sources of release 1.3, which main builds. `eco/` keeps the change
as patches, and release 1.2 is rebuilt in a tree of its own (see Release
1.2 build below). In release 1.2's build, `flow/ravine_mlr_eco/change.tcl`
adds 85 gates to release 1.1's routed top database in free sites beside
their pins, with every start cell in its place, and the top's ECO rounds
then repair limits and timing against the site's release 1.2 views, whose
Liberty now carries pin limits, so that the seven boundary nets over a site
output's capacitance limit are buffered on the top's side. The hand-off of
release 1.2 is the changed top (`build/ravine_mlr_eco/views`) with release
1.1's site (`build/ravine_site/views_1_2`), both in the tree's build
folder. The change and its figures are in
[runs/release_1_2.rst](runs/release_1_2.rst). `make signoff` from a
clean checkout of commit f9fe4bd (moved on to 7609a5f, which changes no
flow input, before the changed top's sign-off) built the site, release
1.1's top and the change in one go (2 h 16 min, exit 0): SIGNOFF PASS on
`ravine_site` (30 checks), release 1.1's `ravine_mlr` (31) and the changed
top `ravine_mlr_eco` (32), and our own checks passed on the changed top.
`signoff run --release` on the changed top passed at commit 7609a5f (32
checks). The change added 130 cells (85 gates and 45 repair cells),
removed or moved none, rerouted 325 nets, and equiv proves the changed
netlist equal to the patched RTL's synthesis.

**Release 1.1 (commit 4a3e5a6, built from the flow of commit 3e7502f): both
levels are signed off and every target is met.** `make signoff` from a clean checkout
of commit 3e7502f built both levels, their views, both sign-offs and our own
checks in one go (1 h 55 min, exit 0): SIGNOFF PASS on `ravine_site` (30
checks) and `ravine_mlr` (31 checks), and the scan flush, reset simulation,
trunk, floorplan target, current density and flat timing checks all passed.
`signoff run --release` at 4a3e5a6 passed on both levels. The runs and the
releases are in [runs/runs.rst](runs/runs.rst). Release 1.0 (commit
47a88d8, built from commit 0b1ce07) had the same site and the same top up
to detailed routing; it missed the current density target at one cell pin,
which was found to be an artefact of the ir check's solver (see the
verification notes, Power and supply). RTL freeze: commit 0b2d3ec.

## Targets

Release 1.2's figures: the site is release 1.1's (site-route-10), the top is
the changed top (top-eco-5), both from the release 1.2 run above.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stall cycles, peak workload | 0 | 0 | release 1.2 bench (`test=workload`, `FIGURE stall_cycles`), the same as release 1.1 |
| Loop exit, comparator port to drive port | at most 6 cycles | 6 | release 1.2 bench |
| Rejoin spread between sites | 0 cycles | 0 | release 1.2 bench |
| Setup, 8.51 ns, slow corner, both modes | met | site func +0.064 ns, shift +0.533 ns; top func +0.220 ns, shift +22.606 ns; TNS 0 | release 1.2 sign-off |
| Hold, every corner, both modes | met | site +0.017 ns, top +0.031 ns (fast corner) | release 1.2 sign-off |
| Flat timing across both levels | met | func slow setup +0.066 ns, hold +0.031 ns (fast); shift met | release 1.2, `scripts/flat_timing.sh` |
| Slew, capacitance, fanout | no miss | 0 at every corner: in the site's sign-off (its own nets), in the top's sign-off with the site's pin limits (the top's nets and each boundary net as the site's pins load or drive it), and in the flat check (boundary nets across both levels, antenna diodes left out of fanout as sign-off does). Release 1.1's top had 7 capacitance misses at site outputs that its views hid | release 1.2 sign-off; `scripts/flat_timing.sh` |
| Site utilization | 54%, 2:1 | 54.2%, 1383.48 x 691.74 um | site-route-10 |
| Top outline | about 9.33 x 1.00 mm | 9270.24 x 1001.70 um (9.29 mm2), 58.1% | top-eco-5 |
| Channels between sites, floorplan targets | at most 80 um | 59.4 um; all top and site floorplan targets met | release 1.2, `scripts/check_targets.tcl` |
| Global-route overflow | 0 | site 0; top 0 (19.35% usage, release 1.1's global route; the change is routed incrementally) | release 1.1 |
| DRC and LVS | clean | 0 router markers; drc clean and lvs 11 of 11 on both levels (the site's drc with the kit's extra rules; the top's without them in sign-off and with them once in `make drc-extra-top`, see below; the density rules not run, since the block has no metal fill) | release 1.2 sign-off |
| Static IR drop | 2% at 1.25 x peak (1.2% top, 0.4% site at 1.0 x) | site VDD 0.121%, VSS 0.088%; top VDD 0.536%, VSS 0.493%; own solve, not judged: site 0.340%, top 0.809% | release 1.2 sign-off; `scripts/check_em.py` |
| Supply current density | 35% of DCCURRENTDENSITY at 1.25 x peak | site worst 0.546, top 0.531 (both a Metal1 rail) | release 1.2, `scripts/check_em.py` (own solve) |
| Peak power | reported | site 29.04 mW; top 176.2 mW with the four sites | release 1.2 sign-off |
| Clock trunks | Metal4 or above, double width and spacing | trunk check passes on both levels (site 435 nets, top 19) | release 1.2, `scripts/check_trunks.tcl` |
| Scan chains | 8 a site, 8 at the top, one clock a chain | all 40 chains flush (14,144 flip-flops) | release 1.2, `scripts/scan_flush` |
| Reset | no unknown control output after reset | four-state simulation passes on the patched RTL | release 1.2, `scripts/reset_xcheck` |
| Coverage | 90% of lines and branches | 100% of lines and branches (patched RTL) | release 1.2 sign-off (coverage) |
| Mutants | 85% of 30, 70% of 20 in control logic | site 26 of 30 (86.7%), 19 of 20 (95%); top 28 of 30 (93.3%), 15 of 20 (75%) | release 1.2 sign-off (mutants) |
| Change: cells added | at most 180 | 130 (85 gates, 45 repair cells) | release 1.2 sign-off (frozen, goals) |
| Change: cells removed, moved | 0 | 0, 0 (ports, pins, pin order, outline, clock tree and placement unchanged) | release 1.2 sign-off (frozen, goals) |
| Change: nets rerouted | at most 540 | 325 | release 1.2 sign-off (frozen, goals) |
| Change: equivalence | proved | every register, output and macro input equal to the patched RTL's synthesis | release 1.2 sign-off (equiv) |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the
design review table with the change's cases, the Murphi models of the line
fetch (`make model`), the RTL of both levels, the self-checking top bench
with its reference model and a peak-load workload, constraints by mode for
both levels, both levels routed with hand-off views and SIGNOFF PASS in
release 1.1 with every target met, engineering change 1 as an ECO on
release 1.1's top with its patches, sign-off configuration and targets
(release 1.2), the site's views with pin limits, the supply report
(`make supply-report`), and our own scan flush, four-state reset
simulation, trunk, floorplan target, current density and flat timing
scripts, which pass on the changed top and were each seen to fail on a
damaged input (the flat check also on release 1.1's top, whose seven site
outputs over 300 fF it fails). Nothing is pending in `signoff/`.

Open, outside the targets and the sign-off command's checks:

- Four of the site's port budgets are below the released top's figures.
  On release 1.2's top: the setup of site 2's `csr_valid` by 0.109 ns, the
  setup of site 1's `scan_in[4]` in shift by 0.368 ns, and the hold of the
  formatter outputs at the slow corner by 0.072 ns (func) and 0.086 ns
  (shift). The flat timing check passes. The site is frozen, so no budget
  was changed (the integration notes, Site port budgets).
- The top's drc with the kit's extra rules passes on release 1.1's GDS, but
  its report database holds 4 markers of M4.d (Metal4 area), one inside
  each site on the via stack of `fmt_enable[6]`, which the check does not
  count. They come from the copy of the site's layout that the top's check
  reads, which lacks two via pads there; the site's own drc with the extra
  rules finds none (the release 1.1 record).
- The same drc on release 1.2's GDS fails with 3,072 markers of
  metal1_pin_Offgrid, 768 in each site and all inside the kit's fail log
  SRAM (RM_IHPSG13_1P_256x48_c2_bm_bist). That run read the sites flat,
  the kit's macros inside them included, because the site's sign-off
  folder was being rewritten when it started; none of the markers is in
  the top's own layout or the change's cells. A run with the sites as
  black boxes was not repeated (the release 1.2 record).

The verification notes list the known weaknesses, among them that the
current density and the own solve's drop rest on a model of where cells
draw their current, that no mutant falls in release 1.2's changed lines,
and that the model knows FILL_COUNT to the cycle only while every site is
stopped.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage under `signoff` for `rtl/`, and the same without the lock for release 1.1's RTL; site flow through placement with its checks; the floorplan check; `signoff --early` on both levels; the four-state reset simulation |
| `make bench` | bench, mutants and coverage of `rtl/` and `tb/` only |
| `make site-views`, `make top-views` | the flow of a level through routing, GDS and hand-off views (`TOP_ECO_REPAIR=0` leaves the top's ECO repair out) |
| `make handoff` | the hand-off views of the site, with pin limits, and of the top |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on the site and the top, then our own checks on the top (hours) |
| `make checks` | our own checks: scan flush, reset simulation, trunks, floorplan targets, electromigration, flat timing |
| `make drc-extra-top` | the top's drc alone with the kit's extra rules, from a copy of its configuration in `build/drc_extra/` (`DRC_EXTRA_BASE` names another configuration; over an hour) |
| `make supply-report`, `make cell-census`, `make pin-table` | supply figures by layer and tap, routed cells by origin, the integration notes' pin table |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make release-1-2-tree`, `make release-1-2` | release 1.2's tree in `build/release_1_2/tree`, checked against its checksums, and its `make signoff` (over two hours) |
| `make bench-1-1` | release 1.1's bench, coverage and mutants in that tree (CI) |
| `make release-patch` | release 1.2's patch and checksums written again, after a change to a build file |

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, OpenSTA
(`sta`), KLayout, the IHP SG13G2 PDK at `$PDK_ROOT`, and Debian's `rumur` for
the models. `build/` holds every
result and is rebuilt by `make` from the committed files.

## Release 1.2 build

Main builds release 1.3. Release 1.2 is rebuilt from main's committed files
in a tree of its own, `build/release_1_2/tree`, which holds release 1.1's
RTL and bench (the patches of `eco/` applied in reverse) and release 1.2's
build files (`release/release_1_2.patch`). `make release-1-2-tree` lays the
tree and checks every file of it against release 1.2's checksums, and
`make release-1-2` runs its `make signoff`: the site, release 1.1's top,
the change, their sign-off and our own checks. CI runs release 1.1's bench
in the tree (`make bench-1-1`). After a change to a build file,
`make release-patch` writes the patch again
([Rebuilding release 1.2](release/README.rst)).

The build files are those of commit 7609a5f, which d50c882 changes only in
documents. Its full build last ran in the release 1.2 run, `make signoff`
on a clean clone of f9fe4bd moved on to 7609a5f, which took 8,167 s and
exited 0. A rerun in the tree does not compare the lock. `signoff` finds no
lock beside the tree, so the lock item is not applicable at every level.
Where a lock is found, the item fails, because the lock now holds release
1.2's bench and the tree's `tb/` holds release 1.1's.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `ravine_mlr*` top, `ravine_site*` site, wrappers for SRAMs, clock gates and reset synchronizers |
| `tb/` | top bench and reference model |
| `doc/` | specification, interface, integration notes, design review, verification |
| `model/` | Murphi models of the line fetch |
| `flow/` | synthesis settings, constraints by mode and our Tcl stages for each level (`flow/common` for the stages both share) |
| `scripts/` | our own checks (floorplan, targets, trunks, scan flush, reset simulation, electromigration, flat timing) and reports (wire figures against extraction, cell census, supply report, pin table, site port budgets) |
| `eco/` | the RTL and bench patches of engineering change 1, merged into `rtl/` and `tb/` |
| `release/` | release 1.2's build files as a patch on main's, and their checksums |
| `designs/`, `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and layout pictures |
