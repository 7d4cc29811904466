Release 1.3: area recovery on both levels (site-route-11 to 13, top-route-10 to 16)
===================================================================================

Release 1.3 rebuilds the site and the top at release 1.2's function, with
engineering change 1 merged into ``rtl/`` and ``tb/``, to give back cells
that the flow added without need. The site passes sign-off and meets its
goals. The top's first two builds missed (port skew, then an antenna on
the clock trunk); its third, fourth and fifth builds (top-route-14, 15
and 16) pass sign-off and meet the cell and power goals. On top-route-15
one of our own checks still missed, the slow corner's hold of one site
output group against its budget; top-route-16, built with a budget view
for that side, passes every own check, and its figures are the recorded
ones. Both levels passed ``signoff run --release`` at 875e31f, which makes
release 1.3 the hand-off. The
sections below follow the builds in order.

The release run
---------------

``make signoff`` ran from a clean clone of commit bddbd7d (the flow commit)
in a fresh build folder, 8 threads, 96 min, exit 1. The clone was moved on to
5a5a614, which only records the site's figures in ``runs/signoff.csv``,
before its sign-off steps began. It built the site (site-route-13) and the
top (top-route-12) with their views, then::

    SIGNOFF PASS ravine_site: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  clocks       15 of 16 items passed, 262 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.65221 ns (at most 0.5), u_fill_queue.input_valid$_DFF_PN0_/CLK at 4.552, mean 3.9; 1 of 141 port registers over
    FAIL  record       21 of 25 items passed, 0 s
    SIGNOFF FAIL ravine_mlr (not signed off): 29 passed; failed: clocks, record; not applicable: frozen, rebuilt, faults

Our own checks on the same build: scan flush passes on 8 chains of the
site and 40 of the top (14,144 flip-flops), the reset simulation passes,
the trunk check passes (448 site nets, 18 top nets), every floorplan target
passes at both levels, and flat timing passes in both modes at both
corners (func slow setup +0.008 ns, fast hold +0.033 ns). The current
density check passes in the site (worst ratio 0.550) and fails at the top::

    EM FAIL: 3 segments over the limit, worst ratio 1.593: VDD on Metal1 wire at (6225.23, 207.90)

The site budget check fails on two groups::

    site_budgets: 2 groups below their budget:
      mode=func corner=slow group=address_in side=setup margin=-0.502 at=u_site3/csr_address[7]
      mode=func corner=slow group=write_data_in side=setup margin=-0.670 at=u_site0/csr_write_data[1]

The site's sign-off was also run in the work tree's build, which holds the
same site (``eco.def`` md5 da4c5893… in both folders), with ``--record``:
SIGNOFF PASS, 29 checks.
``signoff run signoff/ravine_site.toml --release`` on the release clone at
060edef then passed too::

    SIGNOFF PASS ravine_site: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's ``--release`` run was not made, since its plain sign-off fails.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Site, release 1.2
     - Site, release 1.3
     - Top, release 1.2
     - Top, release 1.3
   * - Routed cells (goal)
     - 16,652
     - 14,585 (at most 15,000)
     - 17,301
     - 14,730 (at most 15,500)
   * - Peak power (goal)
     - 29.04 mW
     - 28.70 mW (at most 29.04)
     - 176.2 mW
     - 175.6 mW (at most 176.2)
   * - Clock tree's share of power
     - 5.92 mW
     - 5.50 mW
     - 7.78 mW
     - 8.29 mW
   * - Setup, slow corner, func / shift
     - +0.064 / +0.533 ns
     - +0.154 / +0.445 ns
     - +0.220 / +22.606 ns
     - +0.008 / +22.286 ns
   * - Hold, fast corner, func / shift
     - +0.017 ns
     - +0.033 / +0.031 ns
     - +0.031 ns
     - +0.034 / +0.034 ns
   * - Static IR drop at 1.0 x peak
     - 0.121%
     - 0.118%
     - 0.536%
     - 0.560%
   * - Current density, worst ratio (own check)
     - 0.546
     - 0.550
     - 0.531
     - 1.593 (fails)

The top's power includes the four sites. Setup is +0.008 ns at the top,
where release 1.2 had +0.220 ns.

Census by origin
----------------

``scripts/cell_census.tcl`` on release 1.2's final databases (site-route-10
and top-eco-5) and on release 1.3's (site-route-13 and top-route-12):

======================================================  ======  ======  ======  ======
Origin                                                  site    site    top     top
                                                        1.2     1.3     1.2     1.3
