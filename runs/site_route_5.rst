site-route-5: the trunk routed alone, the LOOP_LONG first-line redirection removed, port budgets from the routed top
====================================================================================================================

site-route-5 is the site flow of commit 0b2d3ec on 8 threads, run from
synthesis in a scratch build of its own, so that the top's run of the same
hours could keep site-route-4's views. It brings together three changes that
each need a run of the site:

* The clock trunk is routed first, alone on Metal4 and Metal5, and held
  fixed while the other nets route and in the ECO stage (see the
  specification, Routing and ECO).
* The prefetch buffer's redirection at a LOOP_LONG's first line, which no
  program can reach, is removed with the hold that guarded two of them close
  together (design review D4): 325 cells fewer after synthesis.
* The port budgets come from the routed top's extraction
  (``scripts/site_budgets.sh`` on top-route-4's and site-route-4's sign-off
  runs), each with 0.2 ns for the top's closure (see the specification,
  Site port budgets).

Stages
------

::

    ravine_site               placement   tree       global route   routed, ECO
    cells                     15,089      16,560     16,639         16,648
    setup WNS (slow)          +0.062 ns   -0.001 ns  -0.056 ns      +0.025 ns
    setup TNS (slow)          0           -0.001 ns  -0.209 ns      0
    hold WNS (fast)           -0.245 ns   +0.020 ns  +0.030 ns      +0.017 ns
    utilization               -           -          -              54.2 %

Global route: no overflow, 23.75% usage. The trunk pass and the main route
both ended with 0 router markers. The ECO stage found setup -0.130 ns on its
own extraction, added three buffers and resized two cells, and left setup
+0.025 ns, hold +0.017 ns and no limit miss (16 nets rerouted, 0 markers).
The synthesized netlist has 11,533 cells (site-route-4: 11,858), the routed
site 16,648 (17,186).

Sign-off
--------

``signoff run signoff/ravine_site.toml -j 4`` on the ECO's database passed
28 checks, among them slack, electrical, routing, drc, lvs (11 of 11), ir,
power, equiv, rtl, gatesim, crossings, coverage and mutants, and failed only
``record``, since the run's figures differ from site-route-4's row in
``runs/signoff.csv``. The scratch build has no copy of the locked limits'
source, so ``lock`` did not apply there. A second run with ``--record``
wrote the new row (see below).

::

    setup slack, slow           +0.025 ns        hold slack, fast    +0.017 ns
    power (peak window)         29.04 mW         static drop         0.120 % (1.44 mV)
    synthesized cells           11,533           cell area           327,548 um2
    die                         1383.48 x 691.74 um (957,008 um2, goal 975,000)

The peak window is the new workload's (5148.1 to 7318.1 ns, 255 cycles):
every formatter output toggles and every site logs a fail in every cycle,
each site fetches one line every second cycle from a bank no other site
reads, and the fill port writes in two of three cycles.

Our own checks
--------------

* ``scripts/check_trunks.tcl``: 435 trunk nets on Metal4 and above at twice
  the default width and spacing, 0 violations (site-route-4: 1,109).
* ``scripts/check_targets.tcl``: all targets met.
* ``scripts/scan_flush``: 8 chains, 3,070 of 3,070 flip-flops.
* ``scripts/check_em.py`` on the sign-off run's currents at 1.25 times:
  PASS, worst ratio 0.850 (VDD, a Metal1 rail at x 669.9 um, y 15.1 um,
  next to a rail via stack at the south edge; site-route-4 0.529 with the
  old window).

Against site-route-4 the worst setup slack fell from +0.200 ns to +0.025 ns.
In the trunk's own trial on site-route-4's RTL it fell to +0.034 ns, at a
clock-gate enable of the prefetch buffer whose wire, with the same length,
extracted 15% more capacitance beside the held trunk. The tighter port
budgets cost the rest.
