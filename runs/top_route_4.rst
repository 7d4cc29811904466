top-route-4: the read flip-flops beside the bank pins, a second repair pass, and the top's first pass through detailed routing and sign-off
===========================================================================================================================================

top-route-4 is the flow of commit d3ec843 on 8 threads, with the site views
of site-route-4 (RTL of f0b5037), started from synthesis.

Changes since top-route-3
-------------------------

* Each bank's 64 read data flip-flops are fixed in the two rows beside its
  pin edge (commit 8e46674).
* The top's global-route stage repairs a second time after the legalizer
  has placed the first pass's buffers; setup repair in that pass may not
  remove buffers.
* Each call of the top's detailed router stops after its iteration 4 (five
  iterations), markers or not, and every iteration writes its marker
  report.
* The views are site-route-4's, so that the top's ``levels`` check can see
  the site's passing run on the GDS that the top uses.

Placement, tree and global route
--------------------------------

::

    ravine_mlr                   placement    tree       global route
    cells                        13,843       15,679     17,613
    utilization                  57.6 %       58.0 %     58.2 %
    setup WNS (slow)             -0.283 ns    +0.360 ns  +0.087 ns
    setup TNS (slow)             -0.573 ns    0          0
    hold WNS (fast)              -0.310 ns    +0.017 ns  +0.034 ns
    hold TNS (fast)              -90.275 ns   0          0

Placement is with ideal clocks and before hold repair; the global-route
column is after both repair passes, on the global route's parasitics. The
first global route had no overflow after 26 rip-up iterations at 23.30%
usage of the derated resources. The second pass found 5 slew misses and 3
hold misses and repaired them. The global route was run twice, the first
time before the detailed router's cap and marker reports were added to the
route stage, and both runs gave the same report.

After both passes, and after the antenna repair that follows them, the
global route's parasitics still put seven pins over their slew limit and one
over its capacitance limit::

    place14611/A                                              2.51   3.42 ns
    ANTENNA_28/A                                              2.51   3.42 ns
    u_pattern_memory.g_bank[1].u_vector0.u_macro/A_DIN[33]    0.38   0.90 ns
    u_pattern_memory.g_bank[1].u_vector0.u_macro/A_DIN[36]    0.38   0.65 ns
    u_pattern_memory.g_bank[0].u_vector0.u_macro/A_DIN[41]    0.38   0.51 ns
    u_pattern_memory.g_bank[1].u_vector0.u_macro/A_DIN[46]    0.38   0.41 ns
    u_pattern_memory.g_bank[1].u_vector0.u_macro/A_DIN[44]    0.38   0.40 ns
    g_bank[0].u_vector0.read_data[52]$_DFF_P_/Q (capacitance) 0.60   0.62 pF

The first two are the far loads of a read data flip-flop of bank 0 (fixed at
x 3670 um) whose net runs about 1 mm to a repeater at x 4650 um in the south
band; the write data pins are the far ends of 1 mm wires from one
``sg13g2_buf_8``, as in top-route-3. They go to the ECO stage.

Detailed route
--------------

The detailed route started from that global route at 17:15 on 8 threads and
ended after 2 h 26 min. Each call of the router ran its iterations 0 to 4
(``-droute_end_iter 4``); the antenna check then found 78 nets, repair added
115 diodes and the router ran again, then 11 nets and 23 diodes, and after
the third call no antenna violation was left::

    call                 iteration 0   1       2       3       4      time
    first                28,735        7,227   6,392   1,231   893    67 min
    after 115 diodes      7,526        3,350   3,212   1,953   1,780  42 min
    after 23 diodes       3,643        2,748   2,743   2,608   2,493  28 min

Each antenna round removes and puts back the fill and starts the router
again from the routed database, and with five iterations a call it left more
markers than it found. The routed database has 2,493 markers
(``scripts/marker_map.py`` on the last report)::

    835 short on Metal2         417 spacing on Metal2
    385 short on Metal4         109 spacing on Metal4
    327 short on Metal3          41 spacing on TopMetal1
    283 short on Metal5          34 spacing on Metal3
     16 short on TopMetal1       33 spacing on Metal5
     13 others (Metal1, Via4)

    x 4600-4650 um, y 450-500 um   1,744   (Metal2 1,025, Metal3 314, Metal4 248)
    x 4550-4600 um, y 450-500 um     162
    x 4600-4650 um, y 400-450 um      95
    x 4650-4700 um, y 450-500 um      77
    x 3150-3200 um, y 200-450 um     243   (five tiles over bank 0, Metal4 and Metal5)