======================================================  ======  ======  ======  ======
synthesized flip-flops, clock gates and gates           10,651  10,651  5,877   5,933
change gates (engineering change 1 as an ECO)           0       0       85      0
tie cells                                               2,398   328     3,256   475
``place`` repeaters (timing-driven placement)           1,159   1,158   2,424   3,081
``fanout``, ``wire``, ``max_cap``, ``load_slew``        567     561     1,669   1,349
ECO and ``rebuffer`` repeaters                          16      14      195     154
hold cells                                              321     385     639     556
clock tree, trunk and delay cells                       1,179   1,128   723     752
port and chain buffers                                  315     316     594     594
antenna diodes                                          46      44      1,839   1,836
all cells                                               16,652  14,585  17,301  14,730
======================================================  ======  ======  ======  ======

The ties now serve 7.3 pins each in the site and 6.9 at the top. The top's
synthesized logic is release 1.2's RTL synthesized whole (56 cells more
than release 1.1's netlist with the 85 hand-made gates).

Tie cells
---------

Each tied pin had a tie cell of its own. The placement stage now gathers up
to eight pins of one polarity within 40 um onto one tie, after its repair
(the specification, Tie cells). A trial of the same procedure on release
1.2's scan-stitched site database kept 502 ties at 25 um, 328 at 40 um and
316 at 60 um. The first form edited the netlist through odb during the
stage and crashed the following ``repair_design`` (a stale pin in
``findFlatDbNet``) in one of two runs; the ties are now shared after the
stage's repair, through the timer's own commands.

Placement and repair repeaters
------------------------------

A read of release 1.2's final databases found no class that could go as a
whole. In the site, 957 of the 1,159 ``place`` repeaters are fanout trees
under the library's max fanout of 8 (``reset_n``, ``run_start``), and 552
``fanout`` repeaters drive ``scan_enable``. At the top, 854 ``place``
repeaters hold a driver under its capacitance limit, 188 its slew and 1,131
sit on long nets. Removing every candidate that an estimate showed as spare
gave slew and capacitance misses (top ``place``: 14 slew and 40 capacitance
misses for 1,113 removed). Only 58 site repeaters and 251 top repeaters
could go with nothing changed, 0.13% and 0.76% of the cell area.

Timing-driven placement with its buffers reverted
(``-keep_resize_below_overflow 0``) was tried at both levels. In the site
(site-place-3) ``repair_design`` rebuilt the same fanout trees under its own
names, setup repair strung 24 ``buf_1`` cells on one path, and the tree
stage ended at -0.205 ns with 379 more cells than with the placer's buffers
(site-route-11, +0.098 ns). At the top (top-place-2) global placement
diverged (GPL-0305). The placer keeps its buffers. Its count at the top grew
by 657 against release 1.2, mostly on the line crossbar's output registers
(511 against 108 at top-route-10's placement), whose paths the
timing-driven placer saw at -0.78 to -0.81 ns before the tree (release 1.1:
-0.17 ns). This was not resolved, and the wire
repeaters fell by 286 at the same time.

Hold cells
----------

Release 1.2's top had 639 hold cells (the census of top-route-4 counted
1,242, several flow changes earlier). Timing each one with one corner and
one mode loaded gave their causes:

=================================================  =====  ===========================================
Group                                              Cells  Cause
=================================================  =====  ===========================================
AXI inputs to AXI registers, AXI registers out     230    axi_clk's 0.4 ns source latency spread, which
                                                          a port delay on a reference pin gets no
                                                          reconvergence credit for
fill port to the fill queue's input registers      141    139 registers two stages below their gate
                                                          on a late leaf
top registers to the bank macros                   79     the repair's 0.22 ns hold guard on the bank
                                                          and site clock pins, not skew
clk registers to axi_clk registers and back        120    the real divider lag
``g_queue`` to the crossbar (data and scan)        51     gated subtrees 0.39 ns early
formatter ports to site inputs                     17     none found (spare by 0.35 ns)
``scan_in[7]`` to an AXI register                  1      the axi_clk lag
=================================================  =====  ===========================================

