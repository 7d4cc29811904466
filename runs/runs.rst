Runs
====

One row a run of the implementation flow. Figures are at the slow corner
(1.08 V, 125 C) for setup and the fast corner for hold, with 5% derates and
0.26 ns of setup uncertainty. Before the clock tree the clocks are ideal and
hold is not repaired. Utilization is as the specification defines it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - site-place-1
     - 9bd45f3
     - ravine_site
     - placement
     - +0.698
     - 0
     - -0.279
     - not run
     - not run
     - 14,850
     - 50.2%
   * - site-place-2
     - cc28946 (RTL of e6bf4a4), clean checkout
     - ravine_site
     - placement, scan stitched
     - +0.092
     - 0
     - -0.250
     - not run
     - not run
     - 16,215
     - 50.8%
   * - site-route-1
     - dac5345 (flow), netlist of an intermediate RTL
     - ravine_site
     - detailed route, GDS
     - +0.698
     - 0
     - +0.042
     - 0
     - 0 (router)
     - 18,009
     - 54.9%
   * - site-route-2
     - 2843ead (RTL of f0b5037)
     - ravine_site
     - detailed route, GDS, views, sign-off
     - +0.506
     - 0
     - +0.050
     - 0
     - 0 (router), 0 (sign-off drc)
     - 17,184
     - 55.2%
   * - site-route-3
     - 6d9bd8d
     - ravine_site
     - detailed route, GDS, views, sign-off
     - +0.537
     - 0
     - +0.047
     - 0
     - 0 (router), 0 (sign-off drc)
     - 17,181
     - 55.2%
   * - site-route-4
     - d2eec24 (RTL of f0b5037)
     - ravine_site
     - detailed route, GDS, views, sign-off (SIGNOFF PASS)
     - +0.465
     - 0
     - +0.021
     - 0
     - 0 (router), 0 (sign-off drc)
     - 17,185
     - 55.0%
   * - top-place-1
     - 6a5d073
     - ravine_mlr
     - placement, trial global route
     - +0.107
     - 0
     - -0.301
     - 0
     - not run
     - 12,612
     - 58.0%
   * - top-cts-1
     - bad1393, site views of site-route-3
     - ravine_mlr
     - clock tree; global route stopped unconverged
     - -2.193
     - -24.111
     - +0.014
     - 33,405 before rip-up
     - not run
     - 15,460
     - 58.0%
   * - top-route-1
     - 0b8766a and e880502, site views of site-route-3
     - ravine_mlr
     - global route and its repair; detailed route started
     - +0.012
     - 0
     - -0.685
     - 0 (28 rip-up iterations)
     - see the record
     - 17,934
     - 58.3%
   * - top-route-2
     - cc4b718 to 094083c, site views of site-route-3
     - ravine_mlr
     - global route and its repair (600 um bound at placement only); detailed route stopped at its start
     - -8.267
     - -71.379
     - -0.665
     - 53 (50 iterations), then 0 (32)
     - not run
     - 24,255 after the tree
     - 59.7% after the tree
   * - top-route-3
     - 5b2702d, site views of site-route-3
     - ravine_mlr
     - global route and its repair; detailed route started
     - +0.229
     - 0
     - -0.012
     - 0 (23 rip-up iterations)
     - see the record
     - 17,980
     - 58.3%
   * - top-route-4
     - d3ec843 and 5df7fcf, site views of site-route-4
     - ravine_mlr
     - detailed route (five iterations a router call), ECO without repair, GDS, views, sign-off (SIGNOFF OPEN)
     - -1.754 (extracted; +0.087 at global route)
     - -12.367
     - -0.112 (func), -0.446 (shift)
     - 0 (26 rip-up iterations)
     - 2,493 (router), 124 (sign-off drc), 23 lvs shorts
     - 17,751
     - 58.2%
   * - site-route-5
     - 0b2d3ec (RTL of 0b2d3ec), scratch build
     - ravine_site
     - detailed route, ECO, GDS, views, sign-off (SIGNOFF PASS)
     - +0.025
     - 0
     - +0.017
     - 0
     - 0 (router and sign-off)
     - 16,648
     - 54.2%
   * - top-route-5
     - 0b2d3ec, site views of site-route-4
     - ravine_mlr
     - detailed route; ECO stopped on six new slew misses; sign-off on the ECO's database (SIGNOFF FAIL)
     - +0.133 (global route); -0.916 routed and extracted before the ECO, met after it
     - 0
     - +0.022 (func, global route); -0.156 (shift, sign-off)
     - 0 (20.50% usage)
     - 0 (router)
     - 17,262
     - 58.1%
   * - site-route-6
     - aeec04f, clean worktree
     - ravine_site
     - detailed route, ECO in rounds, GDS, views, sign-off (SIGNOFF PASS)
     - +0.064
     - 0
     - +0.017
     - 0
     - 0 (router and sign-off)
     - 16,652
     - 54.2%
   * - top-route-6
     - 2bbb3ea (ECO), site views of site-route-5
     - ravine_mlr
     - detailed route, ECO in rounds of both modes, GDS, views, sign-off (SIGNOFF FAIL)
     - +0.107 (global route); +0.141 after the ECO
     - 0
     - +0.034 (both modes, after the ECO)
     - 0 (19.37% usage)
     - 13 (router) to 0 after the ECO
     - 17,244
     - 58.1%
   * - site-route-7
     - 9de3a43, new machine
     - ravine_site
     - detailed route; ECO stopped in round 2 (RSZ-0074)
     - -0.083 (routed, extracted)
     - -0.083
     - +0.017
     - 0
     - 0 (router)
     - not kept
     - not kept
   * - site-route-8
     - 0b1ce07
     - ravine_site
     - detailed route, ECO, GDS, views, sign-off (SIGNOFF PASS)
     - +0.134
     - 0
     - +0.017
     - 0
     - 0 (router and sign-off)
     - 16,646
     - 54.2%
   * - site-route-9 (release 1.0)
     - 0b1ce07, clean checkout; sign-off again at 47a88d8
     - ravine_site
     - detailed route, ECO, GDS, views, sign-off (SIGNOFF PASS)
     - +0.064
     - 0
     - +0.017
     - 0
     - 0 (router and sign-off)
     - 16,652
     - 54.2%
   * - top-route-7 (release 1.0)
     - 0b1ce07, clean checkout, site-route-9's views; sign-off again at 47a88d8
     - ravine_mlr
     - detailed route, ECO, GDS, views, sign-off (SIGNOFF PASS; own EM check fails at one pin)
     - +0.048 (global route); +0.097 after the ECO
     - 0
     - +0.030 (both modes, after the ECO)
     - 0 (19.35% usage)
     - 5 (router) to 0 after the ECO; drc clean
     - 17,287
     - 58.1%
   * - top-route-8
     - 0b1ce07, site-route-8's views; ECO again with the working tree after 47a88d8
     - ravine_mlr
     - detailed route; ECO stopped twice (8 new slew misses, then 4 new fanout misses)
     - -0.470 (global route); +0.019 in the ECO's last func round
     - 0
     - -0.002 (ECO)
     - 0 (19.33% usage)
     - 0 (ECO rounds)
     - not kept
     - not kept
   * - site-route-10 (release 1.1)
     - 3e7502f, clean checkout
     - ravine_site
     - detailed route, ECO, GDS, views, sign-off (SIGNOFF PASS); the same layout as site-route-9
     - +0.064
     - 0
     - +0.017
     - 0
     - 0 (router and sign-off)
     - 16,652
     - 54.2%
   * - top-route-9 (release 1.1)
     - 3e7502f, clean checkout, site-route-10's views
     - ravine_mlr
     - detailed route (the same as top-route-7), ECO in 9 rounds, GDS, views, sign-off (SIGNOFF PASS; every own check passes)
     - +0.048 (global route); +0.241 after the ECO
     - 0
     - +0.031 (both modes, after the ECO)
     - 0 (19.35% usage)
     - 5 (router) to 0 after the ECO; drc clean
     - 17,170
     - 58.1%
   * - top-eco-1
     - work tree before f9fe4bd, scratch build
     - ravine_mlr (change)
     - change routed (0 markers); ECO stopped in round 1 on 81 drivers with open loads (net named after its cell)
     - +0.228
     - 0
     - -0.279 (before repair)
     - not run (incremental)
     - 0 (router)
     - 17,255
     - 58.1%
   * - top-eco-2
     - work tree before f9fe4bd, scratch build
     - ravine_mlr (change)
     - change and ECO in 5 rounds; stopped on 1 new fanout miss that counts a site's antenna diode
     - +0.220
     - 0
     - +0.031
     - not run (incremental)
     - 0 (router)
     - not kept
     - 58.1%
   * - top-eco-3
     - work tree before f9fe4bd, scratch build
     - ravine_mlr (change)
     - change and ECO in 5 rounds, 0 limit misses
     - +0.220
     - 0
     - +0.031
     - not run (incremental)
     - 0 (router)
     - 17,301
     - 58.1%
   * - top-eco-4
     - f9fe4bd flow, work tree
     - ravine_mlr (change)
     - change, ECO in 5 rounds, GDS, views, sign-off (every layout and timing check, equiv, frozen and goals passed; bench checks on an unfinished bench copy failed)
     - +0.220
     - 0
     - +0.031 (both modes)
     - not run (incremental)
     - 0 (router and sign-off)
     - 17,301
     - 58.1%
   * - top-eco-5 (release 1.2)
     - f9fe4bd, clean checkout (moved on to 7609a5f before its sign-off)
     - ravine_mlr (change)
     - change, ECO in 5 rounds, GDS, views, sign-off (SIGNOFF PASS, 32 checks; every own check passes); the same layout as top-eco-4
     - +0.220
     - 0
     - +0.031 (both modes)
     - not run (incremental)
     - 0 (router and sign-off)
     - 17,301
     - 58.1%
   * - site-place-3
     - work tree after a7c4a04, shared ties, placer's buffers reverted
     - ravine_site
     - global route (trial)
     - -0.119 (global route); -0.205 after the tree
     - -0.711
     - +0.031 (global route)
     - 0
     - not run
     - 15,016 (global route)
     - 53.3%
   * - site-route-11
     - work tree after a7c4a04, shared ties, release 1.2's budgets, scratch build
     - ravine_site
     - detailed route, ECO, GDS, views
     - +0.084
     - 0
     - +0.026
     - 0
     - 0 (router)
     - 14,590
     - 52.6%
   * - site-route-12
     - c790c4d and 0c7aa62 (shared ties, new budgets)
     - ravine_site
     - detailed route, ECO, GDS, views, sign-off (29 passed; record failed on 29.995 mW)
     - +0.100
     - 0
     - +0.026
     - 0
     - 0 (router and sign-off)
     - 14,719
     - 52.9%
   * - site-route-13 (release 1.3)
     - bddbd7d, clean checkout; the same layout in the work tree
     - ravine_site
     - detailed route, ECO, GDS, views, sign-off (SIGNOFF PASS, 30 checks)
     - +0.154
     - 0
     - +0.031
     - 0
     - 0 (router and sign-off)
     - 14,585
     - 52.5%
   * - top-place-2
     - work tree after c790c4d, placer's buffers reverted, site-route-11's views
     - ravine_mlr
     - global placement diverged (GPL-0305)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not kept
     - not kept
   * - top-cts-2
     - work tree after c790c4d, site-route-11's views
     - ravine_mlr
     - clock tree (trial)
     - +0.217
     - 0
     - +0.032
     - not run
     - not run
     - 12,397
     - not kept
   * - top-route-10
     - 543151f, site-route-12's views
     - ravine_mlr
     - global route; stopped by hand when the site changed
     - +0.004 (global route)
     - 0
     - +0.031
     - 0 (19.77% usage)
     - not run
     - 14,311 (global route)
     - not kept
   * - top-route-11
     - bdbd646, site-route-13's views
     - ravine_mlr
     - global route; stopped by hand, the release run building the same top
     - +0.061 (global route)
     - 0
     - +0.029
     - 0 (19.95% usage)
     - not run
     - 14,120 (global route)
     - 57.8%
   * - top-route-12 (release 1.3 candidate)
     - bddbd7d, clean checkout, site-route-13's views
     - ravine_mlr
     - detailed route, ECO in 5 rounds, GDS, views, sign-off (SIGNOFF FAIL: port skew, record); own EM and site budget checks fail
     - +0.008
     - 0
     - +0.034 (both modes)
     - 0 (19.95% usage)
     - 0 (router and sign-off)
     - 14,730
     - 57.8%
   * - top-route-13 (release 1.3 candidate)
     - clean checkout of 85825f3 moved to 73f9166 and fbf7326, site-route-13's views and budget views
     - ravine_mlr
     - detailed route, ECO in 7 rounds, GDS, views, sign-off (SIGNOFF FAIL: antenna on clk); own floorplan target and site budget checks fail
     - +0.233
     - 0
     - +0.012 (both modes)
     - 0 (19.39% usage)
     - 62 after routing, 0 after the ECO and in sign-off
     - 15,074
     - 57.9%
   * - top-route-14 (partial)
     - 9d4a346 in the same clone, site-route-13's views and budget views
     - ravine_mlr
     - detailed route, ECO in 7 rounds, views; sign-off with --only antenna,placement (antenna passes); full sign-off not run
     - +0.014 (ECO report)
     - 0
     - +0.013 (ECO report, fast)
     - 0 (19.43% usage)
     - 3 after routing
     - 14,795 (ECO report)
     - not read
   * - top-route-15 (release 1.3 candidate)
     - clone of 0f37781 with the flow of dbcaacd, site-route-13's views and budget views
     - ravine_mlr
     - detailed route, ECO in 7 rounds, GDS, views, sign-off (SIGNOFF PASS, recorded at ed7453a); own site budget check misses one group (slow hold of ``rejoin_out``, -0.040 ns)
     - +0.106
     - 0
     - +0.013 (both modes)
     - 0 (19.61% usage)
     - 3 after routing, 0 after the ECO and in sign-off
     - 15,253
     - 58.0%
   * - top-route-16 (release 1.3)
     - clone at 750f079, site-route-13's views, budget views and the slow corner's early budget view
     - ravine_mlr
     - detailed route (as top-route-15), ECO in 11 rounds, GDS, views, sign-off (SIGNOFF PASS); every own check passes
     - +0.199
     - 0
     - +0.013 (both modes)
     - 0 (19.61% usage)
     - 3 after routing, 0 after the ECO and in sign-off
     - 15,211
     - 58.0%
   * - site-route-14
     - clone of 5087259, clear arcs in every stage
     - ravine_site
     - detailed route, ECO in 2 rounds; formatter outputs' fast hold unrepairable (RSZ-0064)
     - +0.011
     - 0
     - -0.326
     - 0
     - 0 (router)
     - 14,749
     - 52.8%
   * - top-route-17
     - clone of 5087259, site-route-14's views, clear arcs in every stage
     - ravine_mlr
     - global route repair stopped by the router (GRT-0229)
     - -0.909 (clock tree)
     - -27.734
     - -0.122
     - not reached
     - not run
     - 13,073 (clock tree)
     - not kept
   * - site-route-15
     - site-route-14's placement, the port registers' reset on a branch of their own
     - ravine_site
     - global route; congestion after the repair's incremental route (GRT-0116)
     - +0.015 (clock tree)
     - 0
     - +0.027
     - not reached
     - not run
     - 14,660 (clock tree)
     - 52.6%
   * - site-route-16 (release 1.4)
     - clean clone of bc1e1a1, empty build folder; views again at 5e831d5
     - ravine_site
     - detailed route, ECO in 2 rounds, GDS, views, sign-off (SIGNOFF FAIL on slack: reset assertion -3.454 ns)
     - +0.088 (clear arcs out); -3.454 in sign-off
     - 0 (clear arcs out)
     - +0.017
     - 0 (24.06% usage)
     - 0 (router and sign-off)
     - 14,688
     - 52.9%
   * - top-route-18
     - clean clone of bc1e1a1, site-route-16's first views (clear arcs in)
     - ravine_mlr
     - global route repair stopped by the router (GRT-0228)
     - -1.011 (global route, before repair)
     - not kept
     - not kept
     - not reached
     - not run
     - not kept
     - not kept
   * - top-route-19
     - the same clone at 5e831d5, site-route-16's views without clear arcs
     - ravine_mlr
     - ECO in 7 rounds, GDS and views; no sign-off (superseded by top-route-22)
     - +0.076 (clear arcs out)
     - 0
     - +0.007
     - 0
     - 0 after the ECO (17 after routing)
     - 15,260
     - 58.0%
   * - site-route-17
     - working tree of fa224bf (reset tree, clear arcs in the repairs)
     - ravine_site
     - ECO (stopped once site-route-19 had started)
     - +0.033 (global route, clear arcs in)
     - 0
     - +0.031
     - 0 (24.19% usage)
     - 0 (router)
     - 14,648
     - 53.0%
   * - site-route-18
     - as site-route-17, clear arcs out of the repairs
     - ravine_site
     - clock tree (stopped)
     - +0.142 (clear arcs out); clear paths -0.339
     - 0
     - +0.032
     - not reached
     - not run
     - 14,602
     - 53.0%
   * - top-route-20
     - working tree of fa224bf, site-route-16's views, clear arcs in placement and the tree's repair
     - ravine_mlr
     - clock tree
     - -1.899 (clock tree, 27 row crossings in the tree)
     - -24.339
     - -0.209; removal -0.887
     - not reached
     - not run
     - 13,412
     - 57.9%
   * - top-route-21
     - as top-route-20, clear arcs in the tree's repair only (2fbb018's flow)
     - ravine_mlr
     - clock tree
     - -0.121 (clock tree); clear paths +0.69
     - -0.378
     - +0.025
     - not reached
     - not run
     - 12,602
     - 57.7%
   * - site-route-19 (release 1.4)
     - clean clone of fa224bf, empty build folder; views and budgets at 2fbb018
     - ravine_site
     - detailed route, ECO in 3 rounds (func, shift, func), GDS, views, sign-off
     - +0.004 (clear arcs in); +0.0037 in sign-off
     - 0
     - +0.038
     - 0 (24.19% usage)
     - 0 (router and sign-off)
     - 14,648
     - 53.0%
   * - top-route-22 (release 1.4)
     - the same clone as site-route-19 at 2fbb018, its ECO again at d7a9437
     - ravine_mlr
     - detailed route, ECO in 9 rounds, GDS, views, sign-off (SIGNOFF PASS)
     - +0.0135 in sign-off (clear arcs in); -0.734 after the first ECO
     - 0
     - +0.0059
     - 0 (19.46% usage)
     - 0 after the ECO (68 after routing)
     - 15,210
     - 58.0%
   * - site-route-19 rebuilt
     - clean clone of 233b69f, empty build folder, one ``make signoff JOBS=8``
     - ravine_site
     - detailed route, ECO, GDS, views, sign-off (SIGNOFF PASS)
     - +0.0037 in sign-off
     - 0
     - +0.038
     - 0 (24.19% usage)
     - 0 (router and sign-off)
     - 14,648
     - 53.0%
   * - top-route-22 rebuilt
     - the same run
     - ravine_mlr
     - detailed route, ECO in 9 rounds, GDS, views, sign-off (SIGNOFF PASS)
     - +0.0135 in sign-off (clear arcs in); -0.231 at the ECO's last measure
     - 0
     - +0.0059
     - 0 (19.46% usage)
     - 0 after the ECO (68 after routing)
     - 15,210
     - 58.0%
   * - site-route-20
     - work tree before 6b46fdf, empty build folder (block diodes, first form)
     - ravine_site
     - detailed route, ECO, GDS, views; no sign-off (2 pins left without a diode)
     - +0.162
     - 0
     - +0.039
     - 0 (24.57% usage)
     - 0
     - 14,851
     - 53.1%
   * - site-route-21
     - the same, with the ECO's diodes
     - ravine_site
     - detailed route, ECO, GDS, views, sign-off (SIGNOFF PASS)
     - +0.1595 in sign-off
     - 0
     - +0.0378
     - 0 (24.57% usage)
     - 0 (router and sign-off)
     - 14,856
     - 53.1%
   * - top-route-23
     - on site-route-21's views
     - ravine_mlr
     - detailed route; ECO stopped (marker net names, then RSZ-0074 in round 5)
     - +0.063 at global route; -0.584 at round 5
     - 0
     - +0.003 at global route
     - 0 (19.54% usage)
     - 53 after routing, 0 from round 2
     - 16,069 at round 5
     - 58.0%
   * - site-route-22
     - flow of 6b46fdf, built from site-route-21's clock tree
     - ravine_site
     - detailed route, ECO, GDS, views, sign-off (SIGNOFF PASS, recorded)
     - +0.0921 in sign-off
     - 0
     - +0.0372
     - 0 (24.56% usage)
     - 0 (router and sign-off)
     - 14,770
     - 53.0%
   * - top-route-24
     - flow of 6b46fdf, on site-route-22's views
     - ravine_mlr
     - detailed route, ECO in 12 rounds, stopped by its guard (4 fanout misses that diodes make)
     - +0.050 at global route; -1.70 at the last func rounds (budget view)
     - 0
     - +0.030 at global route
     - 0 (20.57% usage)
     - 0 after routing and in every ECO round
     - 16,304 at round 5
     - 58.0%
   * - site-route-23
     - flow of 6dc6646 (built at 88eb8d4's flow and again at 6dc6646's, identical)
     - ravine_site
     - detailed route, ECO, GDS, views, sign-off (SIGNOFF PASS, recorded)
     - +0.1149 in sign-off
     - 0
     - +0.0352
     - 0 (24.55% usage)
     - 0 (router and sign-off)
     - 14,759
     - 53.0%
   * - top-route-25
     - flow of 6dc6646, on site-route-23's views
     - ravine_mlr
     - detailed route, ECO in 12 rounds, GDS, views, sign-off (SIGNOFF FAIL: port skew 0.5196 ns at ``u_fill_queue.input_valid``)
     - +0.043 at global route; +0.1291 in sign-off
     - 0
     - +0.0329
     - 0 (19.54% usage)
     - 0 after routing and in every ECO round
     - 14,996
     - 57.9%

