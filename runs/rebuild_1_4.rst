Release 1.4 rebuilt from an empty build folder, and the top's antenna diodes
============================================================================

This run rebuilt release 1.4 with ``make signoff JOBS=8`` in a clean clone
of 233b69f whose build folder began empty. Its flow inputs are those of
release 1.4, so it tells whether one ``make signoff`` reproduces the
release without the stage-by-stage steps that made it. Its databases were
also read for the cause of the top's stacked antenna diodes.

The rebuild
-----------

The run started at 08:59 and built both levels through their views in
4 h 48 min. The site took 34 minutes. The top's detailed routing took
8,829 s and its ECO 4,176 s, against 3,997 s and 2,284 s for the same
stages on another machine, where an earlier ``make signoff`` from an
empty folder (at 39a0870, with the same flow inputs) had reached the
site's sign-off when that machine was shut down. Every figure that the stages report came out as release
1.4's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Rebuild
   * - Site cells, utilization
     - 14,648, 53.0%
     - 14,648, 53.0%
   * - Global route usage, overflow (site, top)
     - 24.19%, 19.46%, 0
     - 24.19%, 19.46%, 0
   * - Top router markers after detailed routing
     - 68
     - 68
   * - Top ECO rounds, first and last setup measure (slow)
     - 9, -1.720 ns, -0.231 ns
     - 9, -1.720 ns, -0.231 ns
   * - Top cells, utilization
     - 15,210, 58.0%
     - 15,210, 58.0%

The site's ``signoff run`` (29 checks, ``-j 6``, 33 min) was started by
hand while the top's ECO ran, with the same configuration that ``make
signoff-site`` uses::

    SIGNOFF PASS ravine_site: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It gave setup +0.003686 ns, hold +0.038285 ns, 14,648 cells, 28.773 mW and
IR drops of 0.130% (VDD) and 0.097% (VSS), release 1.4's figures. ``make
signoff`` then started the same run again; we stopped it, and the make
with it, to leave the machine to the top, so the make itself did not run to
its end. Its report was copied to ``build/ravine_site/signoff_report`` as
``make signoff-site`` does after a pass, and the top's sign-off was started
by hand as ``make signoff-top`` would run it.

The top's ``signoff run`` (``-j 8``, 31 min) passed on the rebuilt top::

    PASS  drc          3 of 3 items passed, 1331 s
    PASS  ir           2 of 2 items passed, 1589 s
    PASS  mutants      2 of 2 items passed, 1864 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS ravine_mlr: 30 passed; not applicable: lock, frozen, rebuilt, faults

It gave setup +0.013531 ns, hold +0.005907 ns, 15,210 cells, 175.30 mW
with the four sites and IR drops of 0.531% (VDD) and 0.489% (VSS), again
release 1.4's figures, and its record check found the run equal to
release 1.4's recorded row. Of our own checks, the scan flush (40 chains),
trunks and floorplan targets passed on both levels (``make -k check-scan
check-trunks check-targets``). The current density check (worst 0.563 at the site,
0.833 at the top) and flat timing (func slow setup +0.004 ns, fast hold
+0.006 ns, every mode and corner passing) passed as well, with release
1.4's figures, and so did the site budget check, in which every judged
group holds, the closest again ``fetch_in`` setup at the slow corner with
0.000 ns to spare at ``u_site1/line_response_tag[1]`` (``make -k check-em
flat-timing check-site-budgets``, 15 min). The reset simulation and the
reset proof, which read only the RTL, passed in CI's run of bbf6025.


Antenna diodes at the top
-------------------------

We read the rebuilt top's global route database (``5_1_grt.odb``) with
``make antenna-census`` (``scripts/antenna_census.tcl``). It holds 1,489
diodes. The flow placed 1,314 of them itself, one beside each site input
and each gate that a site drives (1,296) and 18 on the clock trunk, and
``repair_antennas`` added 175.

.. list-table:: Repair diodes by net, ``5_1_grt.odb``
   :header-rows: 1

   * - Diodes on the net
     - Gate loads
     - Nets
   * - 1
     - 1 to 4
     - 43
   * - 2
     - 2 or 3
     - 6
   * - 4
     - 2
     - 26
   * - 4
     - 3 or 4
     - 4