No hold cell sat between a top register and a site pin: the trunk's
latency alignment holds there (+0.34 ns or more without any cell). The
repair guard now covers the bank clock pins only, at 0.10 ns (0.05 ns over
the constraints'); at the tree stage of top-route-10 that gave 525 hold
cells against 592 in release 1.1's, and the final top has 556.

Three more fixes were worked out on release 1.2's database and not made,
because each changes the clock or the constraints of a signed-off design
with little margin: clocking the fill input registers one tree stage
earlier (139 cells, their mean would then sit 0.27 ns before the other
registers' against sign-off's 0.3 ns port bound), giving the axi_clk lag as
a clock-pair uncertainty instead of a source latency (124 cells), and a
last ECO step that removes hold cells whose paths keep 30 ps without them
(86 cells, checked by zeroing their delays in all four mode and corner
cases).

Site clock tree
---------------

The first site with the new budgets (site-route-12) passed every check but
record, whose power was 29.995 mW against 29.036 mW: the clock took 0.88 mW
more and the hold cells that the formatter's new hold budget asks for
0.31 mW more. The tree builder had clustered the 499 sinks below the gates'
root into 231 leaves of at most 15 um, past the 224 (32 regions of seven) at
which it builds a sixth H-tree level. Release 1.2 had 223 leaves and five
levels. The sixth level and its balancing took 70 more buffers. With leaves
of up to 30 um (site-route-13) the root has 124 leaves, the tree 1,128 cells
against 1,179 in release 1.2, and the clock 5.50 mW. The registers'
mean latency stayed at 1.63 ns against release 1.2's 1.46 ns, set by the
fail log's per-pin counters, which the balancing now follows; this was not
examined further.

Site port budgets
-----------------

Every group was set from release 1.2's changed top (top-eco-4) plus a
setup margin of 0.36 ns and a hold margin of 0.19 ns (the specification,
Site port budgets). On release 1.2's top and site the check passes with
these budgets and fails on the four known groups with release 1.1's.
Against release 1.3's own top, the register bus inputs fail: the top takes
4.752 ns to ``csr_address`` and 5.270 ns to ``csr_write_data``, 0.87 and
1.03 ns more than release 1.2's top did. Flat timing passes, because the new site
needs less than its budget there, but the top's repair cannot see a budget
that the site's Liberty does not carry. The top's setup margin fell to
+0.008 ns at the same time.

``signoff run signoff/ravine_mlr.toml --release`` on top-route-15 in the
same clone at ed7453a::

    SIGNOFF PASS ravine_mlr: 30 passed; not applicable: lock, frozen, rebuilt, faults

drc with the kit's extra rules
------------------------------

``make drc-extra-top`` on release 1.2's changed top, with each site read as
a macro whose drc and lvs passed (from the kept copy of the site's report):
PASS, 3 of 3 items, 0 counted markers, 4,880 s. Its report database holds
the 4 uncounted M4.d markers of release 1.1, one at each site's
``fmt_enable[6]`` via stack (x = 610.9, 2053.8, 7014.6 and 8457.5 um,
y = 222.0 um). The 3,072 metal1_pin_Offgrid markers of the earlier run
came from reading the sites flat.

The same run on release 1.3's GDS, in the release clone with the site's
kept report: PASS, 3 of 3 items, 4,654 s, and its report databases hold no
marker at all.

The second build of the top (top-route-13)
------------------------------------------

Four flow changes answer the misses of top-route-12, each at its cause
(specification: Clock trees, Power grid, Site port budgets):

* Clock nets behind a macro row get an ``sg13g2_buf_8`` at the mouth of
  the nearest passage on the loads' side (10 on this placement, 7 at the
  gap between banks 1 and 2).
* Row ends cut at a macro edge or a gap's mouth move under the nearest
  TopMetal1 strap, so that each net feeds a rail within 25.3 um of its end,
  and ``buf_4``, ``buf_8`` and ``buf_16`` keep two free sites each side at
  the placement and tree stages' legalisations.
* The top's stages from placement to the ECO read the site's budget views,
  whose budgeted inputs ask for their setup budgets.
* The ECO's incremental global route allows congestion and leaves it to the
  detailed router.

The run: ``make signoff`` in a clean clone of commit 85825f3, 8 threads,
from 15:55. The top's global route stage stopped on DPL-0033 (the antenna
repair put diodes beside 24 padded repeaters), so the clone moved to
73f9166, which pads only in the placement and tree stages; the site was
then rebuilt, identical to site-route-13 in netlist and DEF, and the top ran
from placement. Its ECO stopped in the second round on GRT-0116 (four hold
buffers on scan paths below bank 0), so the clone moved to fbf7326; the
site's ECO stage reran, again identical, and the top's ECO, views and both
sign-offs ran to the end (19:10, exit 1)::

    SIGNOFF PASS ravine_site: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  antenna      0 of 1 items passed, 46 s
            fail nets: 1 nets break an antenna rule: clk on Metal4 at clock_logic_delay_0/A (ratio 1330.29, at most 200.00)
    FAIL  clocks       16 of 17 items passed, 289 s
            fail pending/port_skew/func/slow_1p08V_125C/clk: nothing fails under the pending row ravine_mlr:clocks:port_skew/func/slow_1p08V_125C/clk: remove the row
    SIGNOFF FAIL ravine_mlr (not signed off): 28 passed; failed: antenna, clocks; open: record; not applicable: frozen, rebuilt, faults

The clocks check fails only because its pending row was still listed: the
port skew itself passes at 0.219 ns (``u_fill_queue.input_valid`` at
4.121 ns against a mean of 3.902 ns; 0.652 ns in top-route-12). The site's
``--release`` run at 73f9166 passed (30 checks).

