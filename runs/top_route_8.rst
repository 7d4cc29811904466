top-route-8: the same commit's top on this checkout's site, whose ECO stopped
=============================================================================

top-route-8 is the top flow of commit 0b1ce07 on 8 threads in this
checkout's build folder, started beside the release run as a second sample,
on site-route-8's views. site-route-8 and the release run's site differ
from the tree stage on (see site-route-8's record), so the two tops differ
from synthesis on.

Stages
------

Global route: overflow 0, 19.33% usage, setup -0.470 ns at the slow corner
and hold +0.029 ns at the fast one (the release run's top, top-route-7:
+0.048 and -0.047 ns). Detailed route ran to its end.

ECO, first attempt (the ECO script of 0b1ce07)
----------------------------------------------

Seven rounds, then the stage stopped::

    Error: eco.tcl, 650 after the ECO: 8 new pins over a limit, such as
    {ANTENNA_688/A (max_slew)} {ANTENNA_690/A (max_slew)}
    {eco_load_buffer13476/A (max_slew)} ...

The net was ``net9243``, a register bus bit (``csr_write_data[4]``) from an
``sg13g2_buf_4`` at x 5328 um into sites 2 and 3 at x 7548 and 8990 um:
1.0 pF and about 3.7 mm, whose far end extracted at 2.6 to 2.9 ns. Each func
round found slew misses at its far pins and put a buffer beside each, first
at the site pins, then at the antenna diodes that the reroute added and at
the earlier load buffers. A buffer there takes the same slew at its own
input, over the cells' 2.51 ns, so the misses came back on new pins. The
load-side rule was written for a bank pin whose limit (0.595 ns) lies far
below a buffer's.

ECO, second attempt (working tree after 47a88d8)
------------------------------------------------

The rule was narrowed: a far pin goes to its driver instead when its slew is
within 10% of the load buffer's own input limit (read from the slow
corner's Liberty: 2.5074 ns for ``sg13g2_buf_2``), when it is an antenna
diode's pin, or when it is the input of an earlier load buffer. The stage
was run again from the same routed database (44 minutes)::

    round  mode   setup (slow)  hold (fast)  change
    1      func   -0.314 ns     -0.001 ns    100 drivers and 73 loads buffered, 214 cells, 394 nets, 0 markers
    2      shift  +22.654 ns    -0.005 ns    5 cells, 10 nets
    3      func   -0.165 ns     -0.005 ns    5 drivers and 3 loads buffered, 33 cells, 60 nets
    4      shift  +22.540 ns    -0.003 ns    none
    5      func   -0.124 ns     -0.003 ns    2 loads buffered, 6 cells, 11 nets
    6      shift  +22.625 ns    -0.002 ns    2 cells, 4 nets
    7      func   +0.019 ns     -0.002 ns    measures only (three repair rounds used)
    8      shift  +22.628 ns    -0.002 ns    measures only

No slew or capacitance miss was left, but the stage stopped on 4 new fanout
misses (``place10666/X``, ``place9493/X``, ``wire11060/X`` and a bank 2 read
data flip-flop): drivers of eight loads to which the last routed round's
antenna repair added a diode, with no func repair round left. Hold stayed
at -0.002 ns at the fast corner in both modes. Nothing of top-route-8 was
signed off.

What it shows: the ECO's far-load rule and its round budget do not yet
close every top that the flow can build from one commit, and which top it
builds depends on the site's tree stage, which did not repeat between two
build folders (see the verification notes' known weaknesses).
