top-route-5: calibrated wire estimates, a supply grid that feeds the sites, hold in both modes and the arbitration logic off the fill gap's mouth
=================================================================================================================================================

top-route-5 is the flow of commit 0b2d3ec on 8 threads, with the site views
of site-route-4 (RTL of f0b5037), started from the floorplan.

Changes since top-route-4
-------------------------

* Placement, the trees and global-route repair estimate wires with the
  top's own figures a layer: capacitance fitted to top-route-4's
  extraction, resistance from the technology LEF, scaled a corner as
  sign-off scales them.
* Hold repair leaves 0.5 ns of setup slack on the paths it delays, and a
  stage after global routing repairs hold once more on the shift
  constraints alone.
* The northmost TopMetal2 pair lies over the sites' supply pins. The ten
  taps alternate every tenth of the width, as 30 um TopMetal2 runs down to
  their straps, and each VSS tap's gap in the VDD strap lies midway between
  two VDD taps.
* Every placement region is a single box and no two overlap. The request
  queues, the arbiters and the crossbar's grant pipeline stand in a
  320 x 151 um box above the fill gap, the pattern memory in a region each
  side of it, and the rows at the gap's north mouth are cut 40 um beyond
  the gap and 60 um up. The placer runs on to 5% overflow, and nets of more
  than 64 loads are kept from its rebuffering.
* The two macros of a bank column share a clock leaf, and every register or
  clock gate more than 150 um from its clock driver gets a buffer beside it.
* The clock trunk is routed first and alone on Metal4 and Metal5, and held
  while the other nets route.
* Global-route antenna repair works to 40% under the limit, and each call of
  the detailed router may run 25 iterations.

Estimate against extraction
---------------------------

``scripts/rc_fit.py fit`` on top-route-4's routed DEF and nominal SPEF,
over its 6,826 nets of 20 fF or more, gave the capacitance a layer, with
1.24 fF a pin for vias and pin shapes (fF/um)::

                 Metal1   Metal2   Metal3   Metal4   Metal5   TopMetal1
    fitted       0.113    0.150    0.176    0.213    0.192    0.058
    platform       -      0.169    0.183    0.166    0.086      -

top-route-4's global route was estimated once more with each set of
figures (``estimate_parasitics -global_routing -spef_file``) and compared net
by net with its extraction at the slow corner (``scripts/rc_fit.py
compare``). The table gives extracted over estimated, summed over the nets
of each group::

                            platform figures        top's figures
    extracted C     nets    C         R             C         R
    0 to 10 fF      8,970   0.695     1.291         0.679     0.665
    10 to 50 fF     3,644   1.137     1.009         0.978     0.853
    50 to 200 fF    2,217   1.191     0.632         0.955     0.922
    200 fF and up   2,634   1.577     0.605         1.028     0.966

At the fast corner the top's figures give 1.037 and 0.963 for the nets of
200 fF and more. On the same global route the worst setup slack read
+0.087 ns with the platform's figures, -1.24 ns with the top's, and
-1.754 ns extracted. The site's nets are too short for a fit of their own
(1,883 of 20 fF or more), so the site keeps the platform's figures.

The worst path of top-route-4 ran from ``g_queue[3]``'s head address through
two ``sg13g2_dlygate4sd3_1`` hold cells (1.8 ns between them) and an
``sg13g2_buf_2`` driving 0.624 pF to ``g_bank[0].u_vector0``'s ``A_MEN``. The
hold cells were put there by hold repair, since the head address also feeds
the banks' address pins, which the bank clock's 0.6 ns lead makes tight for
hold; the weak driver was sized for the estimate's capacitance. Both have
causes in the flow, so no register was added beside the banks, which would
have cost the fetch a cycle.

Trials judged at placement and global route
-------------------------------------------

Six trials ran in scratch builds on the working tree of the time, with
site-route-4's views.

A: the wire figures, the hold repair's setup margin and two macros to a
clock leaf, on top-route-4's floorplan. Global route before repair read
setup -1.214 ns and hold -0.097 ns, and after both passes +0.062 ns and
+0.030 ns, with 15,856 cells (top-route-4: 17,613) and nine write data and
address pins over their slew limit by up to 0.26 ns. The arbitration
region's south end still stood at 64 to 88% cell density. Counted from the
global route's guides, the 50 um tile over the fill gap's mouth (x 4600 um,
y 450 um) asked for 165% of Metal2's tracks and 146% of Metal3's.

B: A with the new supply grid, the fill gap's mouth cleared and the placer
run on to 5% overflow. The mouth was clear after legalization, but the
arbitration cells stood just north of it at up to 97%. The global route had
no overflow (23.53%); its repair then left a chain of fourteen repeaters
that the legalizer could not place (DPL-0036).