.. list-table:: The top, top-route-12 and top-route-13 (sign-off figures)
   :header-rows: 1

   * - Figure
     - top-route-12
     - top-route-13
   * - Routed cells (goal at most 15,500)
     - 14,730
     - 15,074
   * - Peak power (goal at most 176.2 mW), clock
     - 175.6 mW, 8.29 mW
     - 175.37 mW, 8.39 mW
   * - Setup, func, slow
     - +0.008 ns
     - +0.233 ns
   * - Hold, fast (both modes)
     - +0.034 ns
     - +0.012 ns
   * - Port skew, clk, slow
     - 0.652 ns (miss)
     - 0.219 ns
   * - IR drop, VDD / VSS
     - 0.560%
     - 0.530% / 0.489%
   * - Current density, worst ratio (own check)
     - 1.593 (miss)
     - 0.780, VSS Metal1 at (6241.92, 204.12) um
   * - Router markers after detailed route, after the ECO
     - 0, 0
     - 62 over banks 0 and 1, 0 after 7 ECO rounds
   * - Global route overflow, usage
     - 0, 19.95%
     - 0, 19.39%
   * - Antenna (sign-off)
     - pass
     - ``clk`` at ``clock_logic_delay_0/A``, ratio 1330 (miss)

Our own checks on the same build: scan flush passes (8 chains of the site,
40 of the top, 14,144 flip-flops), the reset simulation passes, the trunk
check passes (448 site nets, 19 top nets), current density passes at both
levels (site 0.550, top 0.780), and flat timing passes in both modes at
both corners (func slow setup +0.068 ns, fast hold +0.012 ns). Two fail:

* Floorplan targets: one read data register each of bank 0 (both vectors)
  and bank 2 (both vectors) stands beyond 50 um of its pin, farthest
  146.8 um. Moving the row ends under the straps cost their places beside
  the pins: the floorplan fixed 508 of 512 read data registers, against 512
  in top-route-12.
* Site budgets: ``csr_address`` now holds (+0.055 ns, -0.502 ns before) and
  ``csr_write_data`` misses by 0.207 ns (-0.670 ns before), but four more
  groups miss: ``line_response_data`` setup -0.009 ns, ``csr_valid`` setup
  -0.109 ns, and two output groups, which the budget views leave out:
  ``line_request_valid`` setup -0.102 ns and ``line_request_tag`` hold
  -0.026 ns at the fast corner in both modes. Why the inputs still miss by
  up to 0.2 ns after a repair against their budgets was not examined.

Census of the top by origin (``scripts/cell_census.tcl``), top-route-12 to
top-route-13: placement repeaters 3,081 to 2,999, wire repeaters 332 to
258, fanout repeaters 963 to 977, ECO repeaters 154 to 141, hold buffers
556 to 929, repair_antennas diodes 567 to 683, tie cells 475 to 470, and
10 passage buffers. The 373 more hold buffers were not examined; the
passage buffers clock the south band's registers earlier, and the padding
moved cells, either of which changes hold.

The two new misses have flow fixes in ca10dff: a diode beside every trunk
gate (18 on this placement, tried on the tree stage alone), and the rows
beside the bank pins keep their ends (512 of 512 read data registers fixed
in a floorplan trial).

