top-route-2 and top-route-3: the bank clock pins, a repeater bound tried and dropped, and a global route with timing nearly met
============================================================================================================================

Both runs took the top on 8 threads from the same netlist (RTL of f0b5037)
with the site views of site-route-3, kept apart from the site's own build
so that the top stays on one set of views.

Changes since top-route-1
-------------------------

* Each bank clock pin gets an ``sg13g2_buf_4`` of its own beside it after
  the tree (5 to 8 um from the pin). The tree builder had hung the macros
  four to a leaf buffer, up to 1 mm away, which gave top-route-1's 0.89 ns
  clock slew at ``g_bank[3].u_vector0`` and its -0.685 ns hold miss. Tighter
  macro clustering did not help: with ``-macro_clustering_size 2`` and a
  30 um diameter the leaf buffers stayed 500 to 1000 um from the pins, and
  with a size of 1 the tree builder crashed (signal 11 in
  ``checkUpstreamConnections``).
* The read registers of banks 0 and 3 whose pins lie under a crossbar end
  region join that region (34 of them).
* Repair lifts the case analysis on ``scan_mode``, which left the scan mode
  net with 4 to 5 ns slews in top-route-1.
* Four rows are cut at both mouths of each gap beside the bank columns.

top-route-2: a bound on repeater spacing
----------------------------------------

top-route-2 (commits cc4b718 to 094083c) bounded the wire between
repeaters at 600 um, because 800 um write data wires from one buffer to two
banks kept 0.5 ns slews at the far macro whatever slew margin repair had.
Placement then added 6,871 buffers (24,255 cells after the tree, 59.7%).
The first global route ended with 53 overflows after 50 rip-up iterations,
all in one gcell row along the south mouth of the gap beside site 1, which
led to the rows cut at the gaps' mouths. The second reached no overflow
after 32 iterations, but its repair, still under the bound, rerouted a net
for every repeater it added and was stopped after 40 minutes. Without the
bound at global route, repair ended at -8.267 ns setup and -0.665 ns hold
with 96 slew misses: the channel's repeaters had spilled into the south
band, and the address of bank 3 ran from the middle of the channel down into
the band and back (0.73 pF on a ``nand3_1``). Its detailed route was
stopped at the start, and the bound was dropped.

top-route-3
-----------

top-route-3 is the flow of commit 5b2702d.

::

    ravine_mlr                   placement    tree       global route
    cells                        13891        16113      17980
    utilization                  57.6 %       58.1 %     58.3 %
    setup WNS (slow)             -0.325 ns    +0.147 ns  +0.229 ns
    setup TNS (slow)             -0.623 ns    0          0
    hold WNS (fast)              -0.374 ns    +0.018 ns  -0.012 ns
    hold TNS (fast)              -96.191 ns   0          -0.012 ns

Placement is with ideal clocks and before hold repair; the global-route
column is after its repair (before it, setup read -4.747 ns on the global
route's parasitics). The first global route had no overflow after 23
rip-up iterations, at 22.9% usage of the derated resources (top-route-1:
28 iterations). The one hold miss is a bank 0 address pin from the request
queue (-0.012 ns).

Clock trunk and trees, slow corner, late::

    site clock pins              2.394, 2.395, 2.394, 2.393 ns
    site registers (pin + 1.651) 4.045 ns
    top registers, mean          3.853 ns
    AXI registers, mean          3.934 ns
    bank macros, mean            3.449 ns
    trunk nets                   18

The four site pins are within 2 ps. The banks' clock buffers add about
0.15 ns, so banks 0 and 1 now come 0.29 to 0.57 ns later than the 0.6 ns
advance aims for, and get no delay cells.

After global-route repair six macro input pins are over their slew limit:
write data pins of banks 1, 2 and 3 (``g_bank[1].u_vector0`` ``A_DIN[34]``
0.83 ns against 0.38 ns, the worst) and one address pin of bank 3. Each is
the far load of a long wire from one buffer; repair does not split it.

``scripts/scan_flush`` on a netlist written from the global-route database,
with site-route-3's site netlist: 40 chains (39 on ``clk``, 1 on
``s_axi_aclk``), all 14,240 flip-flops on passing chains.

Detailed route
--------------

top-route-3's detailed route started from that global route at 13:26 on 8
threads. The router's marker counts after its first iterations::

    iteration     0        1       2       3       4     5     6     7
    markers       27,636   7,033   6,239   1,118   806   428   421   407
    top-route-1   25,806   6,444   5,886   1,132   754   672

After iteration 7 (about 2 h 5 min in) the markers were 313 on Metal2
(115 spacing, 198 short), 42 on Metal3, 30 on Metal4 and 22 on Metal5, and
each iteration took 10 to 12 minutes on little more than one thread. The
run was still in iteration 8 when it was stopped; its later iterations,
the ECO stage and everything after it were not reached.

Read data flip-flops beside their pins
--------------------------------------

On top-route-3's global route the read data flip-flops of banks 0 and 3
stood up to 162.2 um from their pins (17, 5, 18 and 7 beyond 50 um), so 4 of
the 38 floorplan targets failed. Commit 8e46674 fixes each bank's 64 read
data flip-flops in the two rows beside its pin edge. A trial of that
floorplan and placement in a scratch build (4 threads, same netlist and site
views) fixed all 512, and ``scripts/check_targets.tcl`` on the placed
database passed all 38 targets, the farthest read flip-flop 15.7 um from its
pin. Placement setup there read -0.152 ns with ideal clocks (top-route-3:
-0.325 ns). That floorplan has not been taken further.
