Release 1.4: repairs of the site, reset assertion timing and the site's VSS feeds (site-route-14 to 19, top-route-17 to 22)
===========================================================================================================================

Release 1.4 repairs four faults of the site partition, times the reset
assertion paths, and removes a VSS feed point of the site's IR
configuration that lies between two straps. The reset assertion paths
missed by up to 3.45 ns on the first layouts, because placement had
buffered the resets for fanout; the flow now builds each reset tree for
delay, and both levels were laid out again from an empty build folder.
Both levels pass sign-off (site-route-19 and top-route-22) and our own
checks, and release 1.4 is the hand-off.

The faults
----------

Each fault has a test in the project's benches that fails on release
1.3's RTL and passes after the repair. The site bench (``tb/ravine_site_tb.sv``,
``make bench-site``) drives one site at its own ports. The first three
top tests are joined to existing runs, so the top bench keeps twelve.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
     - Tests (release 1.3's RTL)
   * - A one-pass LOOP_LONG issued the loop's first line again
     - the redirect at a LOOP_END counted only jumps to the first line
       allocated in earlier cycles, and the request logic could allocate
       that jump in the very cycle of the end line's write
     - the redirect also fires while the slot after the end line is still
       the tail, and then allocates that slot's line itself
     - ``one_pass`` (site bench): ``drive 4000 enable fff0, expected 4200
       fff0`` in run cycle 35, and 0x600 for 0x618 with late responses;
       ``one_pass_resident`` (top)
   * - A fail log read raised in the last drain cycle returned another
       entry
     - the macro read was issued from the port only if the site was
       stopped in that cycle, while the access was taken one cycle later
       from the state of that cycle
     - a registered copy of the issued read decides both the refusal and
       the answer
     - ``log_read_drain`` (both benches): LOG_CYCLE[10] gave 0xC
   * - A stall inside a match loop's pass moved the compare side's pass
       boundaries
     - the begin event's body length counted vectors, while the compare
       side stepped its pass position on every compared cycle
     - the first pass, the only one that can stall, ends at the issue
       cycle of its first MATCH_END; a pass also starts only at the begin
       or after an end, not when the position wraps
     - ``stall_in_pass`` (site bench): the site stayed in the loop
   * - A STOP that kept the last MATCH_END from the drive port still
       reported a timeout
     - the registers counted the timeout (and a match) as the sequencer
       sent the loop's last vector to the vector register, two cycles
       before it is issued
     - both results count when the output register takes that vector;
       TIMEOUT_COUNT and MATCH_COUNT hold their new counts from the cycle
       in which the loop's last vector is at the drive port
     - ``stop_in_pass`` (both benches): STATUS 0x28 and TIMEOUT_COUNT 1 for
       a STOP in run cycle 9 or 10


The top bench at the repaired RTL: its 12 runs (19 tests) pass, stall
cycles 0, loop exit 6 cycles, rejoin spread 0. Its reference model now
counts a match with the loop's last vector at the drive port, as the RTL
does, and ``test=stop_at_exit`` answers a STOP one cycle before, in and
after the cycle of a match loop's last MATCH_END (it fails on copies of the
RTL that count a match or a timeout one cycle late). The site bench runs
five tests, each at the default of 12 prefetch lines and at 14; its new
``test=one_pass_nested`` puts the one-pass LOOP_LONG into nests of two
loops. Release 1.3's RTL fails ``test=one_pass`` and
``test=one_pass_nested`` at both depths.

Reset assertion
---------------

OpenSTA leaves the preset and clear arcs out as installed, so no run had
timed the clear from a flip-flop's reset pin through Q. The four SDCs now
enable them, and a clear path gets two cycles where the register, gate or
port at its end cannot take a wrong value at the first edge:

* a register that the same reset clears, since it is still held at that
  edge;