A third build of the top (top-route-14) started from the floorplan in the
same clone at 9d4a346 (ca10dff's flow; 9d4a346 only adds census classes),
on the same site views. Up to detailed routing: the floorplan fixed 512 of
512 read data registers beside their pins, the tree stage placed 17 trunk
diodes and 10 passage buffers, global route had no overflow (19.43%
usage, setup +0.063 ns, hold +0.007 ns at the fast corner), and detailed
routing left 3 markers and 0 antenna violations in the flow's own antenna
check, which on top-route-13 had listed ``clock_logic_delay_0/A``. The ECO
took 7 rounds to 14,795 cells (setup +0.014 ns, hold +0.013 ns at the
fast corner, in the flow's own report) and the views were written. On that
build, ``signoff run --only antenna,placement`` failed only on the stale
pending row (``nothing fails under the pending row ravine_mlr:antenna:nets``),
so the ``clk`` antenna miss is gone, and ``scripts/check_targets.tcl`` put
every bank's read data registers within 50 um of their pins (8 of 8
macros); that session stopped on a missing setting before its later
targets, which were not judged. The full sign-off, the other own checks
and the site budgets were not run on top-route-14 in this session.

The third build's sign-off (top-route-14, rebuilt)
---------------------------------------------------

``make signoff JOBS=8`` ran from the work tree at commit 0f37781 on a new
machine with an empty build folder (21:08 to 23:14). It rebuilt the site
identical to site-route-13 (``eco.def`` md5 da4c5893…) and the top to the
same 14,795 cells as top-route-14 (setup +0.014 ns, hold +0.013 ns in the
ECO's own report, 7 rounds), so the figures below are top-route-14's::

    SIGNOFF PASS ravine_site: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  antenna      1 of 2 items passed, 50 s
            fail pending/nets: nothing fails under the pending row ravine_mlr:antenna:nets: remove the row
    SIGNOFF FAIL ravine_mlr (not signed off): 29 passed; failed: antenna; open: record; not applicable: frozen, rebuilt, faults

Every check of the top passed on the design; the run failed only on the
pending rows that top-route-13 had needed (the antenna row, and the record
row that kept its figures out of ``runs/signoff.csv``). Those rows and the
floorplan target row were removed, and the top's sign-off was run again on
the same build with ``--record`` (``signoff run signoff/ravine_mlr.toml -j 8
--record``, its own output folder)::

    SIGNOFF PASS ravine_mlr: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures were recorded at 0e932fb.

.. list-table:: The top, top-route-13 and top-route-14 (sign-off figures)
   :header-rows: 1

   * - Figure
     - top-route-13
     - top-route-14
   * - Routed cells (goal at most 15,500)
     - 15,074
     - 14,795
   * - Peak power (goal at most 176.2 mW), clock
     - 175.37 mW, 8.39 mW
     - 175.26 mW, 8.23 mW
   * - Setup, func, slow
     - +0.233 ns
     - +0.105 ns
   * - Hold, fast (both modes)
     - +0.012 ns
     - +0.013 ns
   * - Port skew, func, slow: clk, axi_clk
     - 0.219 ns
     - 0.219 ns, 0.122 ns
   * - IR drop, VDD
     - 0.530%
     - 0.530%
   * - Current density, worst ratio (own check)
     - 0.780
     - 0.955, VDD Metal1 at (6224.01, 207.90) um
   * - Antenna (sign-off)
     - ``clk`` at ``clock_logic_delay_0/A``, ratio 1330 (miss)
     - pass (17 trunk diodes)
   * - Read data registers within 50 um of their pins (own check)
     - 508 of 512
     - 512 of 512; every floorplan target passes at both levels

Our own checks on the same build: scan flush, reset simulation, trunk
check, floorplan targets (all passed at both levels), current density (site
0.550, top 0.955) and flat timing (func slow setup +0.105 ns, fast hold
+0.013 ns, shift met, no boundary miss) pass. The site budgets fail on four
groups, all on the site's outputs, while every input group now holds::

    mode=func corner=slow group=fetch_out side=setup margin=-0.209 at=u_site3/line_request_valid
    mode=func corner=slow group=rejoin_out side=setup margin=-0.300 at=u_site3/rejoin_waiting
    mode=func corner=slow group=rejoin_out side=hold margin=-0.068 at=u_site1/rejoin_waiting
    mode=shift corner=slow group=rejoin_out side=hold margin=-0.068 at=u_site1/rejoin_waiting

The input groups hold with little to spare: ``csr_write_data`` +0.002 ns,
``line_response_*`` +0.021 ns, ``csr_address`` +0.316 ns, ``csr_valid``
and ``csr_write`` +0.582 ns (func, slow).

Census of top-route-14 (``make cell-census``): placement repeaters 3,057,
wire repeaters 252, fanout repeaters 967, ECO repeaters 155, hold buffers
695 (929 in top-route-13, 556 in top-route-12), ``repair_antennas`` diodes
605, tie cells 470 serving 3,254 pins (6.92 a tie), 17 trunk diodes.

Hold buffers by cause
---------------------

With the hold buffers of top-route-14's routed database removed in an
OpenROAD session (``scripts/hold_causes.tcl``: ``remove_buffers`` on the
695 ``hold*`` cells, placement parasitics, fast corner, the functional
constraints), 411 endpoints miss hold; with them, none does. The groups
below were sorted from its output by start and end names and by the two
clock arrivals. By the path they end (the same 411 at the
start of detailed routing, with 677 hold buffers):

============================================================  =====  =========  =========
Paths                                                         Ends   Worst ns   Mean ns
============================================================  =====  =========  =========
fill port inputs to their input registers                     139    -0.078     -0.066
AXI inputs to the AXI slave's registers                       75     -0.480     -0.409
registers to registers whose clock comes >0.15 ns later       62     -0.291     -0.094
registers to SRAM data and address pins                       51     -0.110     -0.049
AXI slave registers to the AXI outputs                        40     -0.222     -0.175
``clk`` registers to ``axi_clk`` registers (bridge to slave)  35     -0.410     -0.355
other register to register paths                              9      -0.169     -0.049
============================================================  =====  =========  =========

No site pin is among them: the latency alignment keeps the sites' inputs
and outputs clear of hold at the top. The causes, read from the worst
path of each group:

* **Port inputs.** Each input's minimum delay of 0 counts from the clock
  arrival of the register that ``at_mean_arrival`` names, and that arrival
  takes the early derate (0.95) on its 1.5 ns of tree while the capturing
  register's takes the late one (1.05), with no common path credited, which
  costs about 0.16 ns at the fast corner (``fill_data[3]``: reference at
  1.517 ns, capture at 1.679 ns). The fill inputs miss by 0.05 to 0.08 ns,
  one delay cell each.
* **AXI ports.** ``axi_clk`` carries the outside divider's lag as source
  latency, 0 early and 0.4 ns late (Clocks), so a hold check from an AXI
  input to an AXI register launches at 0 and captures at 0.4 ns, although
  the lag is common to both ends: 75 inputs at about -0.41 ns and 40
  outputs at about -0.18 ns.
* **clk to axi_clk.** The bridge's read data into the slave's
  ``s_axi_rdata`` registers: the same 0.4 ns, here a real lag between the
  two clocks.
* **Skew.** The request queues' head and second registers sit on gated
  branches of ``clock_logic_root`` that reach them at about 1.22 to 1.30 ns,
  while the line crossbar's grant and read registers hang on the ungated
  ``clock_logic_root_clk_regs`` tree, 20 buffer levels deep, at about 1.43
  to 1.65 ns.
* **SRAMs.** The macro's own hold of 0.368 ns on its data and address pins
  at the fast corner.

Fixes that follow from this were not made in this session: a clock for the
AXI ports without the divider's lag (the lag then kept as a clock-pair
figure between ``clk`` and ``axi_clk``, where it is real), balancing the
queues' gated branches against the crossbar's tree, and an earlier clock
for the fill input registers.

The fourth build of the top (top-route-15)
------------------------------------------

Two causes of the site budget misses were found on the third build and
are answered in the budget views (specification, Site port budgets: Budget
views):

* The view's single setup value at a site input is worked out at an ideal
  edge. Timed alone at the slow corner, ``csr_write_data[23]`` loses
  0.18 ns of slack at a 0.4 ns transition and 0.33 ns at 0.8 ns. Each
  budgeted input's setup is now a table over the pin's transition.
* The output groups were not in the views. The slow and typical views now
  carry each budgeted output's late side and the fast view its early side,
  aimed at what the top sees after its own cell derates. Without that
  last step, the top's tree stage of a trial build against the first such
  views (stopped at global route) showed ``fmt_enable[13]`` 0.36 ns later
  than its budget (setup -0.228 ns on 4_cts.rpt), since the top derates the
  view's raised delay by 1.05.

The ECO's shift round of the first full attempt stopped on DRT-0352: the
antenna repair between detailed routing passes saves its guides through
the global router without ``-allow_congestion`` and marks 23 of them
congested, which the next pass refuses (found by a debug session of the
same round that counted marked guides around each step). The ECO now
writes those guides again unmarked after each antenna repair.

The run: a clone of main at 0f37781 with those commits, 8 threads. The
site's stages reran on the changed scripts and came out identical
(``eco.def`` md5 da4c5893…, the same timing views); the top ran from
placement (22:08 to 00:28 with the restarts). Global route had no
overflow (19.61% usage), detailed routing left 3 markers, and the ECO took 7 rounds
to 15,253 cells (flow's setup +0.011 ns, hold +0.013 ns at the fast
corner). ``make signoff-site`` and the top's sign-off with ``--record``
then ran in that clone::

    SIGNOFF PASS ravine_site: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ravine_mlr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check does not apply in a clone outside the project folder. An
earlier sign-off of the same top in that clone, which read the site's
report from the work tree's build, failed drc, lvs and levels, since no
run of the clone had judged the site's GDS there; that run was not used.
The recorded figures:

.. list-table:: The top, top-route-14 and top-route-15 (sign-off figures)
   :header-rows: 1

   * - Figure
     - top-route-14
     - top-route-15
   * - Routed cells (goal at most 15,500)
     - 14,795
     - 15,253
   * - Peak power (goal at most 176.2 mW), clock
     - 175.26 mW, 8.23 mW
     - 175.66 mW, 8.13 mW
   * - Setup, func, slow; shift, slow
     - +0.105 ns; +22.427 ns
     - +0.106 ns; +22.281 ns
   * - Hold, fast (both modes)
     - +0.013 ns
     - +0.013 ns
   * - Port skew, func, slow: clk, axi_clk
     - 0.219 ns, 0.122 ns
     - 0.324 ns, 0.154 ns
   * - IR drop, VDD / VSS
     - 0.530%
     - 0.531% / 0.490%
   * - Current density, worst ratio (own check)
     - 0.955
     - 0.670
   * - Hold buffers (census)
     - 695
     - 976
   * - Site budget groups that miss (own check)
     - 4 (outputs, up to -0.300 ns)
     - 1 (``rejoin_out`` hold at slow, -0.040 ns)

Our own checks on top-route-15: scan flush (40 chains), reset simulation,
trunks, floorplan targets (all passed at both levels), current density
(site 0.550, top 0.670 at VDD Metal1 (4678.32, 419.58) um) and flat timing
(func slow setup +0.106 ns, fast hold +0.013 ns, shift met, no boundary
miss) pass. The site budgets hold in every group but one::

    site_budgets: 2 groups below their budget:
      mode=func corner=slow group=rejoin_out side=hold margin=-0.040 at=u_site1/rejoin_waiting
      mode=shift corner=slow group=rejoin_out side=hold margin=-0.040 at=u_site1/rejoin_waiting

That is the slow corner's hold of ``rejoin_waiting`` (-0.190 ns against a
budget of -0.150 ns), which no budget view carries: the slow view holds the
outputs' late side, and at the fast corner the group holds by 0.142 ns.
The setup groups that missed before now hold: ``line_request_valid``
(-0.209 ns on top-route-14), ``rejoin_waiting`` (-0.300 ns), and the inputs
with more room than before (``line_response_data`` +0.086 ns,
``csr_write_data`` and ``csr_valid`` above +0.1 ns).

