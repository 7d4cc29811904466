Verification
============

The design is verified at the top level by a self-checking bench,
``ravine_mlr_tb``, written from the specification and the interface, not from
the RTL. It runs under the ``signoff`` command, which builds it with Verilator
and runs it once for each test below. The sites are tested where they stand,
inside the top. A reference model (``ravine_mlr_model_pkg``) follows the
specification cycle by cycle and is the bench's scoreboard. A second bench,
``ravine_site_tb``, drives one site at its own ports for the cases that need
a line held back or a register access raised in a chosen cycle (see The site
bench).

How the bench checks
--------------------

Each site has a device model that answers the vector at the drive port in
cycle d with comparator bits in cycle d+L, where L is the site's LATENCY, and
whose pins can be scripted to pass, fail or match at chosen vectors. In every
cycle the bench compares each site's ``fmt_drive`` and ``fmt_enable`` with the
model. It checks the data, response and latency of every AXI access, the AXI
handshake rules, ``irq``, and ``fill_ready`` (its reset lags, at most two
lines in three cycles, never stuck low when idle), and reads back the counters
and the fail log after each run. Inputs change at 40% of the clock period and
outputs are sampled 0.5 ns before each edge; ``s_axi_aclk`` rises 0.2 ns after
every other ``clk`` edge. Every test has a watchdog of 20,000 cycles.

