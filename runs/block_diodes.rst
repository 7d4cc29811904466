Antenna diodes at the blocks' pins and TopMetal2 spacing (site-route-20 to 22, top-route-23 and 24)
===================================================================================================

Release 1.4's layouts break two of the kit's rules that its sign-off does
not judge. Measured on the GDS with the metal and gates inside the macros,
four bank address nets at the top (up to a cumulative Metal2 ratio of 232
against 200, at ``u_pattern_memory.g_bank[1].u_vector1.u_macro/A_ADDR[5]``)
and one skew macro address net in the site
(``u_skew.u_skew_ram.u_macro/A_ADDR[7]``, 229) are over the antenna limit.
The top's TopMetal2 supply pairs, two 20 um straps 4 um apart, break the
kit's recommended rule TM2.bR, which asks 5 um beside a line over 5 um wide
along a run of more than 50 um, once a pair (14 markers). This record
covers the changes for both and the layouts built with them. Every run was
made on one machine from a build folder that began empty, at 8 threads.

Causes
------

A memory macro's own wire behind an input pin counts towards the net's
antenna, up to 41% of the limit (the LEF gives ``A_ADDR[5]`` of the bank
macro 13.93 square um of Metal2 on a gate of 0.20 square um). The flow's
antenna repair works to a margin (20% in the site, 40% at the top) and
counts a diode wherever it joins the net, while the kit's rule counts a
diode or a driver only from the metal that joins it. A net routed to a
macro pin along Metal2 and up to a driver on a higher metal keeps its
Metal2 piece, the macro's wire with the routed stub, unprotected. Before
this change only the sites' pins had diodes of the flow's own.

The TopMetal2 pairs were drawn 4 um apart, which the kit's main rule TM2.b
(2 um) allows; TM2.bR is among the kit's recommended rules, which the
sign-off drc does not run.

Changes
-------

* ``flow/common/block_diodes.tcl``: before global routing, every input pin
  of a block (a site at the top, a memory macro at either level) whose net
  no tie cell drives gets an ``sg13g2_antennanp`` beside it, just outside
  the block's halo or keep-out, and every gate that a site drives gets one
  beside it. Memory macros' loads get none: every read data pin of the
  three macros carries its driver's diffusion on Metal2, the pin's layer
  (ANTENNADIFFAREA 0.988 square um). Tied pins get none: each lies within
  40 um of its tie, whose output diffusion joins the net on Metal1.
* The ECO calls the same procedure after each round's repairs: a buffer at
  a block pin leaves the pin's diode on the net ahead of it, and that diode
  now moves onto the pin's net (or the pin gets a new one).
* ``flow/ravine_mlr/settings.tcl``: TopMetal2 pairs 5 um apart.
* ``scripts/tm2_wide_spacing.drc`` runs in the top's sign-off as an own
  deck (``own/tm2_wide_spacing``), and with a test layout in
  ``scripts/check_tm2_spacing.sh``.
* ``scripts/antenna_strict.sh`` writes the kit's antenna deck with the
  three changes that make it count a diode or driver only from the metal
  that joins it, runs it on a GDS and fails on any item;
  ``scripts/check_block_diodes.tcl`` holds a database to the diode rule.