The repair first found 511 violations at its 40% margin and cleared most
of them with 619 jumpers on 446 nets. The 79 left took the 175 diodes::

    [INFO GRT-0012] Found 511 antenna violations.
    [INFO GRT-0302] Inserted 619 jumpers for 446 nets.
    [INFO GRT-0012] Found 79 antenna violations.
    [INFO GRT-0015] Inserted 175 diodes.

To see how a net gets four, we removed the 175 repair diodes from a copy
of the database, routed it globally again with the level's layer settings,
and ran ``repair_antennas`` for one round with its debug print on. A net
with two loads that both break a rule prints two entries of two diodes
each. ``net10618`` is typical: a ``buf_4`` in the south band drives
``A_DIN[57]`` of the vector 0 macros of banks 2 and 3. With its diodes
removed, ``check_antennas -verbose`` gives each macro pin a cumulative
ratio of 275.91 on Metal5 against a limit of 200, and no partial ratio
over its limit. For a pin that breaks the cumulative ratio on a layer, the
repair adds one diode to every gate of the net (OpenROAD's checker calls
this a first, naive approach). It does so once for each such pin, so a net
with n of them gets n diodes beside every gate, and up to n times that
again when more than one layer is broken. One diode would have served each
pin here. A ``sg13g2_antennanp`` has 2.0154 um2 of diffusion, and the
kit's rule lifts the cumulative limit from 200 to more than 3,200 as soon
as 0.16 um2 of diffusion is on the net. That is how top-route-16 came to
eight diodes on a two-load net.

The same happens in detailed routing's antenna rounds, which found 85, 7
and 2 violations and added 181, 21 and 3 diodes. The surplus costs area
and a few femtofarads a net, and every net still meets the rules in
sign-off, so the layout was not changed. Keeping one repair diode per gate
and checking again would remove it, and it has not been tried.

Release 1.2's tree
------------------

``make release-1-2-tree`` had failed since the repair release, because it
reversed the engineering change's patches on ``rtl/`` and ``tb/``, which
the repairs had changed. Release 1.2's patch now also takes ``rtl/`` and
``tb/`` straight to release 1.1's sources, the tree passes its checksums
at every commit since 0d65d8b, and CI lays it on every landing. ``make
bench-1-1`` passed in the tree as laid at 0d65d8b (21 min at three jobs)::

    PASS  design       14 of 14 items passed, 3 s
    PASS  coverage     3 of 3 items passed, 847 s
    PASS  bench        16 of 16 items passed, 847 s
    PASS  mutants      2 of 2 items passed, 1258 s

The mutants caught 28 of 30, and 15 of 20 in control logic.

The added tests
---------------

Five tests joined the top bench at 92fd2a9 (verification notes, Tests and
Results). At bbf6025 the site's function checks passed with them on the
rebuilt site (``signoff run signoff/ravine_site.toml --only
design,bench,gatesim,coverage,mutants``, 53 min at three jobs)::

    PASS  bench        15 of 15 items passed, 3006 s
    PASS  coverage     3 of 3 items passed, 3009 s
    PASS  gatesim      24 of 24 items passed, 3038 s
    PASS  mutants      2 of 2 items passed, 3159 s

Lines and branches stay at 100%, and the site's mutants at 26 of 30 and
19 of 20, with the same survivors. CI's ``.ci/run`` passed on a clean clone
of bbf6025 with an empty HOME in 28 min 26 s, on a machine that was
running the rebuild's ECO and the site's checks at the same time (release
1.4's runs took 13 min 48 s and 14 min 31 s on another machine).

The top's gate-level runs with the added tests passed on the rebuilt top's
netlists at bbf6025 (``signoff run signoff/ravine_mlr.toml --only
gatesim``, 10 min at six jobs)::

    PASS  gatesim      24 of 24 items passed, 588 s

What is open
------------

* No single ``make signoff`` has yet run to its end. In this run the site's
  sign-off and the top's were started by hand, and our own checks were
  run by hand after them.
* The rebuilt top's ECO database has 675 repair diodes, against 175 after
  global route, and 84 nets with more repair diodes than loads. Among
  them ``fanout14643``, a ``buf_2`` that the ECO added, now drives only
  eight diodes and nothing else, and nine nets carry seven diodes on one
  load. The ECO's splitting of nets and its antenna rounds leave these,
  and they were found by the census, not examined further. The layout is
  release 1.4's, so release 1.4 has the same cells.
* CI's run at bbf6025 took 28 min 26 s, over the 20 minutes that CI aims
  at, on a machine shared with the rebuild. It has not been timed alone on
  this machine.