The cost is in hold cells. The census of top-route-15 counts 976 hold
buffers against 695 in top-route-14 (15,253 cells against 14,795, both
within the 15,500 goal); the other classes barely moved (placement
repeaters 3,064, fanout 979, wire 258, ``repair_antennas`` diodes 737,
ties 471). Removing the hold buffers in a session as above leaves 479
endpoints that miss (411 in top-route-14): the fill inputs now miss by
0.146 ns on average (0.066 ns before, the same 139 ends), the registers
clocked more than 0.15 ns after their launch grew from 62 to 83 and the
SRAM pins from 51 to 63. The site outputs are not among them, with the
budget views or without. The top's tree came out with more spread at the
fill port (port skew 0.324 ns at ``u_fill_queue.input_data[63]``, 0.219 ns
on top-route-14), which the hold repair pays for; the budget views change
the placement that the tree is built on, but the tree itself was not
examined further in this session.

``signoff run signoff/ravine_mlr.toml --release`` on top-route-15 in the
same clone at ed7453a::

    SIGNOFF PASS ravine_mlr: 30 passed; not applicable: lock, frozen, rebuilt, faults

The fifth build of the top (top-route-16)
-----------------------------------------

top-route-15's one miss was a side that no view carried. Read against its
routed database with the slow budget view as the slow corner's late
library and a second slow view with the outputs' early side as its early
one, the slow corner's hold shows one miss, ``u_rejoin_controller.waiting[1]``
behind ``u_site1/rejoin_waiting`` at -0.078 ns, and the formatter outputs
at +0.035 ns and more. The site's flow now writes that view
(``ravine_site_slow_early``) and the top's flow reads it for the slow
corner's early delays (specification, Site port budgets: Budget views).

