# RAVINE-MLR

RAVINE-MLR is the four-site match-loop realigner of a tester pattern-sequencer
ASIC, in IHP SG13G2 at 117.5 MHz. Four test sites run one pattern from a
shared pattern memory of eight 512x64 SRAMs. Each site issues one vector a
cycle to its pin formatter, compares the pins' answers after its own
round-trip latency, and leaves a match loop in its own cycle; a rejoin label
brings the sites back into lockstep. The top (`ravine_mlr`) holds the pattern
memory, bank arbiters, line crossbar, rejoin controller and AXI4-Lite slave;
the site partition (`ravine_site`) is hardened once and placed four times.

![Routed top of release 1.4 (top-route-22) with the supply grid hidden: site 0, site 1, the eight pattern banks around their channel, site 2, site 3, and the signal routes of the south band and the channel](runs/ravine_mlr_routed_1_4.png)

**Open since release 1.4: antenna faults across block edges and the
TopMetal2 pairs' spacing.** Measured on release 1.4's GDS with the metal and
gates inside the macros, four bank address nets at the top and one skew
macro address net in the site are over the antenna limit (up to 232 against
200 on Metal2), and the top's TopMetal2 pairs break the kit's recommended
rule TM2.bR; sign-off does not see either. The flow now puts a diode on a
free site within 40 um of every block input and every gate that a site
drives (at global route, after each repair and in every ECO round), keeps
one repair diode a gate, and draws the TopMetal2 pairs 5 um apart, and the
top's sign-off runs TM2.bR as an own deck. The top's clock tree no longer
takes a branch across the bank row and back, and with that and the diode
changes the top's hold buffers fell from 1,262 (top-route-24) to 552. Both
levels were laid out again with the flow of 6dc6646. site-route-23 is
SIGNOFF PASS (29 checks, recorded; setup +0.1149 ns, hold +0.0352 ns,
14,759 cells, 28.80 mW). top-route-25 has 14,996 cells (goal 15,500), no
router marker, TM2.bR clean, and the strict antenna deck finds no block
pin net over the limit (50 items up to 202.69, which stand at 220), but
its sign-off fails on one port skew item, 0.5196 ns against 0.5 ns at
`u_fill_queue.input_valid` (slow corner). Of our own checks on it, the site
budget check fails on `fetch_in` setup (0.851 ns under budget at
`u_site0/line_response_tag[4]`, slow corner, while flat timing into the
sites has +0.790 ns), and the block diode check on three bank data pins
whose diodes stand 44 to 54 um away, where no site within 40 um was free.
Release 1.4 therefore stays the hand-off, with the faults under Known
issues. The record is [runs/block_diodes.rst](runs/block_diodes.rst).

**Also since release 1.4** the top bench has five more tests (an IRQ clear
in the cycle its bit is set, a STOP with a HALT, a fill before and between
a site's reads of a line, the fifth match-loop event and short LOOP_LONG
spans), release 1.2's tree is laid from main's files at any commit and
checked in CI, and the cause of the top's stacked antenna diodes is known.
`make signoff JOBS=8` from an empty build folder at 233b69f rebuilt both
levels of release 1.4 with every stage's figures equal to the release's,
and their sign-off runs, started by hand, passed with the release's
figures ([runs/rebuild_1_4.rst](runs/rebuild_1_4.rst)).