Where the specification leaves the exact cycle open (the start of a run after
the START write, the end of the drain, counter reads while running, and
releases that depend on a register write), the bench accepts a window of a
few cycles and checks the outcome inside it.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - the peak load: four sites on four addresses, every pin toggling, a fail
       every cycle until each fail log overflows, the fill port writing
       continuously, match loops exiting; prints the three figures
   * - ``test=loops``
     - R1 (six-line match loop ending at vector 0, exiting while four sites
       conflict on one bank and the fill port writes), R2 (20-line LOOP_LONG,
       counted loop around a match loop), R3 (exit with requests in flight),
       one-line loops at lines 0, 4, 8 and 12 with a fill to bank 0 (second
       review, case 2)
   * - ``test=exit``
     - R4 (exit count port to port), latency 20 with the vector before the
       loop passing (second review, case 1), timeouts
   * - ``test=exit_refill``
     - a LOOP_LONG of 7, 8 and 9 lines right after a six-line match loop exits
   * - ``test=rejoin``
     - R5 (halt while three wait, halt in the cycle the last one arrives,
       disable while waiting and enable again), a disabled site, second review
       case 5
   * - ``test=reset_core``
     - R6 (AW taken, core reset, then W), core reset alone in mid-traffic, an
       access in the first cycle after the reset, second review case 4, and
       with ``scan_mode`` set a reset that stops the sites and ``fill_ready``
       within its cycle
   * - ``test=reset_axi``
     - AXI reset alone in mid-traffic with a write to a running site pending,
       an access in the first cycle after it
   * - ``test=registers``
     - every register, the refusals of the access-while-running table,
       unmapped, misaligned and partial-strobe accesses
   * - ``test=counter_clear``
     - FILL_COUNT cleared while the fill port writes, first with the sites
       stopped and then with four sites running through rejoin labels,
       RELEASE_COUNT cleared between releases, partial-strobe writes to both
       counters and writes to ID and SITE_STATE refused with the counts
       unchanged, the new ID
   * - ``test=clear_collision``
     - a fill line written and a rejoin release made one cycle before, in and
       one cycle after the cycle in which a write clears the counter, and the
       same for a read of it
   * - ``test=clear_after_reset``
     - a clear as the first access after a core reset alone and after an AXI
       reset alone, each in mid-traffic, then counting on from the clear
   * - ``test=faillog``
     - latency 40, halt with a fail on a late vector (second review, case 3),
       log reads refused until stopped, no false fail from stale skew words
   * - ``test=errors``
     - program errors (one per site and round, including REPEAT at vector 1
       of a match loop's first line), match timeouts, REPEAT
   * - ``test=fill``
     - fill ordering, the fill port and a site on one line
   * - ``test=short_loops``
     - seven-line LOOP_LONG loops fetched at full rate (at the start, straight
       after a redirection, and as the first line fetched after a match exit
       with four sites on one bank), nine-line loops around them, a one-pass
       LOOP_LONG whose end line is the first line fetched after an exit,
       zero-pass MATCH_WAIT loops back to back and in front of loops that
       match, masked pins (codes 6 and 7), STALL_COUNT cleared by the next
       START
   * - ``test=one_pass_resident``
     - site 0 alone from 0x400 at latency 4 through a one-pass LOOP_LONG of
       16 lines (0x401, end line 0x20F) that holds a two-pass LOOP at 0x408,
       11 lines before the end line, then 20 vectors to a HALT at 0x434. The
       drive port must show the issued path to the HALT, 0x420 in run cycle
       35 if nothing stalls, and a stall is accepted only at 0x420
   * - ``test=log_read_drain``
     - site 0 at latency 9 runs 21 vectors that all fail, and from the cycle
       after its last vector (0 to 5 cycles later, one round each) the host
       reads LOG_CYCLE[6] (0x1830) until it is answered OKAY. A read while
       the site drains must get SLVERR with data 0, and the OKAY one must
       return 6
   * - ``test=stop_in_pass``
     - site 0 at latency 9 from 0x140: four vectors, a match loop of two
       passes (MATCH n = 1 at 0x144, MATCH_END at 0x147) that never matches,
       six vectors and a HALT. A STOP is written 0 to 5 cycles into the run,
       one round each, and STATUS, TIMEOUT_COUNT and the other registers are
       read against the model, which counts the timeout only when 0x147 was
       issued. The STOPs must land in run cycle 10 (STATUS 0x08, no timeout)
       and in run cycle 12 (0x28, one timeout)
   * - ``test=stop_at_exit``
     - site 0 at latency 5: four or five vectors, a match loop of five
       vectors and four passes (MATCH n = 3), six vectors and a HALT. A match
       in pass 1 leaves the loop at pass 3's MATCH_END, a match in pass 2
       arrives in the cycle of pass 4's MATCH_END and still counts as a match,
       and with no match pass 4 times out there. A STOP lands one cycle
       before, in or after the cycle in which that MATCH_END is at the drive
       port, one round each, and STATUS, MATCH_COUNT and TIMEOUT_COUNT are
       read against the model. The count must be there for a STOP in that
       cycle and missing for one in the cycle before
   * - ``test=irq_clear_race``
     - site 0 alone at latency 4 runs 24 vectors and a HALT, started at the
       first or the second vector, so that the HALT falls on the parity that
       an aimed access needs. With the HALT at the drive port in cycle H,
       SITE_STATE bit 0 falls at the end of cycle H+1, so IRQ_STATUS bit 0 is
       set in H+1. A read of IRQ_STATUS and a write of 1 to it act one cycle
       before, in and one cycle after H+1, one round each, with IRQ_ENABLE
       bit 0 set. The reads must return 0, 0 and 1. After the writes the bit
       must read 1, 1 and 0, and ``irq`` must follow it
   * - ``test=stop_at_halt``
     - site 0 at latency 5 runs 20 vectors and a HALT from 0x1C0 (HALT in
       run cycle 20), or the last 19 and the HALT from 0x1C1 (run cycle 19).
       A STOP lands in run cycle 18 or 20, so that it comes one cycle before,
       in or one cycle after the cycle in which the HALT is at the drive
       port. STATUS must read 0x08, 0x0C and 0x04, and CYCLE_COUNT 19, 21
       and 20
   * - ``test=fill_order``
     - site 0 alone at latency 4 from line 1600 runs 12 lines, a LOOP_LONG of
       20 lines three times and a HALT. Line 1622 (at the drive port in run
       cycles 44, 84 and 124) is filled from run cycle 4, before the site can
       ask for it, and line 1626 (run cycles 52, 92 and 132) from run cycle
       54, after its read for pass 1 and before its read for pass 2. A read
       of FILL_COUNT after each line shows the write done in time. Every pass
       must issue the new line 1622, and line 1626 must be the old line in
       pass 1 and the new one in passes 2 and 3
   * - ``test=fifth_event``
     - three MATCH_WAIT 0 loops that time out at once, with two NEXT vectors
       between them at latency 2 and 3 (the specification's example) and
       with three at latency 4 and 5. At latency 3 and 5 the third loop's
       vector would make a fifth match-loop event, so the site must stop
       there with a program error (STATUS 0x30, TIMEOUT_COUNT 2). At latency
       2 and 4 it must run to its HALT (STATUS 0x24, TIMEOUT_COUNT 3)
   * - ``test=loop_long_span``
     - a LOOP_LONG that gives a span of 6 lines at vector 0 of its line, and
       one that gives 2 lines at vector 1, each with its LOOP_END in the last
       line of that span. The site must stop at the LOOP_LONG vector with a
       program error (STATUS 0x10), and run a span of 7 lines to its HALT

The tests ``counter_clear``, ``clear_collision`` and ``clear_after_reset``
come with release 1.2 (see :doc:`specification`, Engineering change 1) and
are not in release 1.1's bench. Sign-off allows a bench twelve runs, so
``designs/ravine_mlr.json`` runs them after ``test=registers`` in one run,
``+test=registers,counter_clear,clear_collision,clear_after_reset,irq_clear_race``
(the bench runs a list of tests in turn). The later tests run the same way,
each behind the test nearest to it: ``+test=short_loops,one_pass_resident``,
``+test=faillog,log_read_drain``,
``+test=exit,stop_in_pass,stop_at_exit,stop_at_halt``,
``+test=fill,fill_order`` and ``+test=errors,fifth_event,loop_long_span``.
The other six runs are those of release 1.1. A STOP written over AXI lands
only in even run cycles, since START and STOP take the same path from
``s_axi_aclk``, so the odd cycles of
``stop_in_pass`` are run in the site bench. ``stop_at_exit`` reaches the odd
cycles with its second program, which has one more vector ahead of the loop.

The site bench
--------------

``ravine_site_tb`` holds one ``ravine_site`` as ``dut`` and stands in for the
top at its ports. Its line server has the top's request queue of two entries
with registered ready and the top's read timing: a request at the port in
cycle t is answered at the port in cycle t+4. A test can make any request
wait up to three cycles at the queue head, or hold ready low for a number of
cycles from the cycle in which the site asks for a chosen line. The bench
drives the register bus itself, so that an access can be raised in a chosen
cycle, and checks that ``csr_ready`` comes two cycles after ``csr_valid``
rises (two or three for a fail log read). The drive port is compared in
every cycle with the site model of ``ravine_mlr_model_pkg``, and the counters,
STATUS and fail log are read back after every run. Each vector drives its own
address on pins 15 to 4, so that every vector and every stall shows at the
port. Pins and cycles with nothing to compare are answered with both
comparator bits set, which fails every expectation. Every test has a watchdog
of 20,000 cycles, and the bench prints BENCH PASS or BENCH FAIL like the top
bench.

The bench is an ``[[extra_bench]]`` of ``signoff/ravine_site.toml``. Sign-off
uses it for the site's coverage and mutants beside the top bench, while its
``bench`` check runs the top bench alone. ``make bench-site`` builds it with
Verilator, the kit's SRAM models and our model of the clock gate cell, once
at the default of 12 prefetch lines and once at 14 (the testbench's
``PREFETCH_LINES`` parameter, which it passes to the site). Every test runs
on both builds, each in a run of its own, and any BENCH FAIL fails the
target. CI runs it.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=one_pass``
     - the program of ``test=one_pass_resident`` with no request waiting, and
       a run that starts at a one-pass LOOP_LONG of 12 lines (0x600, end line
       0x30B), one pattern of late responses a run: from request 2 to 9 on,
       twelve heads that each wait one cycle, or one head from request 6 to
       12 that waits two or three cycles, so that no response is more than
       three cycles late. The drive port must show the issued path, with a
       stall accepted only at 0x618, the vector after the loop. At 14 lines
       the resident loop lies 13 lines before the end line (0x211), the loop
       at the start spans 14 lines, and the late heads run from request 2 to
       11, or one from request 6 to 14
   * - ``test=one_pass_nested``
     - one-pass LOOP_LONG loops in nests of two, at latency 4 unless stated.
       A one-pass loop from 0x901 around a two-pass LOOP_LONG from 0x902
       that holds a one-line match loop at 0x904, at latency 2. The outer end
       line's request is three cycles late, so its write comes in the cycle
       in which the match loop's exit makes room for the jump back to 0x901.
       A two-pass loop from 0x501 around a LOOP at 0x508 and a one-pass
       LOOP_LONG from 0x50C whose end line lies 11 lines after the LOOP's
       first line (13 at 14 lines), so the jump back to 0x50C meets that end
       line's write in both outer passes. A one-pass loop from 0x701 whose
       end line follows that of a two-pass LOOP_LONG from 0x702, so the jump
       back to 0x701 is made while the inner loop is open, two cycles before
       the inner end line is written, or in that cycle when ready is held low
       for three cycles from the request of line 0x388. Every end vector of a
       one-pass loop must be followed by the vector after it, the only place
       where a stall is accepted
   * - ``test=log_read_drain``
     - 13 vectors at latency 5 from 0x300 that all fail (LOG_CYCLE[i] = i,
       each entry with its own failing pins), and a read of LOG_CYCLE[10]
       (0x214) or LOG_PINS[10] (0x215) whose ``csr_valid`` rises in one of
       the cycles H+L to H+L+7, one run each, where H is the last vector's
       cycle. The answer must be refused or give entry 10
   * - ``test=stall_in_pass``
     - latency 3 from 0x800: 40 vectors, MATCH n = 10 at 0x828, nine vectors,
       MATCH_END at 0x832, twelve vectors and a HALT, every vector of the body
       expecting pin 0 low. Ready is held low for 25 cycles (29 at 14 lines)
       from the request of line 0x417, which gives pass 1 ten stall cycles at
       0x82E. Pass 1 fails at its MATCH_END only and pass 2 passes at every
       vector, so the loop must be left after pass 2 with 0x833 at the drive
       port in run cycle 80 (MATCH_COUNT 1, TIMEOUT_COUNT 0, STALL_COUNT 10)
   * - ``test=stop_in_pass``
     - the program of the top's ``test=stop_in_pass``, every vector of the
       loop failing, with the STOP answered in run cycle 8, 9, 10, 11 or 12,
       one run each. STATUS must read 0x08 with TIMEOUT_COUNT 0 for a STOP
       in cycles 8 to 10, before MATCH_END is issued, and 0x28 with
       TIMEOUT_COUNT 1 from cycle 11 on

The collision test aims each event at the cycle in which the access acts on
the register, which follows from the access timing in :doc:`interface`
(AXI4-Lite). With every site stopped, a fill line taken in cycle t is written
in cycle t+2, and a site running alone in a resident loop around a REJOIN
label is released once a period. The bench checks that it hit that cycle: a
read aimed the same way returns the event of offset -1 and not that of
offset 0, and the model places both the access and the event in the aimed
cycles. The counter must then read 0, 1 and 1 for offsets -1, 0 and 1.

``irq_clear_race`` aims its accesses the same way, at a bit that a HALT
sets. The first vector of every run falls on the same phase of
``s_axi_aclk``, so the test learns that phase from a first run and starts
each round at the program's first or second vector, whichever puts the
HALT on the cycle that an access can meet. It checks the cycle of the HALT
at the drive port, the cycle in which the write acted (from the cycle that
took it) and the cycle that the read sampled (from its answer).
``stop_at_halt`` aims its STOP as ``stop_at_exit`` does. A STOP that lands
with the HALT or after it leaves the drive port as the HALT alone would, so
only the round with the STOP before the HALT shows at the port where the
STOP landed, and the model is given the aimed cycle for the other two.

``fill_order`` places its fills from the prefetch rules (see
:doc:`specification`, The prefetch buffer and Fetch pipeline). A line is
asked for only once it lies within 12 slots of the issue pointer's slot, the
pointer runs two cycles ahead of the drive port, and a bank serves a request
two cycles after it leaves the site at the earliest. Line 1622 is therefore
read no earlier than run cycle 20, and line 1626 for pass 2 no earlier than
run cycle 68. For pass 1, line 1626 has been read by run cycle 45, since its
slot is written four cycles after the bank read and issued from the cycle
after that. Each line is taken in the run cycle aimed at, and FILL_COUNT,
read at once, must show it written by run cycle 18 and 66. Both bounds hold
whether or not the 12 slots count the pointer's own.

Results
-------

The twelve runs pass on the RTL of commit f0b5037 with the bench of commit
4361c2e in about 2 seconds of simulation together. The workload prints
``FIGURE stall_cycles 0`` (the sum of the sites' STALL_COUNT registers, which
equals the stalls the scoreboard saw), ``FIGURE loop_exit_cycles 6`` (the
largest of the exits measured at the top's pins), ``FIGURE
rejoin_spread_cycles 0``, and the figures of its peak window (see Power and
supply). The bench also passes on the
site's synthesized and routed netlists (``gatesim`` in the site's sign-off
run of site-route-3).

Release 1.2's bench passed its twelve runs on the patched RTL in about 1.3
seconds of simulation (``signoff run signoff/ravine_mlr_eco.toml --only
lock,design,bench,coverage,mutants -j 4``, in release 1.2 on its patched
copy). The workload prints the same figures as on release 1.1, and the
eleven runs that release 1.1 also has take the same number of cycles as
there. That RTL and bench are now ``rtl/`` and ``tb/``, which ``make bench``
runs in CI. Release 1.1's bench runs in CI as well, in the rebuilt release
1.2 tree (``make bench-1-1``).

.. list-table:: Workload figures, release 1.1 and release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - ``stall_cycles``
     - 0
     - 0
   * - ``loop_exit_cycles``
     - 6
     - 6
   * - ``rejoin_spread_cycles``
     - 0
     - 0
   * - ``peak_from_ns``, ``peak_to_ns``
     - 5148.1, 7318.1
     - 5148.1, 7318.1
   * - ``peak_cycles``
     - 255
     - 255
   * - ``peak_fetch_pct``, ``peak_toggle_pct``, ``peak_fail_pct``, ``peak_fill_pct``
     - 50.0, 100.0, 100.0, 66.7
     - 50.0, 100.0, 100.0, 66.7

The top's surviving mutants are a fail-count saturation compare, a clock-gate
pin, a prefetch room term at run start, the REPEAT zero decode, a prefetch
loop-stack push, and two lost resets (``match_count``, ``pointer_vector``).
The site's survivors are a skew queue index bit that is always even, two lost
resets in the prefetch buffer (``outer_resume``, ``response_valid``), a
sequencer exit-vector term and a high stall-count bit.

The five tests that joined the runs last (``irq_clear_race``,
``stop_at_halt``, ``fill_order``, ``fifth_event`` and ``loop_long_span``)
pass on the RTL, and they fail on the damaged copies listed under Our own
checks. ``make bench JOBS=4`` gives the same coverage and mutant scores with
them as without, since both levels already reached every line and branch
and the draw of mutants does not change. The runs take 4,840 cycles more
(7% of the bench).

.. list-table:: ``make bench JOBS=4`` before and after the five tests
   :header-rows: 1

   * - Figure
     - Before (commit 233b69f)
     - After (the bench of commit 92fd2a9)
   * - bench, twelve runs
     - pass, 63,766 cycles
     - pass, 68,606 cycles
   * - ``+test=exit,...``, ``+test=registers,...``, ``+test=errors,...``, ``+test=fill,...``
     - 6,611, 9,713, 3,979 and 2,783 cycles
     - 7,531, 10,969, 6,179 and 3,247 cycles
   * - lines, branches
     - 100% (1133 of 1133), 100% (452 of 452)
     - 100% (1133 of 1133), 100% (452 of 452)
   * - mutants caught (all, control)
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - run time of the command
     - 31 min
     - 38 min

Both runs shared the machine with a layout run, and most of their time is
the bench's build. In the command's own build of the bench the four longer
runs take about 0.2 s more of simulation together, against about 3 s for
all twelve.

Coverage
--------

Line and branch coverage is measured by the ``coverage`` check of
``signoff`` over all runs of the bench, with the instances of a module counted
once. The site is measured where it stands, inside the top. Each level must
reach 90% of its lines and of its branches (both arms of every ``if`` and
``?:``, and every case item).

Nothing is excluded at either level.

The figures below come from ``signoff run signoff/ravine_mlr.toml --only
lock,design,bench,coverage,mutants -j 4`` (the CI target) and ``signoff run
signoff/ravine_site.toml --only lock,design,rtl,bench,coverage,mutants -j 3``,
run on the working tree of commit 2a3c6ad.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Runs
     - Lines
     - Branches
     - Excluded points
     - Mutants caught (all, control)
   * - ``ravine_mlr``
     - 12
     - 100% (1114 of 1114)
     - 100% (441 of 441)
     - none
     - 28 of 30, 15 of 20
   * - ``ravine_mlr_eco``
     - 12
     - 100% (1115 of 1115)
     - 100% (445 of 445)
     - none
     - 28 of 30, 15 of 20
   * - ``ravine_site``
     - 12
     - 100% (858 of 858)
     - 100% (348 of 348)
     - none
     - 26 of 30, 19 of 20

The ``ravine_mlr_eco`` row is release 1.2's run named under Results, made
on the patched copy before the change was merged. The top's bench runs every
module of both levels, so the top's figures cover the site's RTL too. CI
runs the RTL and bench of both rows on every landing. ``make bench`` runs
those of the ``ravine_mlr_eco`` row, now ``rtl/`` and ``tb/``, and
``make bench-1-1`` runs release 1.1's in the release 1.2 tree.

Our own checks
--------------

Each check that the project writes was run once on a deliberately damaged
input and failed there.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input that it failed on
   * - site floorplan and scan check (``scripts/check_floorplan.tcl``)
     - a pin moved to the west edge; a mirrored macro, a cell in a halo and
       the clock pin on Metal2; a broken chain, a floating scan enable and a
       chain ending on the synchronizer's first stage
   * - top floorplan check (``flow/ravine_mlr/check.tcl``)
     - a bank in the wrong orientation, two formatter pins swapped and a
       missing VSS tap
   * - the flow's stage guards (``flow/common/flow.tcl``)
     - an SDC line naming a missing port, a missing output delay, overlapping
       macros off the manufacturing grid, one cell's VDD pin disconnected
   * - Murphi models (``make -C model broken``)
     - the generation bit not flipped on reallocation, the generation-only
       write rule, and a request queue of three entries (a line reached its
       site with six later requests in flight)
   * - scan flush (``scripts/scan_flush``)
     - the routed site netlist with one SCD pin tied low: chain 5 reported
       broken (its ``scan_out`` stayed at 0), 2,707 of 3,094 flip-flops on
       passing chains
   * - four-state reset (``scripts/reset_xcheck``)
     - the site's ``running`` register without its reset: 16 problems
   * - reset proof (``scripts/reset_proof``)
     - a synchronizer of five stages: the proof fails at step 6; the pins
       held one cycle less than the properties need (rst_n 3 core cycles,
       ``s_axi_aresetn`` 1 AXI cycle) fail in every run
   * - trunk check (``scripts/check_trunks.tcl``)
     - the routed site itself: 833 shapes on Metal2 and Metal3 (width and
       spacing have not been seen to fail)
   * - floorplan targets (``scripts/check_targets.tcl``)
     - the routed site of site-route-3 and the top after its tree themselves
       (4 and 7 misses)
   * - electromigration (``scripts/check_em.py``)
     - the site's current files with every current tripled: 73 segments over
       the limit, worst ratio 1.54
   * - flat timing (``scripts/flat_timing.sh``)
     - the clock period cut to 7 ns in func and 14 ns in shift; the site's
       SPEF folder missing; release 1.1's top, whose seven site outputs over
       300 fF fail func and shift at the slow corner
       (``boundary_max_cap=7``)
   * - ECO stage (``flow/common/eco.tcl``)
     - on copies of site-route-3's routed database: a cell destroyed after
       repair (the removed-cell guard), an unparsable line in the limit
       report, a route report without its marker count (repeated on
       site-route-4's); a view given only the slow corner's SPEF; a router
       marker report with no readable marker; in rounds, on copies of
       top-route-5's routed database: the route report without its marker
       count again, and an unreadable starting database, whose round stops
       the stage with no ECO database written
   * - router marker map (``scripts/marker_map.py``)
     - a marker report with one box line garbled, and one whose marker has
       no box: both stop with the line or marker named
   * - wire figures against extraction (``scripts/rc_fit.py``)
     - a SPEF with one resistor line cut to three fields, one without its
       ``*R_UNIT`` and one cut off inside its name map: each stops with the
       line or the missing unit named
   * - cell census (``scripts/cell_census.tcl``)
     - a copy of the site's ECO database with one stray buffer (reported as
       unclassified), and a synthesis statistics file with one stray line
   * - antenna census (``scripts/antenna_census.tcl``)
     - the top's placed database, which holds no diode yet: it stops naming
       the diode cell and the design
   * - block pin diodes (``scripts/check_block_diodes.tcl``)
     - the site's database before global routing (``4_cts.odb``): all 114
       judged pins without a diode; and the first routed site with these
       diodes (site-route-20), whose ECO had put a buffer at two of the skew
       macro's ``B_ADDR`` pins and left their diodes on the nets ahead of
       the buffers: 2 pins without a diode
   * - strict antenna deck (``scripts/antenna_strict.sh``)
     - the site laid out by release 1.4's flow (9154919) on this machine:
       one net with two gate areas at a cumulative Metal2 ratio of 228.6
       against 200, reported on every layer from Metal2 up (12 items); a
       relative report path, which KLayout could not write: the missing
       report stopped the script; and site-route-23's report, whose 8 items
       at 200.56 fail it when items may stand only up to 200
   * - TopMetal2 spacing (``scripts/check_tm2_spacing.sh``)
     - its own test layout, in every run: a pair of 20 um lines 4 um apart
       gives its two items, one each way, and a pair 5 um apart none. The
       same deck runs in the top's sign-off as an own deck
   * - supply report (``scripts/supply_report.py``)
     - a copy of the site's sign-off run with the source list deleted from
       its solver script: it stops naming the missing list
   * - pin table (``scripts/pin_table.tcl``)
     - the site's database, whose pin boxes the top's edge rules do not fit:
       it stops at the first pin on no edge
   * - site port budgets (``scripts/site_budgets.sh``)
     - release 1.1's budgets against release 1.2's changed top (top-eco-4
       with site-route-10), where four groups fell below their budget.
       These were ``csr_valid`` and ``csr_write`` in func setup (margin
       -0.109 ns), ``scan_in`` in shift setup (-0.368 ns), and the
       formatter outputs in hold at the slow corner in func (-0.072 ns) and
       in shift (-0.086 ns). A sign-off run folder that does not exist, and
       a site port that an added false path left without a path, each stop
       it with the file or port named.
   * - top bench, ``test=irq_clear_race``
     - a copy of the top registers in which a clear removes a bit that a
       fall sets in the clear's own cycle: ``irq_clear_race: IRQ_STATUS
       reads 0 after a clear in the cycle of the set, expected 1``, and
       ``irq`` low with it
   * - top bench, ``test=stop_at_halt``
     - a copy of the site in which a STOP answered with the HALT at the
       drive port sets no STOP flag: STATUS reads 0x04 against 0x0C
       (``read 100c gave 00000004 (response 0), expected 0000000c``)
   * - top bench, ``test=fill_order``
     - a copy of the line arbiter that holds every fill write while a site
       is active: ``fill_order: FILL_COUNT 0 in run cycle 11, expected 1 by
       run cycle 18``, and the old line 1622 at the drive port in run cycle
       44
   * - top bench, ``test=fifth_event``
     - a copy of the sequencer that lets five events be in flight: at
       latency 3 the site issued the third loop's vector and ran to its
       HALT, so STATUS read 0x24 against 0x30 (``read 100c gave 00000024
       (response 0), expected 00000030``)
   * - top bench, ``test=loop_long_span``
     - a copy of the prefetch buffer's predecode that takes a span of 6
       lines: the site ran the loop, and STATUS read 0x04 against 0x10
       (``read 100c gave 00000004 (response 0), expected 00000010``)

The damaged copies of the RTL were built in the build folder and run with
the bench of the same commit, one damage at a time.

Scan shift
----------

``scripts/scan_flush/run.sh`` simulates a routed netlist with Verilator,
using cell models that Yosys writes from the typical Liberty, our own model
of ``sg13g2_slgcp_1`` (the Liberty leaves its function out) and the kit's
SRAM models. With ``scan_enable`` and ``scan_mode`` at 1 it shifts a random
pattern through every chain, one clock at a time, so that a chain which
mixed ``clk`` and ``axi_clk`` would pass in neither pass. Each chain must
return its own pattern after exactly its length, and the chains that pass
must hold every flip-flop of the netlist. The top is simulated with the
site's netlist inside its four sites.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Flip-flops on passing chains
     - Result
   * - site, routed (site-route-3)
     - 8 on ``clk``, 386 or 387 long
     - 3,094 of 3,094
     - pass (64 s to build)
   * - top, after the tree (top-cts-1), with the routed site
     - 7 of 248 on ``clk`` and 1 of 128 on ``s_axi_aclk`` at the top, 32 in the sites
     - 14,240 of 14,240
     - pass (172 s to build)
   * - top, after global-route repair (top-route-1), with the routed site
     - 7 of 248 on ``clk`` and 1 of 128 on ``s_axi_aclk`` at the top, 32 in the sites
     - 14,240 of 14,240
     - pass (192 s to build)
   * - top, after global-route repair (top-route-3), with the routed site
     - 7 on ``clk`` and 1 on ``s_axi_aclk`` at the top, 32 in the sites
     - 14,240 of 14,240
     - pass (212 s to build)

The top's netlist of top-cts-1 had 29 delay cells and trunk buffers whose
instance and output net shared a name, which Verilator refuses. The flush ran
on a copy with those instances renamed, and the trunk script now names the
nets apart.

Four-state reset
----------------

``scripts/reset_xcheck/run.sh`` runs the RTL in Icarus with the kit's SRAM
models. Every input is held at a known level, both resets are held low for
six core cycles and released, and in every cycle from the fifth to the
492nd none of the 37 control outputs of the top and of the sites (valids,
readies, enables, ``irq``, the rejoin flags) may be X or Z. Data outputs are
checked while their valid is high. It passes on the RTL and runs in CI in
about a second.

Reset proof
-----------

The two-cycle rules for clear paths (specification, Resets) need two things
of the synchronizers: once a synchronized reset asserts, it is still
asserted after the next edge of its clock, and when a site's reset asserts,
the core reset is asserted after that edge and after the next.
``scripts/reset_proof/run.sh`` cuts the cone of the resets from the whole
RTL in Yosys (every output dropped, the core, AXI and four site resets made
outputs, the rest removed: six synchronizers of two stages and their bypass
muxes) and proves both with SymbiYosys by k-induction, with ``scan_mode`` at
0, ``rst_n`` held low for at least 6 core cycles and ``s_axi_aresetn`` for
at least 2 AXI cycles once they fall and from power-up, and the properties
judged from the sixth cycle after power-up. The AXI synchronizer, alone in
its cone, runs on the core clock there. Two more runs hold one pin a cycle
less than its property needs (``rst_n`` 3 cycles, ``s_axi_aresetn`` 1) and
must fail, and a cover run shows an assertion of the core, AXI and a site's
reset reached after power-up. It runs in CI in about two seconds.

What the proof leaves out: that the registers and gates which the
constraints give two cycles are the ones these properties serve rests on
the constraints' own search (each synchronizer's reset pins, and each clock
gate's fanout), read at every SDC read and not checked apart; that such a
register is held at the next edge rests on the removal check at its reset
pin, which sign-off makes.

Clock trunks
------------

``scripts/check_trunks.tcl`` walks the routed clock tree from the ``clk``
port through buffers, inverters and clock gates. A net that drives no
register, macro or clock gate of its level is trunk, and at the top so is
every net that leads to a site's clock pin. At the top the walk stops at the
logic tap's root buffer (``TREE_ROOTS=clock_logic_root``), below which the
tree builder's trees route like signals. Each trunk shape must be on
Metal4 or above, at twice the default width, and twice the default spacing
from every other shape on its layer. A shape that lies wholly within 2 um of
one of the net's own pins is pin access and is not held to the rule. On
site-route-3 it finds 833 layer violations on 592 trunk nets and no width or
spacing violation: the router climbs from buffer pins and joins buffers that
the tree placed side by side on Metal2 and Metal3 (645 um and 1,843 um of
trunk wire, against 21.3 mm on Metal4 and 32.0 mm on Metal5). On
site-route-4 it finds 872 on 473 trunk nets, and 1,109 after the ECO stage,
which routes every trunk net again. The top has no routed database yet.

Floorplan targets
-----------------

``scripts/check_targets.tcl`` holds a database to the targets that neither
``signoff`` nor the flow's checks measure: the settings against the plan
(54% utilization, 2:1, clock pin on Metal4, trunk layers, supply pins on
TopMetal1), the top's outline and the order and channels of sites and bank
block, the units' positions by the median of their cells, the supply taps
spread over the north edge, and that each SRAM's read data pins drive
flip-flops directly, within 50 um. On site-route-3, 8 of 12 pass. The
sequencer's median lies 391 um up the core, not in the south band. The skew
macro drives 12 of its read data pins through buffers, and 5 of its and 14
of the fail log's read data flip-flops lie more than 50 um from their pins
(up to 294 and 158 um). On the top after its tree, 31 of 38 pass:
the bank macros' read data flip-flops lie up to 184 um from their pins (six
macros), and the reset synchronizers were drawn into the channel. With the
site's read data flip-flops fixed under their pins and the sequencer's
region, all 12 pass on site-route-4 (farthest read flip-flop 20.9 um). On
top-route-3's global route 34 of 38 pass, the misses being the read data
flip-flops of banks 0 and 3 (up to 162 um). A trial placement of the
floorplan that fixes every bank's read data flip-flops beside its pins
passed all 38 (farthest 15.7 um).

Power and supply
----------------

Power and static IR drop come from the power and ir checks of ``signoff``,
taken at the typical corner (1.20 V, 25 C). Current density is judged by
``scripts/check_em.py``, which solves each supply net again with OpenROAD's
grid analysis from the same run's feed points, supply voltage and instance
powers (the ir check's script for the net), on the same database, with one
change to how instances draw their current:

* The solver gives every instance's supply pin a node of its own, tied at
  1 milliohm to every grid node that lies inside the pin's shapes. A
  standard cell's pin shapes (its rail piece and the fingers that reach
  into the cell) are already in the grid as Metal1, so that node is a short
  in parallel with up to 17 um of rail, and the row's current takes it. The
  ir check's current file leaves the ties out and shows that current in the
  segment from the rail into a pin finger: in release 1.0, 72.2 uA into a
  0.235 um finger of a read data flip-flop whose own current is 7.8 uA,
  with 0.06 uA left in the rail beside it. The network written by
  OpenROAD's ``write_pg_spice`` shows the ties (the finger's node joined to
  the flip-flop's node, which is joined to seven more nodes along 16 um of
  its rail).
