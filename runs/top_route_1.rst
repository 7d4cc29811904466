top-route-1: the top with rows cut, placement regions and lower derating, through global and detailed routing
==============================================================================================================

This run took the top (flow of commit 0b8766a and the legalizer reach of
the commit that records this run, RTL unchanged since f0b5037) from
synthesis through detailed routing on 8 threads, with the site views of
site-route-3. The site was not run again: its flow files changed only in
ways that do nothing where there are no regions, but that has not been seen
in a run.

What stopped top-cts-1
----------------------

top-cts-1's global route did not converge. Its placement had 818 cells above
the blocks, where the supply taps are, and 744 repair buffers in the gaps
beside the bank columns: the fill queue's write registers, repair buffers
and 176 clock buffers. Above a bank macro only TopMetal1 runs north and
south, so each of their nets crossed a bank row there. The regions were the
cause of most of it: the legalizer keeps every cell that is not a member out
of a region, so the channel's repair and clock buffers were pushed out over
the macros. The channel's clock tree nets also carried the trunk's rule and
layers, Metal4 and Metal5, and found no Metal4 over a macro.

Changes
-------

* Rows are cut above the blocks and in the gaps beside the bank columns.
  The global placer counts every placement blockage against each region
  (GPL-0301, 552% utilization), so rows are cut instead of blocked.
* Regions: request queues and arbiters in a 240 um box in the middle of the
  channel; the crossbar's output stages of sites 0 and 1 in a 200 um box at
  the channel's west end and those of sites 2 and 3 at its east end; bank
  read registers and the rest of the crossbar between them. Each takes the
  gates of its registers' input cones. The regions are removed after global
  placement.
* The top's trunk, with its rule, ends at the logic tap's root buffer.
* Global-route derating at the top: Metal2 0.5, Metal3 0.25, Metal4 0.1,
  Metal5 0.05, TopMetal1 0.1. With the site's figures (0.65, 0.5, 0.15)
  2,580 overflows were left after 20 rip-up iterations, and with 0.3 on
  Metal3 and 0.1 on Metal5, 32 after 50, each one track short in a column of
  cells in the crossbar's end regions.
* The legalizer after global-route repair may move a cell 1000 um across
  and 400 um up or down: repair put 55 repeaters on wires over the blocks,
  out of its default reach.

::

    ravine_mlr                   placement    tree       global route
    cells                        13890        16035      17934
    utilization                  57.6 %       58.1 %     58.3 %
    setup WNS (slow)             -0.114 ns    -0.027 ns  +0.012 ns
    setup TNS (slow)             -0.196 ns    -0.027 ns  0
    hold WNS (fast)              -0.380 ns    +0.022 ns  -0.685 ns
    hold TNS (fast)              -97.963 ns   0          -4.244 ns

Placement is with ideal clocks and before hold repair. Global-route figures
are after its repair. Before that repair, on the global route's parasitics,
setup read -5.554 ns.

Clock trunk and trees
---------------------

::

    site clock pins (slow, late)  2.414, 2.412, 2.402, 2.400 ns
    site registers                4.058 ns
    top registers, mean           3.886 ns
    AXI registers, mean           3.953 ns
    bank macros, mean             3.335 ns
    trunk nets                    18

The four site pins are 14 ps apart. The trunk is 18 nets, from ``clk``
through the root, the repeaters and the buffers under the site pins, and the
logic tap's delay cells.

Global route
------------

The first global route reached no overflow after 28 rip-up iterations
(13 min). Usage was 22.9% of the derated resources. Repair then added 385
buffers for 259 slew and 238 capacitance misses, 3 for setup and 17 for
hold, and 1,268 diodes went beside the sites' pins.

The hold miss after repair (-0.685 ns, fast corner) is on a bank macro's
address: the clock pin of ``g_bank[3].u_vector0`` has a slew of 0.89 ns
against the macro's 0.38 ns, which raises its hold time to 0.99 ns. Its
clock net is not repaired by ``repair_design``. The tree builder hangs the
macros' clock pins on leaf buffers shared with other sinks, far from the
pins: ``g_bank[3].u_vector0``'s leaf buffer stands at (4981, 212) um, 885 um
west of and 200 um below its pin, with four more loads. Only
``g_bank[2].u_vector0`` has a delay cell of its own at its pin. Each macro's
clock pin needs a driver next to it, for instance by taking the pins off the
tree before it is built and hanging each on a buffer of its own after. The scan mode net to the
four sites and the reset multiplexers' selects also keep slews of 4 to
5.4 ns against 2.51 ns, and one bank read register drives 12 loads against
a fanout limit of 8. These were left for an ECO on the routed database.

Checks on the global-routed database
------------------------------------

The scan flush on its netlist passed: 40 chains (seven of 248 flip-flops on
``clk`` and one of 128 on ``s_axi_aclk`` at the top, and the sites' 32),
14,240 of 14,240 flip-flops. The floorplan targets passed 34 of 38 (31 in
top-cts-1): the reset synchronizers are now below the bank block, but 15 to
17 read data flip-flops of each bank 0 and bank 3 macro lie up to 242.8 um
from their pins. The crossbar's end regions take the channel next to those
macros, and the bank read registers' region leaves them out. The bank read
registers of banks 0 and 3 belong in the end regions.

Detailed route
--------------

Detailed routing started from the global route at 08:07 and had not
finished when this record was written at 09:35, in its sixth iteration. Its
markers after each iteration:

::

    iteration   markers   wall time   CPU time
    0           25,806    13 min      55 min
    1            6,444    12 min      45 min
    2            5,886     9 min      36 min
    3            1,132    19 min      34 min
    4              754    14 min      16 min

    iteration 4 by kind   Metal2  Metal3  Metal4  Via4  Metal5  TopMetal1
    short                    218      95     108     0     129          0
    metal spacing            141      26      22     0       9          4
    cut spacing                0       0       0     2       0          0

From the third iteration on the router ran on little more than one of its
eight threads, so the markers that are left sit in few places. Where they
are was not read: the marker report is written at the end of the stage. The
crossbar's end regions, where the global route was one track short before
Metal3 and Metal5 were derated less, are the first place to look. The
database of the global route (``5_1_grt.odb``) is kept, and the next run
starts from it.
