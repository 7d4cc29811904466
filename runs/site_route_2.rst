site-route-2 and site-route-3: the site on the final RTL, and its first sign-off runs
===================================================================================

site-route-2 took the site with PREFETCH_LINES = 12 (commit f0b5037) from
synthesis to GDS with the stages of commit 2843ead, on 8 threads. site-route-3
is the same netlist with the flow of commit 6d9bd8d, which adds a 10%
capacitance margin to the repair at global route; placement and the tree are
identical in both.

::

    ravine_site routed, extracted, func.sdc            (site-route-3)
    cells                        17181 (3753 buffers, 1146 inverters)
    flip-flops                   3094
    die                          1383.48 x 691.74 um
    utilization                  55.2 %
    setup WNS (slow)             0.537 ns, TNS 0.000 ns
    hold WNS (fast)              0.047 ns, TNS 0.000 ns
    hold WNS (slow)              0.204 ns, TNS 0.000 ns
    first global route usage     23.00 %, overflow 0 (0 horizontal, 0 vertical)
    router DRC markers           0

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Utilization
   * - placement, chains stitched
     - +0.334
     - -0.255
     - 51.0%
   * - clock tree, repaired
     - +0.079
     - +0.021
     - 55.1%
   * - global route, repaired
     - -0.052
     - +0.035
     - 55.2%
   * - routed, extracted (site-route-2)
     - +0.506
     - +0.050
     - 55.2%
   * - routed, extracted (site-route-3)
     - +0.537
     - +0.047
     - 55.2%

The eight chains hold 386 or 387 flip-flops each (3,094 in all), and no chain
ends on the reset synchronizer's first stage.

Sign-off
--------

The first ``signoff run`` on site-route-2 failed four checks: ``slack``,
``electrical``, ``mutants`` and ``record``. In shift mode the recovery check
from ``rst_n`` missed by 1.027 ns at 468 reset pins::

    fail recovery/shift/slow_1p08V_125C: -1.0274 ns (at least 0), rst_n to
    u_skew.compare_count[8]$_DFFE_PN0P_/RESET_B

The path began at 1.763 ns, the clock latency of the reference pin that our
input delay named, so the 5 ns bound on the reset tree (3.9 ns of buffers
from the pin) counted the tree's latency twice. The shift constraints now
give ``rst_n`` its input delay against the clock alone, and the top's
functional constraints do the same for both reset pins.

The skew macro's read data pin ``B_DOUT[12]`` drove 66.4 fF against its
64 fF limit. Its flip-flop is 294 um away, and the net carries a long-wire
buffer. The repair at global route now keeps a 10% capacitance margin, but
site-route-3 extracted the same 66.4 fF, so the estimate at global route is
more than 10% below the extracted load there. This pin is still open.

The second run, on site-route-3 with ``--record`` (commit 6d9bd8d with the
power window in the working tree), passed 26 checks, among them ``slack``
(setup +0.311 ns, hold +0.040 ns over both modes and corners), ``drc``,
``lvs`` (11 of 11), ``ir`` (VDD 0.089%, VSS 0.065%), ``power`` (23.6 mW in
the workload's peak window), ``gatesim``, ``equiv``, ``crossings`` and
``coverage``. It failed ``electrical`` (the pin above) and ``mutants``: 24 of
30 (80%, 85% required) and the control-logic set passed. The survivors are a
skew queue index bit, two registers without reset in the prefetch buffer
(``outer_resume``, ``response_valid``), a redirect keep term, a constant in
the skew tail count and a decode bit of the match-end flag.

Our own checks on site-route-3
------------------------------

* Scan flush: 8 chains of 386 and 387 return their patterns, 3,094 of 3,094
  flip-flops on passing chains (64 s to build, under 1 s to run).
* Clock trunks: 833 layer violations on 592 trunk nets, no width or spacing
  violation. Metal2 carries 645 um and Metal3 1,843 um of trunk wire against
  21.3 mm on Metal4 and 32.0 mm on Metal5. The lower-layer pieces are where
  the router climbs from a buffer pin and where it joins buffers that the
  tree placed side by side, 2 to 13 um long.
* Targets: 8 of 12 met. The sequencer's median is 391 um up the core, outside
  the south band. Two placement trials were dropped. A region for the
  sequencer alone in the middle half of the band met its target but pushed
  the prefetch buffer's median out to the west (setup +0.039 ns at
  placement). A region for both in the middle three quarters met the
  prefetch buffer's target, left the sequencer's median 5 um west of the
  middle half, and took setup at placement to -0.226 ns. The read data of
  both macros is not all within 50 um of the pins (158 and 294 um at
  worst).
