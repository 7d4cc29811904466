top-cts-1: the top with the routed site's views, its trunk and trees, and a global route that did not converge
============================================================================================================

This run took the top (commit bad1393, with the site views of site-route-3)
through synthesis, floorplan, placement with its scan chains, the clock trunk
and trees, and into global routing, on 8 threads. Global routing did not
finish; see below.

Placement and the memory channel
--------------------------------

With the units left free, the placer pulled each site's request queue down
beside its site, and the path from a queue's head through the four bank
arbiters and back to the queue crossed the die twice (-1.440 ns with ideal
clocks, on the placed site's views). A placement region over the channel
between the bank rows then held the queues, arbiters and crossbar registers
(1,464 cells) there, and placement read -0.042 ns. But synthesis names only
registers, so the gates between them stayed outside the region and were
pushed into the gaps between the macros and the north margin. A global route
of that placement without rip-up iterations had 88,264 overflows, half of
them in cells with no capacity over the site and macro rows.

The region now also holds the pattern memory's read registers and every gate
in the input cones of its registers and of the bank macros (4,144 registers
and 3,199 gates). The same route without iterations then had 33,405
overflows, and placement read -2.777 ns, on paths from a queue's head
through the arbiters to a bank macro's enable on the far side of the
channel.

::

    ravine_mlr placement
    cells                        13206 (4073 buffers, 256 inverters)
    flip-flops                   1864
    macros                       12, 5028853 um2
    die                          9270.24 x 1001.70 um
    utilization                  57.5 %
    setup WNS (slow)             -2.777 ns, TNS -45.592 ns
    hold WNS (fast)              -0.380 ns, TNS -98.396 ns

    scan: chain 0 to 6 on clk, 248 flip-flops each
    scan: chain 7 on axi_clk, 128 flip-flops

Clock trunk and trees
---------------------

::

    site clock pin arrivals (slow, late)
      u_site0/clk  2.364 ns
      u_site1/clk  2.364 ns
      u_site2/clk  2.363 ns
      u_site3/clk  2.363 ns
    site registers (pin + 1.651 ns)  4.015 ns
    top registers, mean           3.863 ns
    AXI registers, mean           3.943 ns
    trunk nets                    396

The four site pins are within 1 ps of each other. An earlier tree of the top
clocked the bank macros 2 ns before the top's registers, because the tree
builder put them on a short tree of their own, and every address path lost
those 2 ns (-2.24 ns after repair). Each macro now gets delay cells of its
own. After the tree and repair the design reads:

::

    ravine_mlr clock tree
    cells                        15460 (6326 buffers, 256 inverters)
    utilization                  58.0 %
    setup WNS (slow)             -2.193 ns, TNS -24.111 ns
    hold WNS (fast)              0.014 ns, TNS 0.000 ns

The worst paths end on the enable of a request queue's clock gate. A clock
gate sits near the root of its branch, so its clock comes 1.2 ns before the
queue's registers, and the enable is the queue's pop, which waits for all
four bank arbiters across the 3.3 mm channel. Setup repair also strung 41
``sg13g2_buf_1`` in series on an arbitration net in an earlier pass of this
stage (4.3 ns on one path); such runs are now taken out after repair, and
none formed in this pass.

The buffers and delay cells that our trunk script adds drove nets of their
own name, which Verilog does not allow (the scan flush ran on a copy with
the 29 instances renamed). The script now names the nets apart; a rerun of
the tree stage on commit ea3874d gave the same figures and no such name. The
macros' alignment overshoots: one ``sg13g2_dlygate4sd3_1`` on a macro's
clock pin adds about 1 ns, so six of the eight macros end 0.41 to 0.56 ns
ahead of their target and two within 0.07 ns. The guard added in ea3874d
(no cell for a gap under half of 0.6 ns) changed nothing in that rerun. A
shorter delay cell for the last step would align them closer; that is not
done.

Global route
------------

The global route stage started at 01:44 and had not finished its first
global route, 50 rip-up iterations at about 35 s each, after more than an
hour. A separate route of the same database without iterations ended with
these overflows (Metal2 0.65, Metal3 0.5, the rest 0.15):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          311641         53643           17.21%             0 /  7 / 5057
    Metal3          677269        248723           36.72%            10 /  1 / 16546
    Metal4          785311         70388            8.96%             1 / 12 / 8618
    Metal5         1194199        308118           25.80%            14 /  1 / 1520
    TopMetal1         155675         37713           24.23%             0 /  5 / 1664
    Total          3124095        718585           23.00%            25 / 26 / 33405

Most of the horizontal overflow lies in cells with no horizontal capacity,
inside the sites and over the lower bank row, where Metal1 to Metal5 are
blocked and TopMetal1 runs vertically only. The nets are the line buses to
the sites, the bank read data and the fill data. Not yet found: why the
iterations do not move them into the south and memory channels, which have
room.

Not run on the top: detailed routing, GDS, views, ``signoff run``, IR and
electromigration, flat timing on routed parasitics and the trunk and target
checks on a routed database. The scan flush passed on the post-tree netlist:
40 chains (7 of 248 on ``clk`` and 1 of 128 on ``s_axi_aclk`` at the top,
and the sites' 32), 14,240 of 14,240 flip-flops.