C: B with the arbitration region split into two boxes either side of the
fill bus's corridor. After global placement, 403 of the region's cells, 193
of the channel region's and 109 repeaters stood in the corridor between
the boxes, since the placer keeps a region's members within the bounding
box of its boxes. Setup after global-route repair -0.591 ns; the fullest
tile moved into the corridor (Metal2 158%, Metal3 168% of the tracks).

D: C with the fill queue in a region of the south band: the corridor did not
empty, for the same reason.

A global placement of B without timing weights piled the arbitration cells
up just as high (84% in the tile over the mouth), so the pile did not come
from the timing-driven net weights. Counting the cells in that tile by
region showed both the arbitration region's and the channel region's
cells: the channel region, two boxes either side of the arbitration box,
had a bounding box over it, and the placer spreads each region apart from
the others.

The single-box regions of top-route-5 were first run with the fill queue in
the south band. Its global route had not finished its first pass after
36 minutes and was stopped. A probe of two rip-up iterations on that tree
left 692 overflows, most in the south band west of the fill gap, where the
fill port's wires, the queue and the buses to the sites met. Two probes on
the same tree without the queue's region, stopped after two rip-up
iterations each, left 169 overflows (E, the arbitration region as in
top-route-5) and 554 (F, with the crossbar's grant pipeline in the channel
regions instead, setup after the tree +0.676 ns against +0.095 ns). E was
kept.

Placement, tree and global route
--------------------------------

::

    ravine_mlr                   placement    tree       global route
    cells                        13,525       14,741     16,718
    utilization                  57.5 %       57.8 %     58.0 %
    setup WNS (slow)             +0.308 ns    +0.095 ns  +0.133 ns
    setup TNS (slow)             0            0          0
    hold WNS (fast)              -0.315 ns    +0.026 ns  +0.022 ns
    hold TNS (fast)              -94.682 ns   0          0

The placement column has ideal clocks and no hold repair; the global-route
column is after both repair passes, on the calibrated estimate (before
repair: setup -5.707 ns, hold -0.123 ns). The global route had no overflow
(20.50% usage); the only pins over a limit are two repeaters driving 12
loads against the fanout limit of 8. 20 clock pins got a buffer of their
own for their distance. The site pins' clock arrivals after the tree were
2.398 to 2.405 ns; the top's registers at 4.149 ns came 0.196 ns after the
sites' (3.953 ns), where the last delay cell overshot the target.

The shift stage found hold -0.481 ns at the fast corner before its repair
and +0.030 ns after it, with five more cells. It reads the shift
constraints alone, so its effect on func timing was first seen in the ECO
stage's extraction below.

