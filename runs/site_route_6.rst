site-route-6: the site again with the ECO in rounds
===================================================

site-route-6 is the site flow of commit aeec04f on 8 threads, from synthesis,
in a clean worktree of that commit with a build folder of its own. The only
change to the site's flow since site-route-5 is the ECO stage, which now runs
in rounds and may not use ``sg13g2_buf_1`` (see the specification, Routing
and ECO). It shows that the site at that commit still signs off.

Stages
------

Synthesis, placement, the tree, global route and detailed route repeat
site-route-5 exactly, as their inputs did not change. The ECO stage took two
rounds, both in func, since the site has no shift constraints of its own in
the flow::

    round   measured on          setup (slow)   hold (fast)   limit misses   change
    1       routed database      +0.045 ns      +0.017 ns     2 (fanout)     2 cells, 4 nets, 0 markers
    2       round 1's database   +0.064 ns      +0.017 ns     0              none

site-route-5's single round had instead found setup -0.130 ns on its own
extraction and added three buffers and resized two cells.

Sign-off
--------

``signoff run signoff/ravine_site.toml -j 4`` on that build: SIGNOFF PASS,
29 checks passed, record among them (its figures lie within 2% of
site-route-5's row). Figures from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - site-route-6
     - site-route-5
   * - setup, func, slow
     - +0.064 ns
     - +0.025 ns
   * - setup, shift, slow
     - +0.537 ns
     - met
   * - hold, fast, both modes
     - +0.017 ns
     - +0.017 ns
   * - drc, lvs
     - clean, 11 of 11
     - clean, 11 of 11
   * - IR drop, 1.0 x peak
     - 0.1205%
     - 0.120%
   * - power, peak window
     - 29.04 mW
     - 29.04 mW
   * - routed cells
     - 16,652
     - 16,648
   * - utilization
     - 54.2%
     - 54.2%

``scripts/check_em.py`` on the run: worst ratio 0.853 (VDD, Metal1 rail at
(669.89, 15.12) um). ``scripts/check_trunks.tcl``: 435 trunk nets, no
violation.

The top's run of the same hours (top-route-6) was started on site-route-5's
views, before this run had ended; the two sites differ by the two cells of
the ECO's first round.