* In the own solve each standard cell leaves the net, and a sink of its
  power with a 0.2 um square pin sits at the centre of its rail piece, so
  the rails carry the rows' current. A finger is a dead end of one cell's
  pin, so a cell's fingers carry at most that cell's current; it is taken to
  spread over them by width, and each cell is judged on its current over
  the total width of its fingers (class Metal1 cell pin).
* A macro's or hardened block's node would join all of its pins in the same
  way (a site's pins span 1.4 mm), so their pins stay in the grid as plain
  wires and their power is drawn along them, a sink every 10 um or less.

The run's own current file is still read, and its worst figure printed but
not judged. Both are printed by every run of the script. The requirements derate the technology LEF's DCCURRENTDENSITY
to half, for fifteen years at up to 125 C junction, and allow 70% of that.
Every wire, via and supply pin may therefore carry 35% of the LEF's figure
at 1.25 times peak power. The script scales the solver's current by 1.25 and
divides it by that allowance, so a ratio of at most 1 passes.

.. list-table:: Current density limit at 1.25 times peak power
   :header-rows: 1

   * - Layer
     - DCCURRENTDENSITY
     - Allowed
   * - Metal1
     - 1 mA/um
     - 0.35 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.70 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.14 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.49 mA a cut
   * - TopMetal1
     - 15 mA/um
     - 5.25 mA/um
   * - TopVia2
     - 10 mA a cut
     - 3.5 mA a cut
   * - TopMetal2
     - 16 mA/um
     - 5.6 mA/um

Peak power is measured on the workload run (``test=workload``) in the peak
window that the bench prints as ``FIGURE peak_from_ns`` and ``FIGURE
peak_to_ns``. The window starts when every site is logging a fail in each
cycle and ends when the first fail log is full, since a full log takes no
more writes. The log is written at edge 2 of the compare, so both ends are
taken two cycles after the bench sees the fails at the port.

Each site runs its own copy of the program, at lines 0, 65, 131 and 192.
After the start label, a site with latency L (3, 6, 9 and 12) holds a
drive-only vector for 12 - L cycles, so that the four logs take their first
fail in the same cycle, and streams 12 drive-only lines while the fill port
settles. It then runs an 8-line LOOP_LONG loop 21 times, in which every pin
alternates between drive 1 and a compare and every compared pin fails. The
match loops and rejoin labels of the run follow the window. Because the
latencies alternate in parity, sites 0 and 2 move onto new lines in the
cycles between those of sites 1 and 3. With these bases the two sites that
fetch in a cycle read banks 0 and 2 or banks 1 and 3, so one of banks 0 and 1
is free in every cycle. The fill lines go to those two banks in the order 0,
0, 1, 0, 1, 1, 0, 1, in which a queue that writes two lines in three cycles
meets the free bank.

Over the window the bench measures each condition of the peak load and fails
the run when a share falls below the most that the design allows (see the
specification, Peak load). The fetch and fail bounds hold at each site. The
bench cannot see a line request, so it counts a fetch where a site's issue
moves onto a new line. The ring asks for one line for each line that issue
leaves, in the same order and a fixed number of cycles earlier.

.. list-table:: Peak window of ``test=workload``
   :header-rows: 1

   * - Figure
     - Share of
     - Fails below
     - Measured
   * - ``peak_fetch_pct``
     - site-cycles in which a site fetches a line that no other site is on,
       from a bank that no other site fetches in that cycle
     - 50%
     - 50.0
   * - ``peak_toggle_pct``
     - formatter output bits that toggle, over all cycles
     - 100%
     - 100.0
   * - ``peak_fail_pct``
     - site-cycles with a fail log write
     - 100%
     - 100.0
   * - ``peak_fill_pct``
     - cycles in which the fill port takes a line
     - two in three
     - 66.7
   * - ``peak_cycles``
     - window length in cycles
     - 255
     - 255

These figures come from ``signoff run signoff/ravine_mlr.toml --only bench
-j 4`` on the working tree of commit 2a3c6ad, whose window runs from 5148.1
ns to 7318.1 ns. A probe bound to the arbiter and the fail logs, in a build
of our own outside the repository, counted over the same window two bank
reads in each of the 255 cycles, no request head left waiting, 170 fill
writes and 255 log writes at each site.

The checks fail on a weakened stimulus. With the fill lines in plain bank
order (``bank_order`` in ``feed_peak_fill`` set to 0, 1, 2, 3, 0, 1, 2, 3)
the workload run ends in BENCH FAIL with ``peak window: 127 fill lines taken
in 255 cycles, expected two in three`` (``peak_fill_pct`` 49.8). This was
run by ``signoff`` on a copy of the working tree with that one line changed.
With all four latencies at 6 and vector 7 of the peak loop made drive-only
instead, the fetch, toggle, fail and fill checks all fail in a Verilator
build of our own: sites 0 and 3 fetch from one bank in the same cycles
(``peak_fetch_pct`` 25.0), and toggles, fails and fill drop to 93.8%, 93.8%
and 50.0% of a 272-cycle window.

The site is fed where the top's TopMetal2 straps cross its TopMetal1 pins,
through a TopVia2 array of 10 cuts at each of 126 VDD and 127 VSS crossings.
The top is fed at the north end of each of its five VDD and five VSS taps,
whose currents are listed in :doc:`integration` (Supply). Each level's
drop is judged at 1.0 times peak power against its share of the 2% (1.2% at
the top and 0.4% in a site). Static drop is linear in the current, so at
1.25 times peak power each drop is 1.25 times the figure below, and the
shares together give exactly the 2% of the requirements there.

.. list-table:: Power and static drop, at 1.0 times peak power
   :header-rows: 1

   * - Level and window
     - Power
     - VDD drop
     - VSS drop
     - Share
     - Worst drop at 1.25 times
   * - site (site-route-5), peak window
     - 29.04 mW
     - 0.120% (1.44 mV)
     - 0.088% (1.05 mV)
     - 0.4%
     - 0.150%
   * - site (site-route-4), peak window
     - 30.01 mW
     - 0.105% (1.26 mV)
     - 0.085% (1.02 mV)
     - 0.4%
     - 0.132%
   * - top (top-route-5, the ECO stage's database), peak window
     - 155.7 mW
     - 0.453% (5.43 mV)
     - 0.42% (5.02 mV)
     - 1.2%
     - 0.566%
   * - top (top-route-4), peak window
     - 157.26 mW
     - not analysed
     - not analysed
     - 1.2%
     -
   * - site (site-route-4), earlier window
     - 23.65 mW
     - 0.082% (0.99 mV)
     - 0.067% (0.80 mV)
     - 0.4%
     - 0.103%
   * - top (top-route-4), earlier window
     - 130.0 mW
     - 1.100% (13.2 mV)
     - 0.761% (9.1 mV)
     - 1.2%
     - 1.374%

The earlier window is that of the sign-off runs of site-route-4 and
top-route-4, on a workload that fell short of the peak load: a fail was
logged in two thirds of its cycles, 86 of the 128 formatter outputs toggled
and the fill port took a line in 56% of the cycles. At the peak window the
site draws 27% more. The top's 157.26 mW counts each site at the 23.65 mW of
the site's sign-off run, as ``signoff`` takes a block's power from its own
level, so its own logic draws 62.66 mW against 35.4 mW before. With the
sites at 30.01 mW the top would draw 182.7 mW. The top's drop at the peak
window has not been analysed, because the supply sources in the working
tree's configuration of the top lie on no wire of top-route-4's database
(``power.sources: ['TopMetal2', 463.68, 993.7] lies on no wire of VDD``).
Scaled linearly from the earlier window, its VDD drop would be about 1.5%,
above the top's share, so the top's drop must be analysed again at the peak
window on the next routed top.

In the site both worst drops lie near the middle of the south edge, at an
input buffer (VDD) and a leaf clock buffer (VSS), below the top's lowest
TopMetal2 strap over the site (50.46 um above its edge). At the top the worst
VDD drop is in site 0 and the worst VSS drop in site 3, the sites farthest
from the taps that carry most of the current.

.. list-table:: Current density at 1.25 times the earlier window's power, worst ratio to the allowed density
   :header-rows: 1

   * - Layer
     - Site VDD
     - Site VSS
     - Top VDD
     - Top VSS
   * - Metal1 rail
     - 0.401
     - 0.481
     - 0.609
     - 0.398
   * - Metal1 supply pin of a cell
     - 0.491
     - 0.529
     - 0.926
     - 0.657
   * - Via1 to Via3
     - 0.089
     - 0.077
     - 0.048
     - 0.045
   * - Metal2
     -
     -
     - 0.024
     - 0.048
   * - Metal3
     -
     -
     - 0.003
     - 0.007
   * - Metal4 (macro supply pins)
     - 0.048
     - 0.058
     - 0.318
     - 0.174
   * - Via4
     - 0.089
     - 0.077
     - 0.064
     - 0.046
   * - Metal5 strap
     - 0.090
     - 0.072
     - **1.454**
     - 0.436
   * - TopVia1
     - 0.170
     - 0.127
     - 0.486
     - 0.162
   * - TopMetal1 strap
     - 0.022
     - 0.025
     - 0.457
     - 0.377
   * - TopVia2
     -
     -
     - 0.208
     - 0.136
   * - TopMetal2 strap and tap
     -
     -
     - 0.680
     - 0.533

The figures of this paragraph and the next two, and the runs of the table
below them but its last row, were read from the ir check's own current file,
before commit 3e7502f. The site passes with 0.529 of the limit, and with 0.665 at the peak window
(a cell's Metal1 supply pin on VSS, with Metal1 rails at 0.573 and every
other layer under 0.2). Its worst rail segment at the earlier window carries
0.074 mA (at 1.25 times) beside the via stack under a TopMetal1 strap. The
solver also passes part of a rail's current through the supply pins of the
cells on it, and such a segment is judged at the width of the pin's
narrowest finger (0.26 um), which overstates its density.

The top fails on Metal5. Fourteen VDD segments of the 1 um Metal5 straps
north of the sites are over the limit, north of site 1 (x 2750 to
2795 um) and site 3 (x 8300 to 8345 um), the worst carrying 1.018 mA at
1.25 times (1.454 of the limit). The northmost TopMetal2 pair lies north of
the sites, and the top's TopMetal1 above a site ends at the site's north
edge, so a tap above a site reaches the site's grid only through the
channels beside it and through those Metal5 straps. The largest tap current
is 60.9 mA at 1.25 times, in the VDD tap above the bank block, at 0.680 of
TopMetal2's limit. On Metal2 and Metal3 the supply current runs only
through the via stacks' own metal.

In top-route-5 the northmost pair lies over the sites' supply pins and the
taps alternate along the north edge (see the specification, Power grid).
``scripts/check_em.py`` passes on the currents of a power and ir run on the
ECO stage's database (155.7 mW, working tree of commit 0b2d3ec): the worst
ratio is 0.737, on a VSS Metal1 rail beside bank 3's upper macro (x 5485 um,
y 726 um). The worst Metal5 segment is at 0.229 of its limit (a 6 um bank
strap), TopMetal1 at 0.596 (site 3's VSS pin next to a VSS tap) and
TopMetal2 at 0.196.

.. list-table:: Runs
   :header-rows: 1

   * - Figures
     - Command
     - Inputs
   * - power, drop and current density of both levels, earlier window
     - ``signoff run signoff/ravine_site.toml`` and ``signoff run
       signoff/ravine_mlr.toml``, the sign-off runs of site-route-4 and
       top-route-4 (``build/signoff/ravine_site``, ``build/signoff/ravine_mlr``)
     - ``build/ravine_site/eco.odb`` (SHA-256 8c84c2f7) and
       ``build/ravine_mlr/eco.odb`` (SHA-256 788014ea)
   * - current density and its verdict
     - ``scripts/check_em.py --odb build/ravine_site/eco.odb --run
       build/signoff/ravine_site``, and the same for ``ravine_mlr``
     - the runs above: site EM PASS, top EM FAIL (14 segments)
   * - current density by layer class and the tap currents
     - ``scripts/supply_report.py --level site build/ravine_site/eco.odb
       build/signoff/ravine_site --level top build/ravine_mlr/eco.odb
       build/signoff/ravine_mlr`` (2 min), working tree of commit 2a3c6ad
     - the runs above
   * - power and drop of the site, and power of the top, at the peak window
     - ``signoff run signoff/ravine_site.toml --only power,ir -j 1`` and
       ``signoff run signoff/ravine_mlr.toml --only power,ir -j 1``, working
       tree of commit 2a3c6ad with the workload of Power and supply
     - the databases above; the top's ir check ends in ERROR (sources on no
       wire)
   * - current density of the site at the peak window
     - ``scripts/check_em.py --odb build/ravine_site/eco.odb --run RUN``,
       with RUN the site's run above
     - EM PASS, worst ratio 0.665
   * - current density of both levels with the own solve, release 1.1
     - ``make checks`` in the release run (commit 3e7502f), and
       ``scripts/supply_report.py`` on the same build
     - site EM PASS, worst 0.546; top EM PASS, worst 0.531 (runs/release_1_1)

``scripts/check_em.py`` fails on its own bad input. Before commit 3e7502f,
with every current of a site run tripled, it reported 73 segments over the
limit (worst ratio 1.54) and exited with 1. With the own solve, ``--scale
3.75`` (three times the 1.25 margin) on release 1.0's site run reported 37
segments over the limit (worst 1.637) and exited with 1, and a copy of that
run whose VDD script had lost its instance power list stopped with ``EM
FAIL: ... has no single instance power list`` and exit code 2. Its usage
gives the first recipe. ``scripts/supply_report.py`` reports and leaves the
verdict to ``scripts/check_em.py``, but stops with exit code 2 when it
cannot read a level: on a copy of release 1.1's site run whose VDD script
had lost its source list it printed ``SUPPLY REPORT ERROR:
/tmp/supply_bad/ir/VDD.tcl has no single source list and supply voltage``;
its usage gives that recipe.

Flat timing
-----------

Sign-off times each level on its own, and the top sees the four sites only
through the site's Liberty view. We therefore also time the whole design flat
in OpenSTA, with ``u_site0`` to ``u_site3`` as the routed site netlist, so that
paths inside the sites and across their edges are timed with the real clock
arrival from the top's trunks.

``scripts/flat_timing.sh`` runs one ``sta`` session for each mode (func,
shift) and corner (slow, fast), four sessions of one thread each, in about
two and a half minutes. Each session reads:

* the top's and the site's routed netlists (``layout/final.v`` of each level's
  sign-off run), linked as ``ravine_mlr``;
* the standard-cell and SRAM Liberty of the corner, as listed in each level's
  views, with the site's own timing view left out;
* each level's extracted SPEF of the corner, the site's once for every copy
  with ``read_spef -path``;
* the top's SDC of the mode, with propagated clocks, the SDC's 5% derates,
  on-chip variation, and recovery, removal and clock-gating checks.

The top's SDC counts its port delays from the register nearest the mean clock
arrival. Flat, that mean would include the sites' registers, so the script
keeps it to the top's registers, as in the top's sign-off, and logs the
register it chose for ``clk`` and ``axi_clk``.

Each session prints one line that begins with ``flat_timing`` and keeps its
reports in ``build/flat_timing/MODE_CORNER``. The line holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``setup_wns``, ``setup_tns``, ``hold_wns``, ``hold_tns``
     - worst and total negative slack over all paths (ns)
   * - ``setup_misses``, ``hold_misses``
     - failing endpoints in the top and in the sites
   * - ``inside_site``
     - worst slack from a site register or macro to another in the sites
   * - ``into_site``, ``out_of_site``
     - worst slack from a top register or macro through a site input to a
       site register, and back through a site output
   * - ``port_to_site``, ``site_to_port``
     - worst slack between the top's ports and the sites
   * - ``unconstrained``
     - endpoints that ``check_setup`` finds unconstrained
   * - ``boundary_max_slew``, ``boundary_max_cap``, ``boundary_max_fanout``
     - limit misses on nets with pins in more than one level (the top and a
       site), which no level's sign-off sees whole; each one fails the case
       and gets a ``boundary_miss`` line
   * - ``boundary_fanout_with_diodes``
     - boundary fanout figures over the limit only because OpenSTA counts
       antenna diodes, which sign-off's fanout check leaves out; counted,
       not failed
   * - ``one_level_max_slew``, ``_cap``, ``_fanout``
     - misses on nets of one level, counted only, since that level's
       sign-off judges them
   * - ``unannotated``, ``partial``
     - nets without parasitics, or with some loads missing

A case passes when every setup and hold slack is at least 0, every one of
the five path classes has a timed path, no endpoint is unconstrained, each
SPEF covers at least 90% of its level's nets with every name found, no net is
left unannotated, and the port delays count from a top register. A case that
runs without the top's SPEF ends INCOMPLETE and does not pass. The script
exits with 1 unless all four lines say PASS, and a case that stops early, or
whose line lacks a field, is reported as ERROR.

What it found
~~~~~~~~~~~~~

On the routed top (top-route-4) with the netlists and extraction of both
levels' sign-off runs (site-route-4 and top-route-4), all four cases fail,
each on the top's own misses: func at the slow corner on setup (-1.754 ns;
19 top and 16 site endpoints, paths into the sites -0.250 ns and out of
them -0.340 ns), func at the fast corner on hold (-0.112 ns, 3 endpoints),
and shift on hold from ``s_axi_aresetn`` (-0.433 ns slow, -0.446 ns fast).
Every top net and every site net was annotated; no endpoint was
unconstrained. Inside the sites, setup is +0.202 ns (the site's own
sign-off: +0.200 ns) and hold +0.022 ns (+0.022 ns). The four site clock
pins are reached between 1.973 and 2.056 ns at the slow corner. The figures
are in ``runs/top_route_4.rst``.