The first full attempt (a clone of c354375 with that change, commit
1a086c1's flow files, 8 threads)
rebuilt the site identically (``eco.def`` md5 da4c5893…) and the top
identically up to detailed routing (its global route and routing reports
are byte for byte top-route-15's), since only the ECO's extracted timing
showed the slow corner's miss (-0.120 ns in its first round). Its ECO
then stopped after 11 rounds on one fanout miss::

    Error: eco.tcl, 744 after the ECO: 1 new pins over a limit, such as {fanout14843/X (max_fanout)}

A session on the last routed round's database showed the cause:
``fanout14843`` drove 8 cells and ``ANTENNA_722``. Each func round's
``repair_design`` had moved the 8 loads of a net at 8 loads and one diode
behind a new buffer (``fanout14829``, ``14839``, ``14841``, ``14843`` on
``csr_address[1]``), and the next antenna repair gave the new net a diode
of its own, so the chain grew by one buffer a round until the rounds ran
out. The ECO now splits such a net instead, where the diodes alone put it
over the limit: the farther half of its cell loads goes behind an
``sg13g2_buf_4`` at their centre (``eco_split_buffer``; a trial on that
database left 4 loads and the diode on the driver's net and 4 behind the
buffer, and no fanout miss). Splitting had to count each net once, since
the misses come a row a corner; the first trial split the same net twice.

The ECO was run again from the routed database with the flow files of
commit 750f079 (the site's ECO reran on the changed script and came out
identical). It took 11 rounds and split
19 nets, among them a bank read data net with 4 loads and 6 diodes and a
wire repeater's net with 2 loads and 8 diodes; it ended with setup
+0.006 ns, hold +0.013 ns (fast) and +0.047 ns (slow, against the early
view), no limit miss and no router marker. ``make signoff`` in the same
clone then passed whole (exit 0)::

    SIGNOFF PASS ravine_site: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ravine_mlr: 30 passed; not applicable: lock, frozen, rebuilt, faults

and every own check passed: scan flush (40 chains), reset simulation,
trunks (448 site nets, 16 top nets), floorplan targets, current density
(site 0.550, top 0.678 at VDD Metal1 (4678.32, 419.58) um), flat timing
(func slow setup +0.199 ns, fast hold +0.013 ns, shift met, no boundary
miss) and the site budgets::

    site_budgets: every judged group holds its budget

The group that missed now holds with room: the slow corner's hold of
``rejoin_out`` at +0.285 ns over its budget in both modes (-0.040 ns on
top-route-15), and at the fast corner +0.265 ns. The closest groups are
the formatter outputs' slow hold (+0.077 ns func, +0.069 ns shift) and
the fill port's setup into the sites (``line_response_data``).

.. list-table:: The top, top-route-15 and top-route-16 (sign-off figures)
   :header-rows: 1

   * - Figure
     - top-route-15
     - top-route-16
   * - Routed cells (goal at most 15,500)
     - 15,253
     - 15,211
   * - Peak power (goal at most 176.2 mW), clock
     - 175.66 mW, 8.13 mW
     - 175.70 mW, 8.13 mW
   * - Setup, func, slow; shift, slow
     - +0.106 ns; +22.281 ns
     - +0.199 ns; +22.171 ns
   * - Hold, fast, func; shift
     - +0.013 ns; +0.013 ns
     - +0.013 ns; +0.013 ns
   * - Port skew, func, slow: clk, axi_clk
     - 0.324 ns, 0.154 ns
     - 0.327 ns, 0.154 ns
   * - IR drop, VDD
     - 0.531%
     - 0.531%
   * - Current density, worst ratio (own check)
     - 0.670
     - 0.678
   * - Hold buffers (census)
     - 976
     - 984
   * - Site budget groups that miss (own check)
     - 1 (``rejoin_out`` hold at slow, -0.040 ns)
     - 0

The census of top-route-16 (``make cell-census``, with the new
``eco_split_buffer`` class) against top-route-15: hold buffers 984 (976),
``place`` repeaters 3,064 (3,064), ``fanout`` repeaters 970 (979),
``wire`` 253 (258), ECO repeaters 91 driver and 78 load buffers and 19 split buffers,
``repair_antennas`` diodes 672 (737), ties 471 (471). One hold buffer answers
the budget: ``hold14725`` on ``u_site1/rejoin_waiting`` ahead of
``u_rejoin_controller.waiting[1]`` (traced from each site's two rejoin
outputs in both databases; top-route-15 has none on them). The other
hold buffers' causes were not grouped again for this build.

``signoff run signoff/ravine_mlr.toml --record`` in the same clone then
wrote top-route-16's figures to ``runs/signoff.csv``::

    SIGNOFF PASS ravine_mlr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

IR drop at 1.25 times the peak: 0.531% on VDD (at ``u_site3``) and 0.490%
on VSS (at ``u_site0``), against 1.2%.

drc with the kit's extra rules
------------------------------

``make drc-extra-top`` on top-route-14's GDS (the work tree's build, sites
read as checked macros from the kept copy of the site's sign-off report):
``PASS drc 3 of 3 items passed, 5928 s``.

On top-route-15's GDS (its build kept aside, in a clone of c354375 with
the site's kept report): ``PASS drc 3 of 3 items passed, 6208 s``, 862
KLayout rules, 0 markers; the sites and the kit's SRAMs were read as
black boxes and density was not checked.

On top-route-16's GDS (the same clone's build, with the site's kept
report): ``PASS drc 3 of 3 items passed, 5997 s``, 862 KLayout rules,
0 markers; the sites and the kit's SRAMs were read as black boxes and
density was not checked. The report databases of both runs (nine a run)
hold no marker at all.

The release runs
----------------

``signoff run --release`` on both levels in the same clone at 875e31f
(the commit that records top-route-16's figures and leaves the flow as
750f079 had it)::

    SIGNOFF PASS ravine_site: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ravine_mlr: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check does not apply in a clone outside the project folder;
``signoff lock`` in the project folder at 875e31f: ``LOCK PASS``. A clean
clone of 875e31f ran CI's ``.ci/run`` with an empty HOME: exit 0, 17 min 20 s.

Open
----

* Release 1.3's ``make signoff`` ran in a clone whose build folder held
  top-route-15's stages; a run from an empty build folder at 750f079 was
  not made.
* Hold buffers: 984 on top-route-16 (976 on top-route-15, 695 on
  top-route-14, 1,242 in release 1.2); the causes by group are listed
  above for top-route-14 and 15, and the fixes that follow from them (the
  AXI ports' clock without the divider's lag, the queues' gated branches,
  the fill input registers' clock) were not made. Hold is met with them.
* The top's antenna repair stacks diodes on some nets (up to 8 on a wire
  repeater's net with 2 loads in top-route-16); the ECO splits the nets
  that the diodes put over the fanout limit, but why the repair adds that
  many was not examined.
