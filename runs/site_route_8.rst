site-route-8: the site with the ECO's repair on placement estimates
===================================================================

site-route-8 is the site flow of commit 0b1ce07 on 8 threads, from synthesis,
in a new build folder on this machine. The flow is that of site-route-7 but
for one change to the ECO: while it repairs, a changed net's parasitics come
from placement (Steiner trees) under the extraction, not from the global
route guides stored in the routed database, which site-route-7's second
round found not to reach a resized cell's pin (RSZ-0074; see the
specification, Routing and ECO).

Stages
------

Synthesis to detailed route repeat site-route-7: global route 112 s,
detailed route 396 s, 0 router markers, and the ECO's first round measured
the same setup, -0.083 ns. The ECO then took two rounds (155 s)::

    round  mode  setup (slow)  hold (fast)  limit misses  change
    1      func  -0.083 ns     +0.017 ns    2 (fanout)    2 fanout buffers, 2 cells resized by setup repair, 11 nets, 0 markers
    2      func  +0.134 ns     +0.017 ns    0             none

Round 1 added ``fanout7538`` and ``fanout7539`` (``sg13g2_buf_2``) and
resized ``_07844_`` (``sg13g2_nor3_1`` to ``_2``) and ``_08102_``
(``sg13g2_nor2_1`` to ``_2``). Round 2 had nothing to repair, so it did not
call ``repair_design``: the run shows the changed estimate in a round that
repairs (round 1), not a second repair round on a resized cell's net, which
is where site-route-7 stopped.

Sign-off
--------

``make signoff-site JOBS=6`` (``signoff run signoff/ravine_site.toml -j 6``),
881 s: SIGNOFF PASS, 30 checks passed; not applicable: frozen, rebuilt,
levels, faults.

.. list-table::
   :header-rows: 1

   * - Figure
     - site-route-8
     - site-route-6
   * - setup, func, slow / typ / fast
     - +0.134 / +0.470 / +0.589 ns
     - +0.064 ns (slow)
   * - setup, shift, slow
     - +0.563 ns
     - +0.537 ns
   * - hold, both modes, fast / typ / slow
     - +0.017 / +0.061 / +0.116 ns
     - +0.017 ns (fast)
   * - electrical, every corner and mode
     - 0 pins over; worst slew ``u_fail_log`` RAM ``A_REN`` 0.386 ns of 0.595
     - 0 pins over
   * - drc, lvs, antenna
     - clean, 11 of 11, 0 nets
     - clean, 11 of 11
   * - IR drop, 1.0 x peak
     - VDD 0.121% (1.45 mV), VSS 0.089%
     - 0.1205%
   * - power, peak window (5148.1 to 7318.1 ns)
     - 29.05 mW (macros 13.11, clock 5.92)
     - 29.04 mW
   * - routed cells, utilization
     - 16,646, 54.2%
     - 16,652, 54.2%
   * - clock skew, port skew, clock slew
     - 0.356 ns, 0.217 ns, 95 ps
     - 

Worst setup path at the slow corner: ``u_prefetch.write_line[1]`` to
``u_prefetch.line_request_tag[4]``, +0.134 ns. Worst hold: ``csr_write_data[13]``
to ``u_registers.request_data[13]``, +0.017 ns at the fast corner.

Own checks on the ECO's database: ``scripts/check_em.py`` EM PASS, worst
ratio 0.866 at 1.25 times peak (VDD, a cell's Metal1 pin at
(669.89, 15.12) um); ``scripts/check_trunks.tcl`` 435 trunk nets on Metal4
and above at twice the default width and spacing, no violation;
``scripts/check_targets.tcl`` all passed.

The release run of the same commit (a clean clone, ``make signoff``) builds
this site again in its own build folder, for the top.