Before the top was routed, the run below used the top's
post-CTS database (``4_cts.odb``, written out as a netlist) with no top
parasitics (``TOP_PARASITICS=none``), against the site's sign-off run, on
commit bad1393. The top's nets are ideal wires in this run, so its figures
show how the check works, not how the top will time. All four cases fail on
hold, and without the top's SPEF none of them could have passed.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS, TNS (ns)
     - Hold misses, top and sites
     - Inside site, setup and hold
     - Into site, setup and hold
     - Out of site, setup and hold
     - Ports, setup and hold
   * - func, slow
     - 0.310
     - -0.801, -39.6
     - 138, 0
     - 0.310, 0.222
     - 2.481, 0.602
     - 4.605, 0.666
     - 2.544, 0.603
   * - func, fast
     - 1.419
     - -0.613, -21.4
     - 213, 0
     - 5.135, 0.045
     - 5.857, 0.206
     - 6.715, 0.234
     - 3.929, 0.202
   * - shift, slow
     - 24.780
     - -1.017, -41.8
     - 147, 0
     - 31.800, 0.222
     - 33.971, 0.602
     - 36.095, 0.666
     - 24.780, 0.281
   * - shift, fast
     - 27.834
     - -0.703, -34.6
     - 285, 0
     - 36.625, 0.045
     - 37.347, 0.206
     - 38.205, 0.234
     - 27.834, 0.083