70% of them lie in one 50 um tile, the arbitration region's south end over
the fill gap's north mouth, on the supply rails and the request queues'
address nets; the next group crosses bank 0's lower macro on Metal4 and
Metal5 beside its supply straps.

ECO, extraction and views
-------------------------

The ECO stage ran with its repair left out (``ECO_REPAIR=0``, commit
5df7fcf): with 2,493 markers open, each ECO reroute would have reopened
them all. The routed database passed through. On its own extraction, wire
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one::

    ravine_mlr routed, extracted, func.sdc
    setup WNS (slow)             -1.754 ns, TNS -12.367 ns
    setup WNS (fast)             +1.405 ns
    hold WNS (fast)              -0.112 ns, TNS -0.240 ns
    hold WNS (slow)              +0.086 ns
    pins over a limit            249 slew, 270 capacitance, 3 fanout

The global route's estimate had put setup at +0.087 ns with eight pins over
a limit. The worst path runs from ``g_queue[3]``'s head address to an
address pin of ``g_bank[0].u_vector0``, where one ``sg13g2_buf_2`` drives
0.624 pF; the extraction puts far more capacitance on the channel's long
wires than the estimate that repair worked from. The report stage, GDS and
the hand-off views (LEF, Liberty a corner, netlist) were written from this
database.

.. image:: ravine_mlr_routed.png

Sign-off
--------

``signoff run signoff/ravine_mlr.toml`` on the ECO's database and the GDS
streamed from it, with site-route-4's views and its passing run, in both
modes (8 jobs, 26 min). The first run ended SIGNOFF FAIL. Passed: lock, size, design, equiv, rtl, placement,
parasitics, corners, grid, constrained, exceptions, sdc, antenna, bench,
coverage, macros, gatesim, power, ir, mutants, levels and goals. Failed::

    slack        setup func slow -1.7537 ns (20 of 5,275 endpoints, 12.37 ns in all),
                 g_queue[3] head_address[1] to g_bank[0].u_vector0 A_MEN;
                 hold func fast -0.11209 ns (3 bank address pins);
                 hold shift -0.44594 ns (fast), removal shift -0.22677 ns (fast, 29 endpoints),
                 from s_axi_aresetn
    electrical   slow: 249 pins over slew (worst wire17205/A 3.842 ns, limit 2.507),
                 270 over capacitance (worst a bank 1 read data flip-flop, 984.8 fF, limit 600)
    clocks       slew at typ 466.27 ps (limit 150), 3 of 1,864 clock pins
    routing      2,493 router markers, 192 shorts
    drc          124 markers: M2.b 80, M4.b 13, M3.b 11, TM1.b 8, M5.b 6, M2.a 3, M4.e 2, M5.e 1
                 (the kit's extra rules left out, over 10,000 cells)
    lvs          23 shorts
    structure    s_axi_bresp[0] and s_axi_rresp[0] constant, not listed
    crossings    117 unlisted in func
    record       no row in runs/signoff.csv

    ir           VDD 1.0995% (13.2 mV, in site 0), VSS 0.761% (9.1 mV, in site 3), limit 1.2%
    power        130.0 mW, 108.0 mW of it in the sites and banks

The structure and crossings misses were the configuration's: the slave
answers OKAY or SLVERR only, so bit 0 of each response is constant, and
``related_clocks`` stood under ``[vars]``, where it was read as a variable,
so every registered level between ``clk`` and ``axi_clk`` counted as a
crossing; the top's scan inputs, which go straight to the sites' scan
inputs, needed an entry for func. With the configuration mended,
``--only structure,crossings`` passed both. The run was then repeated in
full with ``--record`` on the mended configuration and the pending list (8
jobs, 27 min): SIGNOFF OPEN, 24 checks passed, and routing, drc, lvs, slack,
clocks and electrical open, each with its row in the pending list and the
same figures as the first run. Its 18 figures are in ``runs/signoff.csv``.

Our own checks on the routed top
--------------------------------

* ``scripts/scan_flush`` on the top's hand-off netlist with site-route-4's:
  40 chains, 14,240 of 14,240 flip-flops on passing chains.
* ``scripts/check_targets.tcl``: all 38 targets met; the read data
  flip-flops lie at most 15.7 um from their pins.
* ``scripts/check_trunks.tcl``: 48 layer violations on 18 trunk nets,
  Metal2 and Metal3 pieces and vias near the trunk buffers; no width or
  spacing violation.
* ``scripts/check_em.py`` on the sign-off run's currents at 1.25 times: 14
  segments over the limit, all VDD Metal5 straps (1 um wide) north of site 1
  (x 2750 to 2795 um) and site 3 (x 8300 to 8345 um), worst ratio 1.454
  (1.018 mA); worst of the other layers VDD Metal1 cell pin 0.926,
  TopMetal2 0.680, TopMetal1 0.457.
* ``scripts/flat_timing.sh`` with both levels' sign-off netlists and
  extraction::

    case        setup (ns)   hold (ns)   misses                 site clock pins
    func slow   -1.754       +0.086      setup: 19 top, 16 site  1.973 to 2.056 ns
    func fast   +1.405       -0.112      hold: 3 top             0.790 to 0.810 ns
    shift slow  +20.833      -0.433      hold: 1 top
    shift fast  +26.292      -0.446      hold: 36 top

  At the slow corner in func, paths into the sites have -0.250 ns and paths
  out of them -0.340 ns.

  Inside the sites setup is +0.202 ns and hold +0.022 ns. The site pins'
  clock arrivals, within 2 ps after the tree, are 83 ps apart on the routed
  and extracted trunk.

A trial not kept: a free site each side of every cell
-----------------------------------------------------

In a probe of top-route-3's global route (6 threads, stopped after its
second iteration), 940 of the detailed router's 7,033 markers lay in the
four 50 um tiles around the fill gap's north mouth (x 4550 to 4700 um, y 400
to 500 um), most on Metal2; the next were at the crossbar's ends (x 3100 and
6150 um). On top-route-4's global route the cells in those tiles cover 90% and more
of their rows' area (cells counted by their centre), against 22% for the
arbitration region as a whole: the arbiters and request queues crowd its
south end, beside the gap that brings the fill bus up from the south band,
and repair and hold buffers fill what is left. A placement with one free
site each side of every cell (``set_placement_padding`` for the legalizer;
with the global placer's own padding its timing-driven rebuffering stopped
on RSZ-2008) brought three of the four tiles at y 450 to 500 um below 85%,
but the fourth held 93%, and the tiles below them, whose two rows by the
bank pins hold the fixed read flip-flops, stayed at 85 to 98%. Its global
route ended at -0.316 ns setup (TNS -1.418 ns), -0.175 ns hold and 28 pins
over a slew limit. It was not taken further.