**Release 1.4 repairs four faults of the site and times reset assertion.
Both levels are signed off, every one of our own checks passes, and it is
the hand-off.** After a one-pass LOOP_LONG the site no longer issues the
loop's first line again, a fail log read raised in the last drain cycle is
refused instead of returning another entry, a stall inside a match loop's
pass no longer moves the compare side's pass boundaries, and a STOP that
keeps a loop's last MATCH_END from the drive port no longer counts a
timeout (TIMEOUT_COUNT and MATCH_COUNT count when the loop's last vector is
at the drive port). Each fault has a test that fails on release 1.3's RTL,
in the top bench or in the site bench at the partition's ports (`make
bench-site`, which also runs every test at 14 prefetch lines). The
constraints time the clear from each flip-flop's reset pin through Q, with
two cycles only where the end of the path is held by a reset (the
specification's Resets section), and the site's VSS feed list lost a point
between two straps. The first layouts with the clear arcs timed missed by
up to 3.45 ns, because placement buffered each reset for fanout in chains
up to fifteen repeaters deep; the flow now builds the reset trees for delay
(`flow/common/reset_tree.tcl`), and the site's repair stages and the top's
clock tree and ECO repair the clear paths. Both levels were laid out again
in a clone whose build folder began empty (site-route-19 at fa224bf, top-route-22
at 2fbb018, the top's ECO again at d7a9437). In that clone at db0857a,
`signoff run --record` gives SIGNOFF PASS on
`ravine_site` (28 checks; setup +0.0037 ns, hold +0.038 ns, 14,648 cells,
28.77 mW) and on `ravine_mlr` (29 checks; setup +0.0135 ns, hold
+0.0059 ns, 15,210 cells, 175.30 mW with the four sites), and our own scan
flush, trunk, floorplan target, current density, flat timing and site
budget checks pass on both levels (the reset simulation in CI's run). The
site budget check leaves the clear arcs out in shift mode since 5fb0a51,
because there every path through a reset pin is bounded, not budgeted;
with them it had failed 15 shift groups by up to 13.3 ns. `signoff run
--release` passes on both levels at fab9747 (site 29 checks, top 30). The
record is
[runs/release_1_4.rst](runs/release_1_4.rst).

**Release 1.3 (sign-off commit 875e31f, flow commit 750f079) is signed
off at both levels and every one of our own checks passes on it.** It rebuilds both levels at release 1.2's function to
give back cells that the flow added without need. The site (site-route-13)
has 14,585 cells against release 1.2's 16,652 and 28.70 mW against
29.04 mW; the top (top-route-16) has 15,211 cells against 17,301 and
175.70 mW with the four sites against 176.2 mW (8.13 mW in the clock),
within the release's goals. `make signoff` in a clone at the flow commit,
whose build folder held top-route-15's stages (each stage whose inputs
changed was redone; a run from an empty build folder was not made),
built both levels (the site identical to site-route-13) and passed whole:
SIGNOFF PASS `ravine_site` (29 checks) and `ravine_mlr` (30 checks; the
lock check does not apply outside the project folder), and the scan flush,
reset simulation, trunk, floorplan target, current density, flat timing
and site budget checks all pass. The site budgets now hold in every group
at both corners: the top's flow reads a second slow-corner budget view
with the site outputs' early side, which closed top-route-15's slow hold
miss on `rejoin_waiting`. `signoff run --release` passed on both levels at
875e31f (site 29 checks, top 30; the lock check does not apply in the
clone, and `signoff lock` passes in the project folder), and drc with the
kit's extra rules passed on top-route-15's GDS (6,208 s) and on
top-route-16's (5,997 s). A clean clone of 875e31f passed CI's
`.ci/run` with an empty HOME (17 min 20 s). The runs and the figures
are in [runs/release_1_3.rst](runs/release_1_3.rst); release 1.2 stays in
the release table of [runs/runs.rst](runs/runs.rst).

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

Release 1.4's figures, from site-route-19 and top-route-22 and their
sign-off runs at the commits named in the status above. Release 1.3's are in
[runs/release_1_3.rst](runs/release_1_3.rst), release 1.2's in its record
and the release table of [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stall cycles, peak workload | 0 | 0 | release 1.4 bench (`test=workload`, `FIGURE stall_cycles`) |
| Loop exit, comparator port to drive port | at most 6 cycles | 6 | release 1.4 bench |
| Rejoin spread between sites | 0 cycles | 0 | release 1.4 bench |
| Setup, 8.51 ns, slow corner, both modes, clear paths included | met | site func +0.0037 ns, top func +0.0135 ns, shift met at both levels; TNS 0 | release 1.4 sign-off |
| Hold, every corner, both modes | met | site +0.038 ns, top +0.0059 ns (fast corner); removal site +0.397 ns, top +0.214 ns | release 1.4 sign-off |
| Port skew at port registers | at most 0.5 ns | site 0.198 ns; top 0.221 ns (`clk`), 0.133 ns (`s_axi_aclk`) | release 1.4 sign-off (clocks) |
| Flat timing across both levels | met | func slow setup +0.004 ns, fast hold +0.006 ns; shift met; 0 boundary misses | top-route-22, `scripts/flat_timing.sh` |
| Site port budgets against the top | every group holds | every group holds at both corners in both modes; closest `fetch_in` setup at the slow corner (func), 0.000 ns over budget | top-route-22, `scripts/site_budgets.sh` |
| Slew, capacitance, fanout | no miss | 0 at every corner in both sign-offs and in the flat check | release 1.4 sign-off; `scripts/flat_timing.sh` |
| Site utilization | 54%, 2:1 | 53.0%, 1383.48 x 691.74 um (within the floorplan target's 52% to 56%) | site-route-19 |
| Top outline | about 9.33 x 1.00 mm | 9270.24 x 1001.70 um (9.29 mm2), 58.0% | top-route-22 |
| Channels between sites, floorplan targets | at most 80 um | every site and top target met (all read data registers within 50 um of their pins) | top-route-22, `scripts/check_targets.tcl` |
| Global-route overflow | 0 | site 0 (24.19% usage), top 0 (19.46%) | site-route-19, top-route-22 |
| DRC and LVS | clean | 0 router markers after the ECO (68 after the top's detailed routing); drc clean and lvs clean on both levels; the top's drc with the kit's extra rules clean too (862 rules, 5,683 s, sites read as checked macros). Not met: the kit's recommended TM2.bR, 14 places (Known issues) | release 1.4 sign-off; `make drc-extra-top` on top-route-22's GDS; TM2.bR as measured on release 1.4's GDS outside sign-off |
| Antenna rules | no miss | sign-off's antenna check met on both levels (17 diodes at the top's trunk gates). Not met with the macros' own metal and gates counted: 4 bank address nets at the top (up to 232 on Metal2) and 1 skew address net in the site (229) (Known issues); site-route-23 and top-route-25: no item over 220 (up to 200.56 and 202.69) | release 1.4 sign-off (antenna); `scripts/antenna_strict.sh` on site-route-23 and top-route-25 |
| Static IR drop | 2% at 1.25 x peak (1.2% top, 0.4% site at 1.0 x) | site 0.130% VDD, 0.097% VSS; top 0.531% VDD, 0.489% VSS | release 1.4 sign-off |
| Supply current density | 35% of DCCURRENTDENSITY at 1.25 x peak | site worst 0.563; top worst 0.833 (VDD Metal1 at (4684.56, 419.58) um, under four `buf_8` clock drivers side by side) | top-route-22, `scripts/check_em.py` (own solve) |
| Peak power | reported; at most release 1.2's | site 28.77 mW; top 175.30 mW with the four sites | release 1.4 sign-off |
| Routed cells (goals) | site at most 15,000, top at most 15,500 | site 14,648, top 15,210 | release 1.4 sign-off (goals) |
| Clock trunks | Metal4 or above, double width and spacing | trunk check passes on both levels (site 484 nets, top 16) | top-route-22, `scripts/check_trunks.tcl` |
| Scan chains | 8 a site, 8 at the top, one clock a chain | all 40 chains flush (14,196 flip-flops) | release 1.4, `scripts/scan_flush` |
| Reset | no unknown control output after reset | four-state simulation passes | CI's run at fab9747, `scripts/reset_xcheck` |
| Reset timing under the two-cycle clear-path rules | proven on the RTL | each synchronized reset stays asserted two cycles, and a site's reset asserts inside the core reset with an edge to spare: proved by k-induction; pins held a cycle short fail | `make check-reset-proof` (`scripts/reset_proof`), in CI |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | release 1.4 sign-off (coverage); the same with the added tests at bbf6025 (CI's run, and the site's function checks) |
| Mutants | 85% of 30, 70% of 20 in control logic | site 26 of 30 (86.7%), 19 of 20 (95%); top 27 of 30 (90%), 16 of 20 (80%) | release 1.4 sign-off (mutants); the same with the added tests at bbf6025 (CI's run, and the site's function checks) |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the
design review table, the Murphi models of the line fetch (`make model`),
the RTL of both levels with engineering change 1 merged, the self-checking
top bench with its reference model and a peak-load workload, constraints by
mode for both levels, release 1.1 and release 1.2 signed off with every
target met, release 1.2's build from main's files (`make release-1-2`), and
our own scan flush, four-state reset simulation, trunk, floorplan target,
current density, flat timing and site budget scripts, each seen to fail on
a damaged input. Release 1.3 is signed off at both levels with its goals met
(site-route-13, top-route-16), every own check passes on it including the
site budgets, and drc with the kit's extra rules passes with the sites
read as checked macros on release 1.2's top (4,880 s), top-route-12
(4,654 s), top-route-14 (5,928 s), top-route-15 (6,208 s) and
top-route-16 (5,997 s). Release 1.4 is signed off at both levels
(site-route-19, top-route-22) with its goals met, and every own check
passes on it.

Release 1.4 closes the four site faults (each with its test), the
timing of reset assertion in every SDC and its closure at both levels, the
site bench, the VSS feed list and the site's shift hold at `scan_out[2]`.
Since then the five tests close the items that the verification notes had
listed as untested, except counter saturation and the exact `fill_ready`
timing while sites fetch, and release 1.2's tree runs at any commit.

Since release 1.4 the site is laid out again with diodes at its macros'
inputs (site-route-23, SIGNOFF PASS), and the flow, the top's sign-off and
three new checks (block pin diodes, TopMetal2 spacing, strict antenna deck,
each seen to fail on a bad input) cover the faults listed under Known
issues.

Open (in the records; `signoff/pending` is empty, since the locked list
admits no row, so the misses below stand here and in the records):

- The top with the block diodes and the TopMetal2 spacing (top-route-25,
  flow of 6dc6646) is not signed off. Its sign-off fails on port skew at
  `u_fill_queue.input_valid` (0.5196 ns against 0.5 ns, slow corner;
  every other check that it ran passed). Our own site budget check fails
  on `fetch_in` setup (-0.851 ns at `u_site0/line_response_tag[4]`,
  slow corner), and the block diode check on three bank data pins beside
  the gap between banks 1 and 2 (diodes 44.34 to 54.14 um away). None of
  the three has been worked on yet (block diodes record).
- The ECO moves those three diodes back beside their pins in every round
  and the legalizer puts them far again, so its shift rounds change only
  them until the rounds' limit.
- site-route-23 was signed off alone; the top that release 1.4 hands off
  was built on site-route-19's views.
- In release 1.4 the site's `fetch_in` group meets its setup budget with
  nothing to spare (0.000 ns at `u_site1/line_response_tag[1]`, slow
  corner); in top-route-25 it misses (above).
- No single `make signoff` has run to its end since release 1.2. The run
  at 233b69f from an empty build folder built both levels, but its
  sign-off runs and checks were started by hand to finish within the
  session (rebuild record).
- The top's detailed routing left 68 markers over bank 0's vector 0 macro,
  which the ECO's first round cleared. The fill write data registers sit in
  the south band beside the fill port, so 46 of the 64 write data nets of
  bank 0's and bank 1's vector 0 macros cross the macro to its pins on the
  channel side; a write stage in the channel has not been tried (release
  1.4 record).
- The setup slack in sign-off is +0.0037 ns at the site and +0.0135 ns at
  the top of release 1.4 (+0.1149 ns in site-route-23), with little margin
  for another extraction.
- The two-cycle rules for clear paths rest on the reset proof for the
  synchronizers' timing (`make check-reset-proof`), but the set of
  registers and gates that they cover comes from the constraints' own
  search and is not checked apart, and the reset tree builder sizes its
  buffers by level, not load (verification notes, Reset proof and Known
  weaknesses).
- Hold buffers: 984 at the top of top-route-16 (release 1.2: 1,242), 552
  in top-route-25, whose clock tree no longer takes a branch across the
  bank row and back. The release 1.3 record groups the paths that need
  them with each group's cause; its fixes (a clock for the AXI ports
  without the divider's lag, balancing the gated branches, an earlier
  clock for the fill input registers) were not made.

The verification notes list the known weaknesses, among them that the
current density and the own solve's drop rest on a model of where cells
draw their current, that no mutant falls in engineering change 1's changed
lines, and that the model knows FILL_COUNT to the cycle only while every
site is stopped.

### Known issues

These break the kit's rules on release 1.4's layouts, the hand-off, though
its sign-off does not show them:

- `ravine_mlr:drc:rule/TM2.bR`: 14 places where the two straps of a
  TopMetal2 pair stand 4 um apart, against 5 um beside a line over 5 um
  wide. The flow now draws them 5 um apart, and on top-route-25's GDS the
  check finds none, but that top is not signed off.
- Antenna, `ravine_mlr`: `u_pattern_memory.g_bank[1].u_vector1.u_macro/A_ADDR[5]`
  (232 on Metal2, against 200), `g_bank[3].u_vector1.u_macro/A_ADDR[6]`
  (231), `g_bank[1].u_vector1.u_macro/A_ADDR[7]` (225) and
  `g_bank[1].u_vector1.u_macro/A_ADDR[4]` (223). On top-route-25's GDS
  the strict deck finds no block pin net over the limit; its 50 items
  (three gates, up to 202.69: `u_fill_queue.write_valid`, the port buffer
  of `fmt3_compare_low[3]`, and the site gate below) stand at 220.
- Antenna, `ravine_site`: `u_skew.u_skew_ram.u_macro/A_ADDR[7]` (229 on
  Metal2). Fixed in site-route-23, which is signed off (strict deck: 8
  items at 200.56 on one gate inside the site, which stand at 220) but has
  no signed-off top above it yet.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage under `signoff`; the site's own bench (`make bench-site`); site flow through placement with its checks; the floorplan check; `signoff --early` on both levels; the four-state reset simulation; the reset proof; release 1.2's tree against its checksums |
| `make bench` | bench, mutants and coverage of `rtl/` and `tb/` only |
| `make bench-site` | the site's bench at the partition's ports (Verilator) |
| `make site-views`, `make top-views` | the flow of a level through routing, GDS and hand-off views (`TOP_ECO_REPAIR=0` leaves the top's ECO repair out) |
| `make handoff` | the hand-off views of the site, with pin limits, and of the top |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on the site and the top, then our own checks on the top (hours) |
| `make checks` | our own checks: scan flush, reset simulation, reset proof, trunks, floorplan targets, electromigration, flat timing, site port budgets, block pin diodes, TopMetal2 spacing and the strict antenna deck |
| `make check-block-diodes`, `make check-tm2-spacing`, `make antenna-strict` | a diode beside every block input and every gate that a site drives (both levels); the kit's recommended TopMetal2 spacing beside wide lines on the top's GDS, after its own test layout; the kit's antenna deck made stricter at run time, which counts a diode or driver only from the metal that joins it, on both levels' GDS, items up to 220 standing (about five minutes for the site, twenty for the top at 4 threads) |
| `make drc-extra-top` | the top's drc alone with the kit's extra rules, from a copy of its configuration in `build/drc_extra/` (`DRC_EXTRA_BASE` names another configuration; over an hour) |
| `make supply-report`, `make cell-census`, `make antenna-census`, `make pin-table` | supply figures by layer and tap, routed cells by origin, the top's antenna diodes by origin and the nets whose repair diodes outnumber their loads, the integration notes' pin table |
| `make model` | the Murphi models (outside CI, about six minutes) |
| `make release-1-2-tree`, `make release-1-2` | release 1.2's tree in `build/release_1_2/tree`, checked against its checksums (in CI), and its `make signoff` (over two hours) |
| `make bench-1-1` | release 1.1's bench, coverage and mutants in that tree |
| `make release-patch` | release 1.2's patch and checksums written again, after any change to the sources or build files |

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with its built-in `read_slang`, SymbiYosys (`sby`) with Yices for the
reset proof, Verilator, Icarus Verilog, OpenSTA
(`sta`), KLayout, the IHP SG13G2 PDK at `$PDK_ROOT`, and Debian's `rumur` for
the models. `build/` holds every
result and is rebuilt by `make` from the committed files.

## Release 1.2 build

Main builds release 1.4. Release 1.2 is rebuilt from main's committed files
in a tree of its own, `build/release_1_2/tree`, which holds release 1.1's
RTL and bench and release 1.2's build files, both made from main's files by
`release/release_1_2.patch`. `make release-1-2-tree` lays the tree and
checks every file of it against release 1.2's checksums, and `make
release-1-2` runs its `make signoff`: the site, release 1.1's top, the
change, their sign-off and our own checks. `make bench-1-1` runs release
1.1's bench in the tree ([Rebuilding release 1.2](release/README.rst)). CI
lays the tree, so a change to main's sources or build files must come with
a new patch (`make release-patch`).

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
| `tb/` | top bench and reference model, and the site bench |
| `doc/` | specification, interface, integration notes, design review, verification |
| `model/` | Murphi models of the line fetch |
| `flow/` | synthesis settings, constraints by mode and our Tcl stages for each level (`flow/common` for the stages both share) |
| `scripts/` | our own checks (floorplan, targets, trunks, scan flush, reset simulation, reset proof, electromigration, flat timing) and reports (wire figures against extraction, cell census, antenna census, supply report, pin table, site port budgets) |
| `eco/` | the RTL and bench patches of engineering change 1, merged into `rtl/` and `tb/` |
| `release/` | release 1.2's build files as a patch on main's, and their checksums |
| `designs/`, `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and layout pictures |