No endpoint was unconstrained in any case. Every hold miss is the top's own,
and none ends in a site or crosses a site's edge. Of the 213 in func at the
fast corner, 127 end at the bank macros' inputs (from the request and fill
queues), 42 at the AXI slave's registers, 34 at the AXI output ports and 10
in the line crossbar. The worst is a clk to axi_clk path from
``u_register_bridge`` to ``u_axi_slave``, whose capture clock arrives 1.3 ns
after the launch clock at the slow corner. Inside the sites, flat timing agrees with the site's own
sign-off: 0.310 ns against 0.311 ns for setup at the slow corner, and
0.045 ns against 0.040 ns for hold at the fast corner. The only limit
violations in the sites are the four copies of the skew macro's
``B_DOUT[12]`` load (66 fF against 64 fF), which the site's sign-off already
lists.

We also ran the script once with the top's nets estimated from placement
(OpenROAD's ``estimate_parasitics -placement``, written as SPEF). Every top net
was then annotated and joined the site's parasitics at the site pins. The
check failed on 29 clock nets, whose internal nodes the estimate names after
a buffer of the same name, so OpenSTA could not place them.

Bad inputs
~~~~~~~~~~

The usage text (``scripts/flat_timing.sh -h``) keeps both recipes.

* With the clock period cut to 7 ns in func and 14 ns in shift, setup failed
  at the slow corner in both modes (func -3.566 ns with 1,840 failing
  endpoints, shift -1.220 ns with 2,600) and at the fast corner in func
  (-1.873 ns), and the script exited with 1.
* With the site's SPEF folder missing, every session stopped with
  ``cannot read .../slow_1p08V_125C.spef`` (or the fast file), every line
  read ERROR, and the script exited with 1.

What it leaves out
~~~~~~~~~~~~~~~~~~

The typical corner is not run, and crosstalk is not analysed. The four sites
share one SPEF, since they are copies of one layout. Slew, capacitance and
fanout are only counted here.

Known weaknesses
----------------

* Sign-off's antenna check does not see the metal and gates inside the
  macros and sites. The strict antenna deck (``make antenna-strict``), which
  does, runs outside sign-off, as a copy of the kit's deck made at run time,
  and takes over half an hour at the top. Since it counts less protection
  than the kit's own deck, an item with every ratio at 220 or less stands
  and is listed; any item over 220 fails it.
* Nets driven by a tie cell and the gates that a memory macro drives get no
  diode of the flow's own. That they need none is read from the tie
  sharing radius and from the macros' LEF (their read data pins' diffusion
  on Metal2); the strict antenna deck on each level's GDS is what checks it.