* Two faults of the ECO that the new layouts reached: the router's marker
  report names a bus bit with its escapes (``bank_data\[62\]``), which the
  marker reroute looked up without them and stopped on; and setup repair
  stops (RSZ-0074) on a net whose stored global route reaches only some of
  its pins, which is now held as it is while the repair runs again.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it was
     - Result
   * - release 1.4's site, again
     - the flow of 9154919 in a clone on this machine, through GDS
     - strict antenna deck: one net, two gate areas, cumulative Metal2
       ratio 228.6 against 200, reported on every layer from Metal2 up
       (12 items); the check's bad input
   * - site-route-20
     - 194 diodes (114 macro inputs, 80 read data loads)
     - the ECO put buffers at two of the skew macro's ``B_ADDR`` pins and
       left their diodes ahead of them: 2 pins without a diode
   * - site-route-21
     - as site-route-20, with the ECO giving such pins a diode (2 added)
     - SIGNOFF PASS ravine_site (29 checks, recorded): setup +0.1595 ns,
       hold +0.0378 ns, 14,856 cells, 28.80 mW; strict antenna deck 0 items
   * - top-route-23
     - on site-route-21's views; 2,424 diodes (1,512 block inputs, 912
       gates that blocks drive), 15,326 cells at global route (setup
       +0.063 ns, hold +0.003 ns, overflow 0), 53 router markers after
       1,513 s of detailed routing
     - the ECO stopped twice: on the marker net name in round 1, and, with
       that mended, on RSZ-0074 in round 5 (``reset_tree_core_8_net``).
       16,069 cells at round 5, over the 15,500 cell goal, 518 of them
       diodes at the bank macros' read data loads
   * - site-route-22
     - memory macros' loads left out: 112 diodes (114 pins); the ECO moved 2
     - SIGNOFF PASS ravine_site (29 checks, recorded at 6b46fdf's flow):
       setup +0.0921 ns, hold +0.0372 ns, 14,770 cells (goal 15,000),
       28.80 mW (goal 29.04), IR 0.131% VDD, 0.098% VSS; 0 router markers;
       strict antenna deck 0 items; block diode check passes (farthest
       diode 23.4 um from its pin)
   * - top-route-24
     - on site-route-22's views; 1,884 diodes at global route, 14,941 cells
       there (setup +0.050 ns, fast hold +0.030 ns, overflow 0, 20.57%
       usage); 0 router markers after 1,602 s of detailed routing
     - the ECO ran all twelve rounds and then stopped on its own guard: 4
       new fanout misses (10 loads against 8), each a repeater whose net
       holds one block input and 8 of the flow's block diodes. No ECO
       database, so no GDS, views or sign-off. 16,304 cells at round 5
       (goal 15,500), 1,219 hold buffers after round 1

The top's ECO
-------------

Round 1 of top-route-24 measured 54 limit misses, setup -1.587 ns and
fast hold -0.223 ns (TNS -26.0 ns), and its repair put 64 buffers beside
drivers, 55 beside far loads, split 12 nets, and added 47 block diodes and
moved 63. The shift rounds' hold repair then put ``dlygate`` cells on line
response nets into the sites, which round 3 measured at up to 10.6 ns of
slew and -6.145 ns of setup before repairing them. From round 5 on, setup
stayed near -1.70 ns at ``u_site0/line_response_tag[2]`` (a site input
judged against the site's budget view), which setup repair did not move.
After round 12 the guard found four repeaters (``fanout16234``,
``fanout16236``, ``fanout16237``, ``fanout16238``) each driving one block
input pin and eight block diodes; the first drives bank 2's vector 0
``A_DIN[3]`` (the other three pins were not read). The diodes count as loads in OpenSTA's
fanout (sign-off's fanout check leaves diodes out). Read back through the
round databases, the diodes were added to that pin's net one or two a
round (``block_diode_1886`` in round 1, two more in round 3, two in round
5, and so on), while the fanout repair moved the pin and its diodes behind
a new repeater each time (``place10666``, then ``fanout15955``, then
``fanout16234``). Each new diode was placed beside the pin and legalized
with the ECO's reach of 1,000 sites, and landed beyond the 40 um at which
the next round counts a diode as the pin's (in round 9 all eight lie 53.6
to 71.5 um from ``A_DIN[3]``), so that round added another.
The ECO does not yet stop adding diodes to a net that already has one
farther away, nor move such a diode back.

Strict antenna deck on the top, ECO round 6
-------------------------------------------

Round 6's DEF of top-route-24 was streamed to GDS (``flow/common/gds.py``,
with the site's GDS) and both new checks were run on it, since the ECO did
not end. ``scripts/check_tm2_spacing.sh``: the test layout gave its two
items and the top gave 0. ``scripts/antenna_strict.sh`` (4 threads, about
25 minutes): 30 items on 5 gate areas of three nets, none at a block pin,
each just over the limit::

    u_fill_queue.write_data[56] flop, (3553.3, 38.4)    Metal3 cumulative 201.08
    place9943 (buf_4) on line_response_data[391],
      (7855.4, 221.3)                                   Metal4 cumulative 200.31
    bank 0 vector 0 read_data[47] flop, (3599.4, 416.4) Metal4 cumulative 201.48

Each is reported again on every layer above. The flow's own antenna check
passes these nets, since its ratio comes from the LEF's figures for the
cells and wires. No bank address net and no site pin net is among them.

The second round of changes (88eb8d4)
-------------------------------------

Three causes were read from top-route-24's databases.

* The diodes that stacked on ``A_DIN[3]``. With the ECO's fillers removed,
  no free site lies within 35 um of the six bank pins nearest the gap
  between banks 1 and 2, where the rows above the macros stop short of the
  gap. New and moved diodes now go on the free sites nearest their place
  within reach and stay locked while the rest is legalized, a spare diode
  on the pin's own net is moved back before any other is taken, and spare
  diodes that no pin takes are removed (95 of them in top-route-24's round
  10). Where no site is free, the nearest cell that touches no block, clock
  or tie makes way. Global route and shift hold repair now give diodes
  again to the pins that their buffers took them from: on top-route-24's
  global route database 17 pins had none.
* Stacked repair diodes. Of the diodes that one ``repair_antennas`` call
  adds, the one nearest each gate stays::

    antennas: 130 repair diodes added, 48 of them removed as a second at their gate   (global route)
    antennas: 169 repair diodes added, 71 of them removed as a second at their gate   (routing, round 1)

* Hold cells behind the clock's macro row crossings. A level-1 branch of
  the top's macro and gate tree ran from the channel through the gap
  between banks 1 and 2 to the south band and back through the same gap.
  The 306 sinks behind the second crossing (bank macros, the crossbar's
  output gates and their registers) were clocked up to 0.8 ns after the
  channel's registers at the fast corner, and 354 of round 10's 1,262 hold
  cells fed sinks behind a crossing. A crossing back is now fed from the
  net ahead of the first crossing. The tree and global route stages rerun
  on top-route-24's placement with this change alone:

  .. list-table::
     :header-rows: 1

     * - Figure
       - top-route-24
       - crossings back fed ahead
     * - hold buffers after the tree stage
       - 638
       - 482
     * - cells after the tree stage
       - 12,477
       - 12,332
     * - cells at global route
       - 14,869
       - 14,626
     * - setup, slow, at global route
       - +0.178 ns
       - +0.210 ns
     * - hold, slow, at global route
       - -0.160 ns
       - +0.012 ns

  (the first column is top-route-24's placement with the diode changes of
  this round, to compare the tree change alone).

The first routing stage of top-route-25 stopped in ``repair_antennas``
(SIGSEGV in ``grt::RepairAntennas::setDiodeLoc``). The repair names its
diodes ``ANTENNA_<n>`` from a counter that starts after the unbroken run
of names from 1, and the diodes that global route had removed left gaps,
so a new name was already taken. The diodes were then renumbered after
each removal, and the next routing stage's second detailed route stayed at
110 to 150 Metal1 shorts from its 11th iteration on (``bank_data[291]``
against ``bank_data[41]`` and others): the detailed router keeps its cells
between calls and matches them by name, so renamed diodes stood in the
wrong places. The diodes are now renumbered once, at the start of each
session that repairs antennas, before any detailed routing.

site-route-23
-------------

The site with this flow (``make site-budgets``; built twice, at the two
renumbering forms, with identical databases and views):

.. list-table::
   :header-rows: 1

   * - Figure
     - site-route-22
     - site-route-23
   * - block diodes, repair diodes removed
     - 112, none
     - 114, none (no net took two)
   * - cells
     - 14,770
     - 14,759
   * - setup, slow, in sign-off
     - +0.0921 ns
     - +0.1149 ns
   * - hold, fast, in sign-off
     - +0.0372 ns
     - +0.0352 ns
   * - power
     - 28.80 mW
     - 28.80 mW
   * - IR drop, VDD
     - 0.131%
     - 0.131%
   * - strict antenna deck
     - 0 items
     - 8 items at 200.56 (one gate of ``_16089_``, a ``nand3_1`` inside
       the site, cumulative Metal4), which stand at 220
   * - block diode check
     - pass
     - pass (farthest diode 23.38 um)

``signoff run signoff/ravine_site.toml --record``::

    SIGNOFF PASS ravine_site: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

top-route-25
------------

The top on site-route-23's views with the flow of 6dc6646. Earlier
attempts stopped on four faults, each mended before the run went on from
the last good stage: the repair's crash on a taken diode name and the 150
Metal1 shorts after renaming (both above), three moved diodes that found
no free site and were left off the site grid, locked, in the ECO's first
round (DPL-0006), and 78 drivers with unannotated diode loads once the
ECO renumbered the diodes before reading the extraction, which names them
as the routed database does.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-24
     - top-route-25
   * - cells at global route
     - 14,941
     - 14,540
   * - cells after detailed routing
     - 15,200
     - 14,652
   * - router markers after detailed routing
     - 0
     - 0
   * - ECO rounds, first hold measure (fast, slow)
     - 12 (stopped), -0.223 ns, -0.492 ns
     - 12, +0.024 ns, -0.212 ns
   * - cells after the ECO (goal 15,500)
     - 16,304 at round 5
     - 14,996
   * - hold buffers
     - 1,262 (round 10)
     - 552
   * - repair diodes
     - 686 (round 10)
     - 273
   * - block diodes
     - 2,034 (round 10)
     - 1,912

Our own checks on top-route-25 (``make -k``): trunks, floorplan targets,
scan flush (both levels) and flat timing pass (func slow setup +0.117 ns,
fast hold +0.033 ns, every mode and corner); TopMetal2 spacing finds no
item. Two fail:

* Block pin diodes: three bank data pins near the gap between banks 1 and
  2 have their nearest diode 44.34 to 54.14 um away (bank 1 vector 0
  ``A_DIN[62]`` and ``A_DIN[63]``, bank 2 vector 0 ``A_DIN[1]``). No free
  site lies within reach there, and no nearby cell could make way (each
  touches a bank), so the diodes went where the legalizer found room. The
  ECO moved the same three diodes back in every round (its shift rounds
  then changed only those), which ended with the rounds' limit.
* Site budgets: ``fetch_in`` setup at the slow corner misses by 0.851 ns
  at ``u_site0/line_response_tag[4]``; every other group holds. The ECO's
  setup repair against the budget view ended at -0.966 ns there (it began
  at -1.830 ns). Flat timing into the sites has +0.790 ns at the same
  corner, so the miss is against the budget, not the layout's timing.

``signoff run signoff/ravine_mlr.toml`` (``-j 8``, 28 min) fails on one
item of its clocks check; every other check passes::

    fail port_skew/func/slow_1p08V_125C/clk: 0.5196 ns (at most 0.5), u_fill_queue.input_valid$_DFF_PN0_/CLK at 4.239, mean 3.719; 1 of 141 port registers over
    SIGNOFF FAIL ravine_mlr (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

It gave setup +0.1291 ns, hold +0.0329 ns, 14,996 cells, 175.65 mW with
the four sites (goal 176.2 mW) and IR drops of 0.532% (VDD) and 0.487%
(VSS). Its figures were not kept in ``runs/signoff.csv``, which holds
release 1.4's top. The current density check passes (worst 0.812, VSS
Metal1 at (4703.04, 415.80) um). The strict antenna deck (4 threads,
about 20 minutes) gives 50 items on three gates, each reported on every
layer from the first over 200, all standing at 220: a gate of the flip-flop
``u_fill_queue.write_valid`` (202.69 on Metal5), the port buffer of
``fmt3_compare_low[3]`` (201.09) and the site gate ``_16089_`` (200.56).
No block pin net is among them. The port skew miss and the site budget
miss have not been worked on.