Releases
--------

A release is named by the commit at which both levels passed ``signoff run
--release``. Its build is ``make signoff`` from a clean checkout of an
earlier commit, the flow commit. The commits between the two add the
recorded sign-off figures, the run records and the pending list's changes
(in release 1.1 also a few report lines of ``scripts/check_em.py`` and
``scripts/supply_report.py``; in release 1.2 also the Makefile's CI target
and one message and one comment of the bench patch, and the release's
``--release`` run is that of the changed top, the site being release
1.1's; in release 1.3 also the census script's class for the ECO's split
buffers). They leave the RTL, bench, constraints, flow
scripts and sign-off configurations as they are. Release 1.3's ``make
signoff`` ran in a clone whose build folder held top-route-15's stages,
so the stage runner redid each stage whose inputs had changed (both
levels from the floorplan on, synthesis being up to date; the site came
out identical), not in a fresh folder.

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off commit
     - Flow commit
     - Contents
     - Record
   * - 1.0
     - 47a88d8
     - 0b1ce07
     - site-route-9 and top-route-7 with their hand-off views, both levels
       SIGNOFF PASS; the own current density check fails at one cell pin
       of the top
     - :doc:`release_1_0`
   * - 1.1
     - 4a3e5a6
     - 3e7502f
     - site-route-10 and top-route-9 with their hand-off views, both levels
       SIGNOFF PASS and every own check passing
     - :doc:`release_1_1`
   * - 1.2
     - 7609a5f
     - f9fe4bd
     - site-route-10 with pin limits in its views, and top-eco-5 (engineering
       change 1 on top-route-9) with its hand-off views; site, release 1.1's
       top and the changed top SIGNOFF PASS, every own check passing on the
       changed top; ``--release`` passes on the changed top at 7609a5f
     - :doc:`release_1_2`
   * - 1.3
     - 875e31f
     - 750f079
     - site-route-13 and top-route-16 with their hand-off views, both
       levels SIGNOFF PASS and every own check passing, site budgets
       included; ``--release`` passes on both levels at 875e31f
     - :doc:`release_1_3`
   * - 1.4
     - fab9747
     - 2fbb018 (site from fa224bf, top ECO again at d7a9437)
     - site-route-19 and top-route-22 with their hand-off views, both levels
       SIGNOFF PASS and every own check passing; ``--release`` passes on
       both levels at fab9747 (site 29 checks, top 30), whose sign-off
       configurations are those of db0857a, where the recorded runs were
       made. The build was ``make handoff`` in a clone with an empty build
       folder, then the sign-off runs and checks one by one, not one ``make
       signoff``
     - :doc:`release_1_4`