* Of the kit's recommended rules only TM2.bR is run (``own/tm2_wide_spacing``
  in the top's sign-off).
* Where no site within 40 um of a block pin is free and no nearby cell can
  make way, the pin's diode goes where the legalizer finds room. In
  top-route-25 three bank data pins beside the gap between banks 1 and 2
  kept their diodes 44 to 54 um away, so the block diode check fails
  there, and the ECO moved those diodes back in every round until the
  rounds ran out.
* A net on which setup repair stops with RSZ-0074 is held unchanged for
  that round, so a setup miss through it waits for a later round or stays.

* The two-cycle rules for clear paths need ``rst_n`` low for at least six
  core cycles and ``s_axi_aresetn`` for at least two AXI cycles, which only
  the integration notes ask of the user; the reset proof assumes both. The
  set of registers and gates that the rules cover comes from the
  constraints' own search and is not checked apart (Reset proof).
* The reset tree builder sizes its buffers by their level in the tree, not
  by their load. At the top, where a group of loads can span millimetres,
  the clock tree stage's repair and the ECO size the tree's repeaters, and
  global route's repair, which leaves the clear arcs out, can put weak
  ones back (top-route-22: a buf_1 and a buf_2 on a branch, 0.734 ns of
  setup miss until the ECO kept the arcs).
