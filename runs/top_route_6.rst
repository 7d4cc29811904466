top-route-6: the ECO in rounds of both modes, finer clock alignment, the reset synchronizers and bank 2's read flip-flops to target
===================================================================================================================================

top-route-6 is the top flow on 8 threads with the site views of site-route-5,
from synthesis: commit aeec04f up to the detailed route, and for the ECO
stage and everything after it commit 2bbb3ea, whose only flow change is the
ECO script. It is the first top run whose flow wrote a final database, GDS
and views since top-route-4.

Changes since top-route-5
-------------------------

* Clock alignment: delay cells are taken largest first, down to an
  ``sg13g2_buf_2``, and each is kept only while the group stays within
  0.03 ns of the target's early side. The clk net gets an antenna diode
  beside the trunk root, since the trunk is held while the router's antenna
  rounds run.
* Floorplan: the fill mouth's row cut counts its two kept rows from the
  first row above the banks, and the reset synchronizers are held in an
  80 x 38 um box at the south edge between their pins.
* Constraints: the scan ports' func delays name the clock without a
  reference pin, and the AXI reset's func bound is 4.0 ns (see the
  specification, Timing constraints, and the integration notes' port
  table).
* Global-route repair legalizes repair_design's repeaters before hold
  repair.
* The ECO stage runs in rounds of func and shift (see the specification,
  Routing and ECO).

Two starts that were stopped
----------------------------

The first start (working tree ahead of 1de6e50) put the logic tap's delay cells by
``|gap|`` alone: with two ``sg13g2_dlygate4sd3_1`` the top's registers ended
0.332 ns after the target, worse than top-route-5. The rule became the
0.03 ns bound on the early side, and the tree stage of the second start
ended 0.067 ns after it.

The second start stopped in global-route repair::

    [INFO DPL-0034] Detailed placement failed on the following 20 instances:
    [INFO DPL-0035]  wire14176
    ...
    [ERROR DPL-0036] Detailed placement failed.
    Error: global_route.tcl, 88 DPL-0036