Records
-------

* :doc:`site_place_1`: first placement of the site, outline and prefetch depth
* site-place-2 is the placement that CI's flow made on a clean checkout of the
  final RTL (LOOP_LONG span), with the scan chains stitched: 3,245
  flip-flops in 8 chains of 405 or 406, and 2,132 buffers including the scan
  port buffers. Its worst setup path is 0.092 ns from the limit, against
  0.698 ns in site-place-1, and was not examined further in this run.
* :doc:`site_route_1`: first scan stitching, clock tree and route of the site
* :doc:`top_place_1`: first placement of the top and the memory channel's
  global route
* :doc:`site_route_2`: the site on the final RTL with PREFETCH_LINES = 12
  (site-route-2 and site-route-3) and its first two sign-off runs
* :doc:`site_route_4`: read data registers under the SRAM pins, the
  sequencer's region, and the site's first passing sign-off
* :doc:`top_cts_1`: the top's memory channel region, its clock trunk and
  latency alignment, and the global route that did not converge
* :doc:`top_route_1`: rows cut above the blocks and in the gaps, regions
  for the arbiters and the crossbar's ends, and the top's first converged
  global route
* :doc:`top_route_2`: the bank clock pins' own buffers, a repeater bound
  tried and dropped (top-route-2), and top-route-3's global route with
  timing nearly met