* Counter saturation is not tested. The shortest counter that saturates,
  a pin's PIN_FAILS at 65535, needs 65,536 failing compares of one pin,
  about as many cycles as the twelve runs take together (68,606), and
  gate-level simulation and mutants repeat every run. TIMEOUT_COUNT and
  MATCH_COUNT need as many loops, each of two cycles or more, and
  FAIL_COUNT needs 2^32 fails.
* The exact cycle of ``fill_ready`` while sites are busy is not tested. A
  fill line is written in the first cycle from t+2 on in which no site's
  request head asks for its bank. The heads are not seen at the top's ports,
  and the specification sets no bound on the fill's wait while sites fetch.
  The bench checks in every run the rules that do not depend on the heads:
  at most two lines in three cycles, never stuck low when idle, and the lags
  around a core reset.
* ``fifth_event`` reaches the limit only with MATCH_WAIT 0 loops, whose one
  vector pushes both events. That the end event of a loop that times out is
  pushed by the vector that ends its last pass is read from the
  specification's example, which works out only that way. The specification
  names no vector for a MATCH_END's end event or for a matching exit's, so
  the model takes the first vector after a matching loop, and a loop of
  several vectors at the limit is not tested.
* In ``stop_at_halt`` only the round with the STOP before the HALT shows at
  the drive port where the STOP landed. The other two rest on the STOP
  landing where that round and ``stop_at_exit`` show that it lands.
* ``fill_order`` places the site's reads from the prefetch rules, which the
  ports do not show, so a read that moved within those bounds would go
  unseen.
* The model clears IRQ_STATUS five core cycles after the cycle that took
  the write, as on an idle slave. A clear that waits behind another access
  would be placed early, and a fall between the two cycles then judged
  wrongly. No test makes one.
* The model knows FILL_COUNT to the cycle only while every site is stopped.
  While sites run, the arbiter delays fill writes behind their requests, so a
  clear of FILL_COUNT in that case is judged only within the window that the
  model allows for a read (lines taken up to 30 cycles earlier).