The global route's guides, counted as above, over the fill gap::

    Metal2 demand / tracks (%), 50 um tiles, y 400 to 550 um
              x 4450  4500  4550  4600  4650  4700  4750
    y 500       70    72    85   110    84    80    82
    y 450       89    47    44    53    51    49    70
    y 400       46    43    29    26    24    40    45

    trial A (top-route-4's floorplan), same tiles
    y 500        5    45    53    54    28    17     9
    y 450       16    84   132   165   125   100    55
    y 400       60    66    78    94    84    73    71

Detailed route
--------------

The route stage ran 55 minutes on 8 threads. The trunk's own session
routed its 18 nets on Metal4 and Metal5 with 7 markers after its first
iteration and none after its second. The calls of the main router, each
followed by the antenna check and repair::

    call          iterations (markers after each)              antenna nets   diodes
    first         21,697  4,723  3,700  71  8  8  0             50             120
    second         2,353    434    339   1  0                    4               9
    third            348     16     16   1  0                    1               2
    fourth           159    211    199   4  0                    1               1
    fifth             36     18     15   0                       1               1
    sixth              8      0                                  0

The routed database has no router marker. In top-route-4 the first call's
five iterations ended at 893 markers, 1,744 of the 2,493 left at the end in
one tile over the fill gap's mouth. After the second iteration of the first
call here (3,700 markers) the fullest 50 um tiles held 76 and 72 markers,
at the crossbar's west end and over bank 0. The antenna check inside the
loop does not see the held trunk; after the trunk was released, the final
check found one net, ``clk`` from its pin to the trunk's root buffer, at an
antenna ratio of 230.8 on Metal4 against 200.

ECO
---

The ECO stage, with its repair on, read its own extraction: setup
-0.916 ns (TNS -2.532 ns) at the slow corner, hold -0.035 ns (TNS -3.215 ns)
at the fast one, and 69 pins over a limit. It put a buffer beside each of
the 136 drivers of pins within 10% of a limit (among them crossbar output
registers driving 640 to 673 fF against 600 fF), and repair added 92
buffers for slew, capacitance and fanout, one for setup and 152 for hold:
381 cells added, 3 resized and 680 nets routed again. Its router then ended
with no marker, and its antenna rounds with none. On its closing extraction setup
was +0.186 ns and hold +0.029 ns, but three of its ``sg13g2_buf_2``
buffers drove 0.65 to 0.68 pF against their 0.6 pF, so the stage stopped.
With a drive one size up for nets above 0.5 pF, the stage was run again:
setup +0.154 ns, hold +0.029 ns, 7 pins over a limit, 6 of them new, so it
stopped again and wrote no final database. The new ones are the far ends of
write data nets to banks 1 and 2 (``A_DIN[4]``, ``A_DIN[5]``, 2.05 to
2.20 ns against 0.60 ns) and one site pin's diode, each behind an
``sg13g2_buf_1`` that the stage's fanout repair put on a 900 um net, sized
on estimates for the new net.

Sign-off of the ECO stage's database
------------------------------------

To see the rest of the top's state, ``signoff run`` was run by hand (8 jobs)
on a copy of the configuration whose ``[files]`` name the ECO stage's last
database (``5_3_eco.odb``, routed, 0 markers) and a GDS streamed from it by
``flow/common/gds.py``. This is not the flow's result.

It ended SIGNOFF FAIL: 26 checks passed, among them routing (0 markers, no
short), drc (clean, the kit's extra rules left out over 10,000 cells), lvs
(11 of 11), clocks (16 of 16: clock slew 141.8 ps against 150 ps, where
top-route-4 had 466 ps), grid, ir, power, equiv, crossings, gatesim, bench,
coverage and mutants. Failed::

    slack        hold shift fast -0.15593 ns, s_axi_aresetn to u_axi_reset_sync.stage[0]/D,
                 3 of 5,237 endpoints (0.175 ns in all); setup met in both modes
                 (func slow +0.154 ns), func hold met (fast +0.029 ns)
    electrical   7 pins over slew at slow, 4 at typ and fast: g_bank[2] and g_bank[1]
                 u_vector0 A_DIN[5] 2.198 and 2.180 ns, A_DIN[4] 2.066 and 2.053 ns
                 (limit 0.595), site_diode_1028/A 2.794 ns and site_diode_958/A 2.663 ns
                 (limit 2.507), g_bank[3].u_vector1 A_DIN[15] 0.614 ns
    antenna      clk on Metal4 at clock_trunk_root/A, ratio 230.79 against 200.00
    levels       the site's sign-off run (site-route-4) predates the site's RTL change
    record       no row for this configuration's name in runs/signoff.csv

    power        155.7 mW, 125.0 mW of it in the sites and banks (each site counted
                 with site-route-4's 23.65 mW, from the old window)
    ir           VDD 0.453% (5.43 mV), VSS 0.42% (5.02 mV), limit 1.2%
                 (top-route-4: 1.100% and 0.761% at 130.0 mW)

Our own checks on the ECO stage's database
------------------------------------------

* ``scripts/check_trunks.tcl``: 18 trunk nets on Metal4 and above at twice
  the default width and spacing, no violation (top-route-4: 48).
* ``scripts/check_targets.tcl``: 36 of 38. Two read data flip-flops of bank
  2 stand 104.8 um from their pins, since the two rows beside that bank's
  west end lie in the cleared mouth; and the reset synchronizers stand at
  (4640, 633) um in the channel, above the arbitration box, instead of below
  the bank block.
* ``scripts/scan_flush`` on a netlist written from that database with
  site-route-4's: 40 chains, 14,240 of 14,240 flip-flops.
* ``scripts/flat_timing.sh`` with that run's and site-route-4's netlists and
  extraction::

    case        setup (ns)   hold (ns)   misses                site clock pins
    func slow   -0.576       +0.142      setup: 13 site         1.875 to 1.893 ns
    func fast   +1.036       -0.015      hold: 3 top            0.735 to 0.744 ns
    shift slow  +19.469      +0.142      none
    shift fast  +25.571      -0.156      hold: 3 top

  At the slow corner in func, paths from the top's ports into the sites
  have -0.576 ns and paths from the top's registers into them -0.312 ns;
  paths out of the sites +1.722 ns. The site's budgets of site-route-4 still
  apply in these views; site-route-5's, derived from top-route-4's wires,
  were not yet in them. Routed and extracted, the site pins' clock arrivals
  are 18 ps apart (top-route-4: 83 ps), with the trunk routed alone.
* ``scripts/check_em.py`` on the currents of ``signoff run --only power,ir``
  on the same database (155.74 mW): PASS, worst ratio 0.737 (top-route-4:
  1.454 on Metal5). The worst a layer, both nets::

    Metal1 rail 0.737 (VSS)    Metal1 cell pin 0.659      Via1 to Via4 0.053
    Metal4 macro pin 0.284     Metal5 0.229               TopVia1 0.127
    TopMetal1 strap 0.193      TopMetal1 site pin 0.596   TopVia2 0.197
    TopMetal2 0.196

  The static drop on the same run: VDD 0.453%, VSS 0.42%.