Line 88 is ``repair_timing -hold``, which legalizes with the default reach
(500 sites, 100 rows) the repeaters that repair_design had just put on wires
over the blocks. They are now legalized at the wider reach before it. That
start's global route, with the repeaters legalized before hold repair,
read setup -1.208 ns (one endpoint, a queue's valid bit through an
``sg13g2_buf_1`` driving 0.418 pF to bank 0's write enable) and hold
-0.034 ns. That start was stopped early in its detailed route to take the
floorplan and constraint changes above.

Stages
------

::

    ravine_mlr               placement   tree       global route   routed     ECO
    cells                    13,342      14,702     16,674         16,903     17,244
    setup WNS (slow)         +0.867 ns   +0.201 ns  +0.107 ns      -          +0.141 ns
    hold WNS (fast)          -0.309 ns   +0.025 ns  +0.019 ns      -          +0.034 ns
    utilization              57.5 %      57.8 %     58.0 %         58.0 %     58.1 %

The tree put three delay cells ahead of the logic tap (``sd3``, ``sd2``,
``buf_2``) and eight ahead of the AXI tree; after legalization the top's
registers were 0.115 ns and the AXI registers 0.103 ns after their targets.
After the tree's repair the top's registers are 0.100 ns after the sites'
(3.954 against 3.854 ns; top-route-5: 0.238 ns before repair) and the AXI
registers 0.109 ns after the top's.
Legalization after the last kept cell moved the arrival by up to 0.09 ns,
which the alignment does not yet measure. Global route: overflow 0, 19.37%
usage (top-route-5: 20.50%), five minutes (top-route-5: 15). The shift
stage left hold +0.032 ns on the estimate. ``scripts/check_targets.tcl`` on
the tree's database: all targets met.

Detailed route: the trunk pass and four calls of the router (three antenna
rounds, 194, 27 and 2 diodes), 70 minutes. Each call ended at its 24th
iteration with 9 to 13 markers, all within 50 um over bank 0 at x 3596 to
3640 um: shorts and spacing on TopMetal1 and Metal5 between three fill write
data nets and two repeater nets, and a fill write net against a VDD pin of
bank 0 on Metal4. The stage wrote its database with 13 markers. The ECO's
first routed round ended with 0.

ECO
---

The ECO in rounds was tried first on a copy of top-route-5's routed
database (4 threads, site-route-4's views, constraints as of aeec04f from
its third round on): six rounds, 69 limit misses to 0, func setup -0.916 to
+0.071 ns, hold -0.035 to +0.031 ns, shift hold -0.110 to +0.031 ns, 0
router markers. Its second round showed why the AXI reset's bound had to
widen: the shift hold repair put 1.7 ns of hold cells on the wire into the
synchronizer's first stage, and the third round read func setup -0.588 ns
on that path against the 2.0 ns bound.

On top-route-6 the stage with the ECO script of aeec04f stopped after five
rounds::

    Error: eco.tcl, 598 after the ECO: 5 new pins over a limit, such as
    {_09785_/S (max_slew)} {eco_buffer13565/X (max_slew)} ...

Its third round had put an ``sg13g2_buf_2`` beside the driver of the scan
mode net to sites 2 and 3, which then drove 0.93 pF at 2.91 ns, and two
more on fill write nets of 0.23 and 0.26 pF, at 1.01 to 1.17 ns against the
banks' 0.595 ns. The buffer is now sized by the net's extracted load
(``sg13g2_buf_2``, ``buf_4`` from 0.1 pF, ``buf_8`` from 0.3 pF), and each mode
may repair in three rounds. The stage was run again from the routed
database (commit 2bbb3ea)::

    round  mode   setup (slow)  hold (fast)  limit misses  change
    1      func   -0.706 ns     +0.014 ns    94            131 drivers buffered, 172 cells, 319 nets, 0 markers
    2      shift  +22.188 ns    -0.033 ns    -             7 cells, 14 nets, 0 markers
    3      func   -0.359 ns     +0.033 ns    27            15 drivers buffered, 42 cells, 80 nets, 0 markers
    4      shift  +21.592 ns    +0.034 ns    -             none needed
    5      func   +0.141 ns     +0.034 ns    3             2 drivers buffered, 3 cells, 6 nets, 0 markers
    6      shift  +21.592 ns    +0.034 ns    -             none needed
    7      func   +0.141 ns     +0.034 ns    1             measures only

The 27 misses of round 3 were mostly site pin diodes at up to 4.41 ns
behind the hold cells that the shift round had added on the scan inputs.
The one miss left is ``g_bank[1].u_vector0`` ``A_DIN[34]`` at 0.69 ns against
0.60 ns, a fill write net of about 700 um from the south band: a buffer
beside its driver does not shorten the wire, and each round left it at 0.65
to 0.69 ns. It was a miss on the routed database too, so the stage passed.
A buffer at the macro's pin is the repair that it needs. The stage took
56 minutes.

Sign-off
--------

``signoff run signoff/ravine_mlr.toml -j 8 --record`` on the ECO's database:
SIGNOFF FAIL, 24 checks passed (routing, grid, ir, power, clocks, corners,
crossings, equiv, gatesim, bench, coverage, mutants and others). Slack and
antenna fail only on their pending rows, under which nothing fails any
more. Electrical is open on ``g_bank[1].u_vector0`` ``A_DIN[34]`` (0.694 ns
against 0.595 ns). drc, lvs and levels fail because ``build/signoff/ravine_site``
held site-route-4's run, not the passing run on site-route-5's GDS, so the
site was not black-boxed: drc counted 3,072 off-grid ``metal1_pin`` shapes
of the kit's SRAM cells inside site 3, and lvs found nothing that shows the
site clean. The figures it wrote to runs/signoff.csv were not kept.

Own checks on the ECO's database: ``scripts/check_targets.tcl`` all targets
met; ``scripts/check_trunks.tcl`` 19 trunk nets, no violation; the scan
flush passes on 40 chains, 14,144 flip-flops.

The first flat timing run read the site's netlist and parasitics from
``build/signoff/ravine_site`` too, so it timed site-route-4's site: func slow
failed at -0.844 ns on paths out of the sites, whose ``sg13g2_buf_1`` output
buffers drive up to 0.755 pF of the top's wire (2.84 ns); one of the cells
it named, ``output2620``, is not in site-route-5's netlist. With
site-route-5's passing sign-off run in that folder, ``scripts/flat_timing.sh``
(2 min 36 s) passes in all four cases:

.. list-table:: Flat timing, top-route-6 with site-route-5
   :header-rows: 1

   * - Case
     - Setup
     - Hold
   * - func, slow
     - +0.027 ns (inside a site +0.027, into the sites +0.401, out of them +1.425)
     - +0.163 ns
   * - func, fast
     - +1.463 ns
     - +0.034 ns
   * - shift, slow
     - +20.221 ns
     - +0.163 ns
   * - shift, fast
     - +25.800 ns
     - +0.034 ns

At the slow corner the flat netlist shows one slew and three capacitance
rows over their limits, which the script reports but does not count as a
failure.

The top's sign-off was started again on the same database with that site
run in place, to settle drc, lvs and levels. The machine was shut down
during its drc check, before any verdict, and the build folder went with it;
those three rows stay pending.