* :doc:`top_route_4`: read flip-flops beside the bank pins, a second repair
  pass, two placement trials for the arbitration region, and the top's first
  pass through detailed routing, views and sign-off
* :doc:`top_route_5`: wire figures fitted to the extraction, hold in both
  modes, a supply grid that feeds the sites, single-box regions with the
  arbitration logic off the fill gap's mouth, and the top's first route
  without a marker
* :doc:`site_route_5`: the clock trunk routed alone, the unreachable LOOP_LONG
  redirection removed, and port budgets from the routed top
* :doc:`site_route_6`: the site again with the ECO in rounds (SIGNOFF PASS)
* :doc:`top_route_6`: the ECO in rounds of both modes, finer clock
  alignment, the reset synchronizers and bank 2's read flip-flops to target,
  and the top's first final database since top-route-4
* :doc:`site_route_7`: the site flow on a new machine, stopped in its ECO on
  a stored guide that misses a resized cell's pin
* :doc:`site_route_8`: the ECO's repair on placement estimates, and the
  site's sign-off on this machine (SIGNOFF PASS)
* :doc:`release_1_0`: ``make signoff`` from a clean checkout, both levels
  to SIGNOFF PASS (site-route-9, top-route-7), the supply figures and the
  release verdicts
* :doc:`top_route_8`: the same commit's top on another build folder's site,
  whose ECO stopped, and the narrowed far-load rule