A second trial, in a scratch build of the same netlist and views, cut the
rows over the arbitration region's width from the two rows by the bank pins
up to 90 um above the channel's south edge, and started the region there.
Its placement moved the crowd north with the region: the tiles at y 500 to
550 um held 93 and 95% (setup -0.354 ns with ideal clocks, +0.113 ns after
the tree). It was stopped before its global route. What spreads the
arbitration logic is still open: the cells follow their nets to the fill gap
and to the sites' buses in the south band, whatever the region's bounds.

Where the cells come from
-------------------------

The specification planned about 68,000 cells: 14,400 in each site and
10,700 in the top's own logic. The routed databases hold 17,186 cells in a
site and 17,751 at the top, 86,495 in all, counting every standard cell but
fill (the count of the stage reports and of the sign-off's ``placed_cells``).
``scripts/cell_census.tcl`` sorts every instance of a database by the step
that made it, from the names and masters that each step of the flow gives
its cells, and fails on an instance that fits no class. It ran on the ECO
databases of site-route-4 and top-route-4, with the working tree of commit
2a3c6ad, in about 7 s a level::

    VIEWS=build/ravine_site/views.tcl DB=build/ravine_site/eco.odb \
      SYNTH_STAT=build/ravine_site/synth_stat.txt \
      openroad -no_init -exit -threads 4 scripts/cell_census.tcl
    VIEWS=build/ravine_mlr/views.tcl DB=build/ravine_mlr/eco.odb \
      SYNTH_STAT=build/ravine_mlr/synth_stat.txt \
      openroad -no_init -exit -threads 4 scripts/cell_census.tcl

Every instance of both found a class (``CENSUS PASS``). The synthesized
logic is the netlist's flip-flops, clock gates and gates, with its buffers
removed at the floorplan; its counts equal the synthesized netlist's kind
for kind. Everything else was added by the flow.

=======================================================  ========  ========  ==========
Origin                                                   one site  top       all levels
=======================================================  ========  ========  ==========
synthesized flip-flops (all scan flip-flops)             3,094     1,864     14,240
synthesized clock gates                                  43        22        194
synthesized gates                                        7,840     3,991     35,351
tie cells, one a tied pin                                2,398     3,256     12,848
port buffers (``buffer_ports`` and ``scan_mode``)        300       578       1,778
scan chain port buffers                                  16        16        80
``place`` repeaters (timing-driven global placement)     1,230     3,273     8,193
``fanout``, ``wire``, ``max_cap``, ``load_slew``         571       1,282     3,566
``rebuffer`` (setup repair)                              30        2         122
clock tree builder, leaf and branch buffers              815       638       3,898
clock trunk buffers                                      429       16        1,732
bank clock buffers and clock delay cells                 0         14        14
hold buffers                                             376       1,242     2,746
antenna diodes                                           44        1,557     1,733
all cells                                                17,186    17,751    86,495
=======================================================  ========  ========  ==========

In the site the trunk buffers are the tree builder's on nets with the trunk
rule (395 buffers and 34 of its delay buffers); at the top they are the site
trunk's 15 repeaters and the logic tap's root. The top's 1,557 diodes are
1,268 at the sites' pins, placed by the global-route stage, and 289 from
antenna repair. The one cell of the site's ECO (``fanout7773``) counts
with the ``fanout`` repeaters.

The same script on each stage's database shows where the count grows::

    database        stage                                   site     top
    2_floorplan     synthesis buffers out, ties split     13,383   9,141
    3_2_scan        global placement, port buffers, chains 14,923  13,002
    3_place         repair_design                         15,493   13,843
    4_cts           trees, trunk, hold repair             17,062   15,679
    5_1_grt         repair on the global route, diodes    17,175   17,613
    final           antenna rounds of detailed routing    17,185   17,751
    eco             ECO stage                             17,186   17,751

Synthesis gave 11,858 cells a site (879 of them buffers) and 6,948 at the
top (1,069 buffers), 54,380 in all, and the logic that remains of it is
49,785 cells (the sign-off's ``all_levels_cells``), 27% under the plan. The
flow adds 36,710 cells, 42% of the routed count. Three groups make most of
it:

* Tie cells: ``repair_tie_fanout`` gives every tied pin a tie cell of its
  own. Each flip-flop without a reset has its RESET_B tied high (1,986 of
  the site's 3,094 flip-flops, 1,597 of the top's 1,864), and each SRAM's
  BIST, bit mask and delay inputs are tied (412 ties in a site, 1,656 at the
  top, 207 a bank macro).
* Repeaters: global placement's timing-driven rebuffering keeps its
  ``place`` buffers (1,232 in the site and 3,275 at the top after
  placement). At the top repair adds 830 ``wire`` repeaters on the long
  channel and south-band wires, 382 of them on the global route.
* Clock and hold: a site's tree has 1,244 buffers for 3,094 flip-flops at 8
  sinks a leaf, and hold repair adds 376 buffers a site and 1,242 at the
  top.

The synthesized logic by unit, as the census prints it (a gate counts
with the first named register, clock gate or macro that it feeds), at the
top::

    unit                       scan ff  plain ff     gates clk gates     total
    g_queue                        140         0       213         8       361
    u_axi_reset_sync                 2         0         0         0         2
    u_axi_slave                    126         0       159         4       289
    u_core_reset_sync                2         0         0         0         2
    u_fill_queue                   281         0        11         2       294
    u_line_arbiter                  16         0        96         0       112
    u_line_crossbar                600         0      2640         4      3244
    u_pattern_memory               512         0       249         0       761
    u_register_bridge               92         0       362         2       456
    u_registers                     77         0       226         2       305
    u_rejoin_controller             16         0        35         0        51
    all units                     1864         0      3991        22      5877

and in a site::

    unit                       scan ff  plain ff     gates clk gates     total
    u_compare                       58         0       276         0       334
    u_drive                        152         0      1269         3      1424
    u_fail_log                     378         0      1539        18      1935
    u_prefetch                    2070         0      1653        15      3738
    u_registers                    140         0       934         1      1075
    u_reset_sync                     2         0         0         0         2
    u_sequencer                    139         0      1383         2      1524
    u_skew                         155         0       786         4       945
    all units                     3094         0      7840        43     10977

The specification's Sizing section now gives the routed counts as the
planned size. Nothing was removed or added to reach a count.

The census was seen to fail twice. On a copy of site-route-4's ECO database
with one ``sg13g2_buf_1`` added under the name ``stray_buffer`` it printed
``CENSUS FAIL: 1 instances in no class, such as: stray_buffer
(sg13g2_buf_1)`` and exited with 1. With a line ``oops a stray line`` added
to the site's synthesis statistics it stopped with ``unparsed line '    oops
a stray line'`` and exited with 1.
