site-route-7: the site flow on a new machine, stopped in its ECO
================================================================

site-route-7 is the site flow of commit 9de3a43 on 8 threads, from
synthesis, in a new build folder: the machine that held every earlier
build had been shut down and replaced. The ECO script carried the change
that buffers a far load pin beside itself (see the specification, Routing
and ECO), which took no action in this run.

Stages
------

Synthesis, placement, the tree (35 s), global route (107 s) and detailed
route (390 s, 0 router markers) ran without a stop. The routed database is
not site-route-6's: the ECO's first round measured setup -0.083 ns at the
slow corner on it, where site-route-6's first round measured +0.045 ns on
inputs that differ only in the ECO script. Why the same inputs routed
differently on this machine was not examined.

ECO::

    round  mode  setup (slow)  hold (fast)  limit misses  change
    1      func  -0.083 ns     +0.017 ns    2 (fanout)    2 fanout buffers, 3 cells resized by setup repair, 13 nets, 0 markers
    2      func  +0.124 ns     +0.017 ns    1 (fanout)    stopped in repair_design

Round 2 stopped with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    '_07820_/Y' and net '_02622_' at grid (694800, 25200): found route to
    1 pins, expected 2

``_07821_``, a load of that net, was resized in round 1 (``sg13g2_nor3_1``
to ``sg13g2_nor3_2``). Round 2's incremental global route takes the guides
stored in round 1's database, and those of ``_02622_`` do not reach the
resized cell's pin C (EST-0026, missing route to pin ``_07821_/C``; 13 pins
in all, among them an antenna diode's and the clock gates' outputs). A full
``global_route`` in the same session before the incremental one leaves the
same 26 warnings; with the guides cleared first, the estimate
that follows reported that no global route existed (EST-0005). The fix is
open. site-route-6 never met this, since its round 2 had no miss and so no
call of ``repair_design``.

Load-side buffers under stress
------------------------------

One ECO round on site-route-7's routed database, with the func constraints
and a design slew limit of 0.30 ns, took the new path: 10,396 misses,
buffers beside drivers and far loads (``repair_design`` then counted
about 2,900 nets more than in the flow's own round), then ``repair_design`` (475 slew misses, 86 buffers,
418 cells resized). Legalization of the changed cells then left six
overlaps among the read data flip-flops of the fail log's RAM and stopped
the round (DPL-0033). That limit is far tighter than any of the design's,
so the run shows only that the path runs up to legalization, not that it
repairs a single far pin, which stays to be seen on the top.

Nothing of this run was signed off; the site's sign-off figures stay those
of site-route-6.