* :doc:`bench_loop_long_stall`: the stall that moved the LOOP_LONG span into
  its micro-op
* :doc:`release_1_1`: mirroring in a child session so that one commit
  builds the same layout in any folder, five ECO repair rounds, the own
  current density solve, and ``make signoff`` from a clean checkout with
  every target met (site-route-10, top-route-9)
* :doc:`release_1_2`: engineering change 1 as an ECO on release 1.1's top
  (top-eco-1 to top-eco-5), the site's views with pin limits, and the
  boundary nets repaired on the top's side
* :doc:`release_1_3`: engineering change 1 merged, shared tie cells, the
  repeaters and hold cells read by cause, the site's clock leaves, site
  budgets from release 1.2's top, and the release run (site signed off, top
  not)
* :doc:`release_1_4`: four site repairs with their tests, reset assertion
  timed through the clear arcs, the site's VSS feed list, the two layouts
  that stopped with the arcs in the flow, and site-route-16 and
  top-route-19 (not signed off, so not in the release table)
* :doc:`block_diodes`: antenna diodes beside every block input and every
  gate that a site drives, the TopMetal2 pairs 5 um apart, the strict
  antenna deck and the TopMetal2 spacing check; site-route-20 to 22 (22
  signed off) and top-route-23 and 24, whose ECO did not end
* :doc:`rebuild_1_4`: release 1.4 rebuilt by one ``make signoff`` from an
  empty build folder (both levels SIGNOFF PASS with release 1.4's figures, the site's and top's sign-off runs started by hand), the cause of the top's stacked antenna
  diodes, release 1.2's tree at any commit, and the added tests' checks