* A counter clear that an AXI reset cuts off is still done on the core side,
  and neither the model nor a test follows that case.
* No mutant of release 1.2's run falls in the changed lines (one was drawn
  in ``ravine_mlr_registers.sv``, on the SITE_ENABLE write). That the new
  tests catch faults there rests on patched copies run by hand: a clear that
  loads 0, the clear left out of the clock gate's enable, and release 1.1's
  RTL each fail them.
* The twelve-run limit puts release 1.2's three tests and
  ``irq_clear_race`` behind ``test=registers`` in one run, and the later
  tests behind the ones nearest to them, so a hang in one test also stops
  the tests after it in its run.
* A one-pass LOOP_LONG right after a match exit stalls for 1 to 4 cycles in
  ``test=short_loops``. The bench accepts a stall only at the vector after
  that loop and checks STALL_COUNT against the stalls it saw, but it sets no
  bound on their number, because the specification gives none.
* Lockstep start through a first REJOIN vector holds only if each START is
  answered at most 24 cycles after the one before. The bench writes them 16
  apart.
* Simulation has no delays, so the 0 to 0.4 ns lag of ``s_axi_aclk`` is not
  simulated; the bench uses 0.2 ns.
* The bridge has no timeout if a site never answers on its register bus.
* The stall-free proof for LOOP_LONG rests partly on simulation (see the
  specification's Stall-free proof).
* The bench counts the sites' fetches from the issued path, since it cannot
  see the line requests. Only a probe outside the repository has counted the
  bank reads and fill writes of the peak window.
* The fill port's order of banks in the workload suits the sites' timing in
  that run. A change that moves the sites' fetches by a cycle lowers its rate,
  which the bench then reports as a fail.
* Gate-level simulation of the top ran only in the sign-off run on
  top-route-5's ECO stage's database (gatesim passed there); the flow wrote
  no final database of the top. The site's netlists pass the bench in the
  site's sign-off run.
* The clock trunk's routing relies on how this OpenROAD's router treats
  special nets and on setting a held net's pins aside, which avoided a crash
  in its write-back. Of its guards, only the one that reads a wire back has
  been seen to fail on a bad input; those for markers in the trunk's own
  pass, a mismatched count of returned wires and an ECO that touches a trunk
  net have not.
* The LOOP_LONG redirection was removed on the strength of the cycle model's
  bound of five requests ahead and the derivation in the specification; no
  RTL-level probe has counted the requests ahead in the bench.
* ``scripts/site_budgets.sh`` (``make check-site-budgets``) times each site
  port in the site alone with its own budgets and with every budget at
  zero, and takes the worst path through the pin in the flat top. A budget
  holds when the flat slack is at least the budgeted slack, and the check
  fails when the worst margin of any group at either corner is below zero.
  In func the top bounds the scan ports with ``set_max_delay`` and has no
  hold check on them, so the flat slack there is not against the site's
  clock. These groups are printed as not judged, and their 2.5 ns budgets
  are checked by nothing. With release 1.3's budgets on release 1.2's top
  and site (top-eco-4 with site-route-10, both modes in one run) every
  judged group holds, with at least 0.363 ns in setup and 0.193 ns in hold,
  but that top is the one the budgets came from. The flat loader repeats
  some 20 lines of ``scripts/flat_timing.tcl``.
* ``scripts/flat_timing.sh`` counts only register and memory endpoints on
  the site side, so its figure for paths out of the sites leaves out clock
  gate enables (top-route-4: -0.340 ns against -1.022 ns into a request
  queue's clock gate).
* The ECO's buffer beside a far load pin repaired the top of release 1.0
  (top-route-7: 126 and then 7 bank write data pins, 93 limit misses to 0),
  but on top-route-8, the same commit's top built on this checkout's site
  views, it misfired: on a 3.7 mm register bus net into sites 2 and 3 whose
  far end extracted at 2.6 to 2.9 ns, it put buffers at the site pins, then
  at their antenna diodes and at those buffers in turn, all over the cells'
  2.51 ns, and the stage stopped on 8 new misses. A change after release 1.0
  sends such pins (slew within 10% of the buffer's own input limit, diode
  pins, earlier load buffers) to their driver; on top-route-8 it removed
  those misses, and the stage then stopped on 4 new fanout misses that the
  last routed round's antenna diodes made, with no repair round left, and
  0.002 ns of hold at the fast corner. Since commit 3bca283 each mode may
  repair in up to five rounds; in release 1.1 (top-route-9) func's fourth
  repair round buffered the last capacitance miss, and the ECO ended after
  nine rounds with no miss. The reader of the buffer's input
  limit was seen to stop with an error on a list of Liberty files without
  the cell library and on an unknown cell, and to read a changed
  ``max_transition`` of ``sg13g2_buf_2`` pin A from an edited copy. The
  guard (the new buffer must drive the pin from within 200 um) has not been
  seen to fail.
* Current density is judged on the own solve of ``scripts/check_em.py``,
  not on the ir check's current file, whose pin nodes short each standard
  cell's rail piece (Power and supply). On release 1.0's build the file
  gives 1.097 of the limit in one VSS pin finger and the own solve passes
  (worst 0.548, a Metal1 rail); on release 1.1's, 1.102 in the same finger
  against the own solve's 0.531. The own solve's model is also an
  approximation: a cell's current enters at one point of its rail, a
  finger's share of its cell's current is taken in proportion to its width
  (a finger carries at most its cell's current, but the split is not known
  from the layout alone), and a macro's or site's power is drawn evenly
  along its pins rather than where its own grid delivers it. The library's
  own current rating of the cells' internal metal was not available.
* The block has no metal fill, so sign-off's drc did not run the kit's
  density rules on either level (noted in every drc check); the top's drc
  leaves out the kit's extra rules, as configured for over 10,000 cells.
* The ir check's static drop is lower than the own solve's, because the
  same pin nodes short the rails: release 1.1 site VDD 0.121% against
  0.340% (limit 0.4%), top VSS 0.492% against 0.809% (limit 1.2%). Both are
  within the limits; the ir check's figure is the one judged.
* The ECO stopped (RSZ-0074) in site-route-7 in a round whose repair
  followed a round that resized a cell, when the stored guides of that
  cell's net did not reach its moved pin. Repair now estimates the changed
  nets from placement instead (commit 0b1ce07). In site-route-8 only the
  first round repaired, so a second repair round after a resize has not yet
  run on that change.
* The tree stage did not repeat between two build folders of one commit:
  site-route-8 and the release run's site differed from the tree stage on
  (6,850 against 6,849 cells mirrored), and so did the tops built on their
  views (top-route-7 read setup +0.048 ns at global route and its ECO
  passed; top-route-8 read -0.470 ns and its ECO stopped). The cause was
  ``optimize_mirroring`` in the session that had just legalized: the same
  stage, from the same placement, mirrored 6,849 cells in one folder and
  6,850 in another whose path was longer, while from a database read
  afresh it mirrored 6,849 whatever the folder or environment. Since commit
  3bca283 a child session in the build folder mirrors a copy and the stage
  takes its result (place and tree stages): the site's tree database was
  then byte-identical in two folders of different path length, and equal
  to release 1.0's. Later stages were compared by their DEF and reports
  only; their ``.odb`` files differ in bytes where DEF and reports agree.
  Other sources of such differences were not searched for.
* Reads of MATCH_COUNT and TIMEOUT_COUNT during a run are judged within six
  cycles of the model's timing, like every counter read. The cycle in which a
  count steps is therefore held only by the tests that end a run with a STOP
  next to it (``stop_in_pass`` in both benches and ``stop_at_exit``), each on
  one site at latency 5 or 9.
* The compare side ends a match loop's first pass at the issue cycle of its
  first MATCH_END and every later pass by the body's length in vectors. That
  is right only while later passes cannot stall, which holds because the
  loop's slots stay resident. It rests on that argument and on random runs
  at the site's ports outside the repository, not on a proof, and the stamp
  holds only the newest loop's first MATCH_END.
* The one-pass LOOP_LONG repair in a nest of two loops is tested in the
  site bench but not model-checked, since the cycle model has one counted
  level. A one-pass loop that is the outer one is back on the inner level
  of the request logic's loop stack before its end line is written, because
  the inner loop's LOOP_END lies in an earlier line. A jump made on the
  outer level can therefore meet the inner end line's write at the latest,
  and ``test=one_pass_nested`` covers that cycle. Release 1.3's RTL fails
  ``test=one_pass`` and ``test=one_pass_nested`` at 12 and at 14 lines.
* PREFETCH_LINES = 14 is simulated in the site bench alone. The top bench
  runs at 12, since a sign-off bench may not override parameters, and 13 is
  not simulated.