* the enable of a clock gate whose gated registers the same reset all
  clears (found from the gate's fanout when the SDC is read), since those
  registers stay cleared whatever their clock does;
* at the top, a register that the core reset clears, reached from a site's
  reset, and at the site, the register bus answers (``csr_ready``,
  ``csr_error``, ``csr_read_data``), which the top takes only into such
  registers. A site's reset is the core reset synchronized again, so it
  asserts two cycles after it and is released two cycles after it, and
  ``rst_n`` stays low for at least six cycles (specification, Resets).

Every other clear path has one cycle. The first layouts with the arcs timed
missed badly (site-route-16: -3.454 ns at ``csr_read_data``, -2.836 ns at
the skew entries' clock gates; top-route-19 before its ECO: -2.715 ns at
the fill queue's write gate, -2.135 ns at the pattern macros' ``A_MEN``).
The cause was the reset distribution. Placement's repair buffered each
synchronizer's output for fanout alone, as chains: on site-route-16 a reset
pin sat fifteen repeaters behind the scan bypass multiplexer, 5.8 ns after
the synchronizer's clock at the slow corner::

     2    0.021    0.148    0.272    0.613 ^ _13632_/X (sg13g2_mux2_1)
     8    0.166    0.057    0.179    0.792 ^ place9625/X (sg13g2_buf_16)
     5    0.079    0.151    0.428    1.219 ^ place9594/X (sg13g2_buf_4)
     ...
     8    0.058    0.375    0.426    5.764 ^ place9529/X (sg13g2_buf_1)
                   0.375    0.004    5.768 ^ u_drive.stall_count[27]$_DFF_PN0_/RESET_B

The flow now takes that buffering out after placement's repair and builds
a tree from the multiplexer (``flow/common/reset_tree.tcl``): the loads are
split by location into at most eight groups a level, with a buffer at the
centre of each (``sg13g2_buf_16`` above two levels, ``buf_8``, then
``buf_4`` next to the loads), and the multiplexer becomes a ``mux2_2``. The
site's 1,097 reset pins then hang on 166 buffers in four levels (181
repeaters removed) and see the reset 1.6 ns after the clock at placement;
the top's 206 core reset loads (the four sites' ``rst_n`` among them) hang
on 33 buffers and its 65 AXI reset loads on 12.

The site's repair stages keep the clear arcs (its settings), and the top's
clock tree stage does (``CLEAR_ARCS=1``). The trials that set this:

.. list-table::
   :header-rows: 1

   * - Run
     - Clear arcs in
     - Result
   * - site-route-17
     - every repair stage
     - no clear path misses after the tree; global route +0.033 ns setup,
       +0.031 ns hold, 0 overflow; routed with 0 markers
   * - site-route-18
     - no repair stage
     - after the tree, 16 clear paths into ``u_drive.vector_pins``
       (registers without reset) miss, by up to 0.339 ns
   * - top-route-20 (site-route-16's views)
     - placement and the tree
     - the tree crossed the bank rows 27 times (7 otherwise), some registers
       were clocked 2.8 ns after the mean, and the tree's repair ended at
       -1.275 ns; removal missed by 0.887 ns at the fast corner
   * - top-route-21 (site-route-16's views)
     - the tree only
     - every clear path met after the tree (worst +0.69 ns at the fill
       queue's write gate, removal +0.25 ns)

The top's global route and ECO leave the arcs out, since with clear paths to
repair at global route its incremental routing had stopped the router
twice (top-route-17 and 18). The timing views leave them out at both levels:
``write_timing_model`` would fold a clear path into every clock-to-output
arc.

The site (site-route-19)
------------------------

``make handoff`` in a clean clone at fa224bf, 8 threads, from an empty build
folder; its views and budgets were written again at 2fbb018, whose changes
leave the site's stages as they were. The ECO ran three rounds, func, shift
and func: one gate resized for a -0.029 ns setup miss, and shift needed
nothing (site-route-16's ECO had run func alone).

.. list-table::
   :header-rows: 1

   * - Figure
     - site-route-13 (release 1.3)
     - site-route-16
     - site-route-19
   * - Cells
     - 14,585
     - 14,688
     - 14,648
   * - Setup, slow, in sign-off
     - +0.154 ns
     - -3.454 ns (clear paths)
     - +0.0037 ns (``u_prefetch.response_valid`` to ``next_line[10]``)
   * - Clear paths, worst, slow
     - not timed
     - -3.454 ns
     - met; outputs +0.380 ns (``csr_read_data[22]``)
   * - Hold, fast, in sign-off
     - +0.031 ns
     - -0.005 ns (``scan_out[2]``, shift)
     - +0.038 ns
   * - Removal, fast
     - not read
     - not read
     - +0.397 ns
   * - Power
     - 28.70 mW
     - 28.73 mW
     - 28.77 mW
   * - Static IR drop at 1.0 x peak, VDD / VSS
     - 0.118%
     - 0.133% / 0.097%
     - 0.130% / 0.097%
   * - Mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20

Its first sign-off (``signoff run signoff/ravine_site.toml --record``)
passed every check but slack, and slack failed only on the three pending
rows that nothing failed under any more::

    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ravine_site:slack:setup/func/slow_1p08V_125C: remove the row

The rows went (d256a3e). The next run's mutants could not build the site
bench, which named the site's PREFETCH_LINES where sign-off puts a netlist
without parameters; the default build names none since db0857a. Then::

    SIGNOFF PASS ravine_site: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The current density check (``scripts/check_em.py``) gives a worst ratio of
0.563 (VDD Metal1 at (666.96, 15.12) um), and its own solve's drop 0.370%
VDD and 0.226% VSS.

The top (top-route-22)
----------------------

``make handoff`` in the same clone at 2fbb018, from site-route-19's views.
The clock tree stage (clear arcs in its repair) ended at -0.139 ns, with
every clear path met on its estimate, and global route at +0.003 ns (clear
arcs out), hold +0.030 ns, no overflow. Detailed routing took 87 minutes
and left 68 markers, all within 200 um over bank 0's vector 0 macro, whose
pins face north while the fill data nets that reach them come from the
south band, so the router takes them over the macro on Metal4 to
TopMetal1. The ECO's first round cleared them (0 markers in every later
round).

The first ECO (at 2fbb018) left the clear arcs out, and the sign-off on
its database failed slack::

    fail setup/func/slow_1p08V_125C: -0.73424 ns (at least 0), u_core_reset_sync.stage[1]$_DFF_P_/Q to u_pattern_memory.g_bank[3].u_vector0.u_macro/A_MEN; 7 of 5279 endpoints miss, by 2.158 ns in all
    fail hold/func/fast_1p32V_m40C: -0.004672 ns (at least 0), u_pattern_memory.g_bank[0].u_vector1.read_data[15]$_DFF_P_/Q to u_line_crossbar.g_site[1].data_register[79]$_DFF_P_/D; 1 of 5195 endpoints miss, by 0.004672 ns in all

The setup miss ran through two repeaters that global route's repair had put
on a branch of the core reset tree, where the arcs were out::

     6   87.5226    0.0624    0.4300    5.5992 v reset_tree_core_2/X (sg13g2_buf_16)
     3  175.4419    0.9017    0.7592    6.3584 v rebuffer13265/X (sg13g2_buf_1)
     3  339.5314    0.8815    0.8595    7.2180 v rebuffer13264/X (sg13g2_buf_2)
     8   19.3146    0.0966    0.6608    7.8787 v fanout14422/X (sg13g2_buf_2)

The hold miss was a pin that ``repair_timing -hold`` found met on its own
estimate, so the ECO's rounds added nothing there. At d7a9437 the top's ECO
keeps the clear arcs, and a round whose hold repair adds no cell gives each
pin that the extraction has short a ``buf_1`` of its own where setup allows.
The ECO was run again from the routed database: nine rounds, 430 cells
changed, the clear arcs' worst -1.720 ns in the first round, one hold buffer
(``data_register[79]``) in the fifth. Its last measure, -0.231 ns at
``u_site0/line_request_ready``, is a clear path from the core reset against
the site's input budget view; against the site's timing view, as sign-off
times it, that path has +1.576 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-16 (release 1.3)
     - top-route-22
   * - Cells (goal at most 15,500)
     - 15,211
     - 15,210
   * - Setup, slow, in sign-off
     - +0.199 ns
     - +0.0135 ns (clear path to ``g_queue[2]``'s head gate)
   * - Hold, fast, in sign-off
     - +0.013 ns
     - +0.0059 ns
   * - Removal, fast
     - not read
     - +0.214 ns
   * - Port skew, ``clk``
     - 0.327 ns
     - 0.221 ns
   * - Static IR drop at 1.0 x peak, VDD / VSS
     - 0.531%
     - 0.531% / 0.489%
   * - Power with the four sites (goal at most 176.2 mW)
     - 175.70 mW
     - 175.30 mW
   * - Mutants, all / control
     - 28 of 30 / 15 of 20
     - 27 of 30 / 16 of 20

``signoff run signoff/ravine_mlr.toml --record`` on this database::

    SIGNOFF PASS ravine_mlr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``signoff run --release`` at fab9747 (sign-off configurations as at
db0857a) passed on both levels: SIGNOFF PASS ``ravine_site`` (29 checks)
and ``ravine_mlr`` (30 checks). CI's ``.ci/run`` passed on clean clones with
an empty HOME at fab9747 (13 min 48 s) and f7bf94b (14 min 31 s).

Our own checks on both levels (``make -k`` in the clone)::

    SCAN FLUSH PASS (ravine_site: 8 chains, 3,083 flip-flops; ravine_mlr: 40 chains, 14,196)
    check_trunks: 484 trunk nets (site) and 16 (top) on Metal4 and above at twice the default width and spacing
    check_targets: all passed (both levels)
    EM PASS: worst ratio 0.563: VDD on Metal1 wire at (666.96, 15.12)      (site)
    EM PASS: worst ratio 0.833: VDD on Metal1 wire at (4684.56, 419.58)    (top; top-route-16: 0.678)
    flat_timing mode=func corner=slow result=PASS setup_wns=0.004 ... hold_wns=0.175
    flat_timing mode=func corner=fast result=PASS setup_wns=1.469 ... hold_wns=0.006
    flat_timing mode=shift corner=slow result=PASS setup_wns=11.191 ... hold_wns=0.175
    flat_timing mode=shift corner=fast result=PASS setup_wns=16.303 ... hold_wns=0.006
    site_budgets: every judged group holds its budget

The top's drc with the kit's extra rules (``make drc-extra-top``, the
sites read as macros whose drc and lvs passed in the site's sign-off) ran
on top-route-22's GDS after the release::

    PASS  drc          3 of 3 items passed, 5683 s
    deck pass ran 862 KLayout rules

The site budget check first failed 15 groups, all in shift, by up to
13.3 ns (``scan_out`` at the slow corner). With the clear arcs in, the
site's shift figures at its outputs were clear paths from ``rst_n``, which
the shift constraints bound at 40 ns through the reset pins (the site's
sign-off: ``rst_n`` to ``fmt_enable[3]``, 23.37 ns), and the script
compared them with the shift budgets. In shift the resets come straight
from the pins and every path through a reset pin is bounded, so the
script now leaves the clear arcs out of that mode (5fb0a51); func keeps
them. Run again, every group holds; the closest is ``fetch_in`` setup at
the slow corner, 0.000 ns over its budget at ``u_site1/line_response_tag[1]``.
The four-state reset simulation ran in CI's run of fab9747 (passed).

The top's worst current density moved from 0.678 to 0.833 of the limit, on
the VDD rail of Metal1 at (4684.56, 419.58) um, at the mouth of the passage
between banks 1 and 2 on the channel's south edge. Read from the ECO's
database by location, that stretch of rail feeds four ``buf_8`` clock
drivers side by side: two passage buffers of the tree
(``clock_crossing_buffer_1`` and ``clock_crossing_buffer_4``), the register
tree's ``clkbuf_regs_1_`` and the repeater ``wire13941``, with bank 2's
first read data registers next to them. Each switches every cycle at full
strength between the same two rail vias, so the figure follows how the
tree stage placed its buffers at that mouth.

The 68 markers after detailed routing (37 metal spacing, 31 shorts, on
Metal4 to TopMetal1) lie over the east half of bank 0's vector 0 macro
(x 3,550 to 3,635 um, y 230 to 370 um). The fill queue's write data
registers sit in the south band under banks 0 and 1 (x 3,198 to 3,971 um,
y 18 to 98 um), next to the ``fill_data`` ports, while the macros' pins face
the channel, so every write data net to a vector 0 macro crosses that
macro's row. In the ECO's database 46 of the 64 ``A_DIN`` nets of bank 0's
and of bank 1's vector 0 macro are driven from the south band (23 at
bank 2, 15 at bank 3; none of the address or mask nets). Over the macro
those nets have Metal4 between its supply pins, Metal5 between the macro
grid's stripes and TopMetal1, and the router's last passes could not
separate the densest bundle. A fill write stage in the channel, fed through
the passages, would take them off the macro; it has not been tried.

What is open
------------

* The site's setup slack in sign-off is +0.0037 ns and the top's
  +0.0135 ns, which leaves no margin for another extraction.
* The two-cycle rules for clear paths rest on the reset proof for the
  synchronizers' timing (``make check-reset-proof``, added after the
  release); the set of registers and gates they cover comes from the
  constraints' own search, and the reset tree builder sizes by level, not
  load (verification notes, Reset proof and Known weaknesses).
* ``test=one_pass_nested`` meets the fault with one response three cycles
  late at latency 2, found by a sweep; a later timing change could move the
  case off the fault without a failure showing. ``test=stop_at_exit`` runs
  on site 0 at latency 5 only.
* The site's ``fetch_in`` setup budget holds with nothing to spare.
* The router's markers over bank 0's vector 0 macro, cleared by the ECO,
  come from the fill write data crossing the macro row; moving the write
  stage into the channel has not been tried.
* The release 1.2 tree (``make release-1-2-tree``, ``make bench-1-1``)
  runs in a checkout of a3efe42 only, since the repairs change ``rtl/``
  and ``tb/``; it is outside CI.
