RAVINE-MLR specification
========================

RAVINE-MLR is the match-loop realigner of the tester pattern sequencer. Four
test sites run one pattern out of a shared pattern memory. Each site issues one
vector every core cycle to its pin formatter and compares the pins' answers
against the expected data of the same vector, delayed by the site's round-trip
latency. A site that waits in a match loop leaves it in its own cycle, so after
a match the sites run on at different addresses. A rejoin label later brings
them back into lockstep.

The block is built at two levels. The site partition ``ravine_site`` is
hardened once and placed four times (``u_site0`` to ``u_site3``). The top
``ravine_mlr`` holds the pattern memory, the bank arbiter and line crossbar,
the rejoin controller, the AXI4-Lite slave and its register bridge. Ports and
registers are listed in :doc:`interface`.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode
     - Period
     - Use
   * - ``clk``
     - ``clk``
     - func
     - 8.51 ns (117.5 MHz)
     - core: pattern memory, arbiter, sites, rejoin, register bridge
   * - ``axi_clk``
     - ``s_axi_aclk``
     - func
     - 17.02 ns (58.75 MHz)
     - AXI4-Lite slave and the interrupt output
   * - both
     - both
     - shift
     - 40 ns (25 MHz)
     - scan shift

``s_axi_aclk`` is divided from the core clock outside the block. Its rising
edges follow every other rising edge of ``clk`` by 0 to 0.4 ns at the pins.
The constraints model that lag as source latency on ``axi_clk``, so signals
pass between the two domains as ordinary timed paths, with no synchronizer.
Timing is signed off at the slow corner (1.08 V, 125 C) for setup with 0.26 ns
of uncertainty, and at the fast corner for hold with 0.05 ns.

In ``func`` both ``scan_enable`` and ``scan_mode`` are 0. In ``shift`` both
are 1. Every flip-flop is a scan flip-flop. Clock gates are
``ravine_clock_gate`` (sg13g2_slgcp_1) with their test enable on
``scan_enable``. Chains never mix ``clk`` and ``axi_clk``. A site has 8
chains, the top's own logic 8 (at least one of them in the AXI domain), so the
top has ``scan_in[39:0]`` and ``scan_out[39:0]``: bits 7 to 0 are the top's
own chains and bits 8k+15 to 8k+8 those of site k.

Resets
------

``rst_n`` resets the core domain (the top's core logic and all four sites) and
``s_axi_aresetn`` the AXI domain. Both pins are asynchronous and active low.
Each is sampled by a two-stage ``ravine_reset_sync`` in its own domain, whose
output both asserts and releases on its own clock's rising edge. The domain's
flip-flops take that output on their asynchronous reset pins, so a reset never
changes a register between two clock edges. The timer checks recovery and
removal at the reset pins, and times the clear itself, from each reset pin
through Q to what the register feeds, with setup and hold in every mode and
corner. A clear path that ends at a register of the same reset has two cycles,
because that register is still held at the next edge (the reset is registered
and its release is checked by removal). So has a clear path to the enable of a
clock gate whose gated registers the same reset all clears, since they stay
cleared whatever their clock does at that edge, and one from a site's reset
into a register that the core reset clears: a site's reset asserts two cycles
after the core reset and is released two cycles after it, and ``rst_n`` stays
low for at least 6 core cycles (below), so those registers are held for at
least three more edges. The rules for clock gates and from a site's reset
need each synchronized reset to stay asserted for at least two cycles of its
clock, and a site's reset to assert while the core reset is asserted and
stays so after the next edge; the reset proof shows both on the reset cone of
the RTL, with ``rst_n`` low for at least 6 core cycles and ``s_axi_aresetn``
for at least 2 AXI cycles (verification notes, Reset proof). Other paths
into the other domain, the sites, the pattern macros and the ports have one. Each synchronizer's output reaches its
reset pins through a buffer tree built for delay: loads grouped by location,
at most eight to a buffer, and the fewest levels that allows. We use
synchronous assertion because the two domains exchange
registered signals without synchronizers: an asynchronous clear of the AXI
registers just before a core edge could otherwise be captured half done. The
clock must run for two cycles of each domain for a reset to take effect. Each
site re-times the top's core reset through its own synchronizer, so a site
leaves reset two core cycles after the top's core logic. In ``scan_mode`` the
synchronizers are bypassed and the pins drive the resets directly.

A core reset alone (``rst_n`` low, ``s_axi_aresetn`` high):

* stops every site, clears its prefetch buffer, loop state, counters and
  registers, and sets its drive outputs to drive 0, enable 0;
* flushes the arbiter's request queues and the fill queue; ``fill_ready``
  stays low while the core is in reset and for the first cycle after it;
* clears the top's core registers (site enables return to all set);
* leaves the AXI slave running. ``s_axi_awready`` and ``s_axi_arready`` are
  low from 5 to 6 core cycles after ``rst_n`` falls until 9 to 10 after it
  rises, and an address taken after ``rst_n`` falls but before they fall is
  answered with SLVERR. ``rst_n`` must therefore stay low for at least 6 core
  cycles, or an access offered just after it rises is still taken and
  answered with SLVERR. Write data for an address that was accepted before
  the reset is still taken, and that write gets SLVERR whenever its data
  comes. Every
  access that was accepted and had not been answered is answered with SLVERR,
  so the master never waits for the reset to end;
* leaves the pattern memory contents as they were (the macros have no reset).

An AXI reset alone (``s_axi_aresetn`` low, ``rst_n`` high):

* clears the AXI slave: no response is pending afterwards and the ready
  outputs are low while the reset lasts, and ``irq`` is low;
* does not touch the sites, the pattern memory or the top's core registers. A
  register access that the core side had already started is completed there
  and its answer is dropped. One that it had not started is never done.

An access in the first cycle after a reset ends is served normally.

Data formats
------------

A pattern line is 128 bits: vector 0 in bits 63 to 0 and vector 1 in bits 127
to 64. A vector address is 12 bits: bits 11 to 1 are the line address and bit
0 selects the vector in the line. Line address bits 1 and 0 select the bank
and bits 10 to 2 the row.

A vector carries 16 pin states of 3 bits (pin n in bits 3n+2 to 3n) and a
16-bit micro-op in bits 63 to 48.

.. list-table:: Pin states
   :header-rows: 1

   * - Code
     - Name
     - ``fmt_drive``
     - ``fmt_enable``
     - Compare
   * - 0
     - D0, drive low
     - 0
     - 1
     - none
   * - 1
     - D1, drive high
     - 1
     - 1
     - none
   * - 2
     - Z, drive off
     - 0
     - 0
     - none
   * - 3
     - L, expect low
     - 0
     - 0
     - passes when ``compare_low`` is 1 and ``compare_high`` is 0
   * - 4
     - H, expect high
     - 0
     - 0
     - passes when ``compare_high`` is 1 and ``compare_low`` is 0
   * - 5
     - M, expect between
     - 0
     - 0
     - passes when both comparator bits are 0
   * - 6, 7
     - X, mask
     - previous value
     - previous value
     - none

``compare_high`` is the pin's comparator above the high threshold and
``compare_low`` the one below the low threshold. Mask keeps the pin's driver
as the previous vector left it. Before the first vector of a run and after the
last one, every pin is driven 0 with enable 0.

The expected data that goes through the skew delay is 2 bits a pin (pin n in
bits 2n+1 to 2n): 0 no compare, 1 expect low, 2 expect high, 3 expect between.

.. list-table:: Micro-ops (bits 15 to 12 opcode, bits 11 to 0 operand n)
   :header-rows: 1

   * - Opcode
     - Name
     - Action
   * - 0
     - NEXT
     - issue the vector once and go on
   * - 1
     - REPEAT
     - issue the vector n+1 times
   * - 2
     - LOOP
     - first vector of a resident counted loop, whose body runs n+1 times
   * - 3
     - LOOP_LONG
     - first vector of a streaming counted loop whose body spans n+1 lines
   * - 4
     - LOOP_END
     - last vector of the innermost counted loop; for a LOOP_LONG loop the
       body runs n+1 times, for a LOOP loop n is ignored
   * - 5
     - MATCH
     - first vector of a match loop that runs at most n+1 passes
   * - 6
     - MATCH_END
     - last vector of the match loop
   * - 7
     - MATCH_WAIT
     - a match loop of this one vector, at most n+1 passes
   * - 8
     - REJOIN
     - rejoin label: repeat the vector until the rejoin controller releases the site
   * - 9
     - HALT
     - issue the vector once, then stop
   * - 10 to 15
     - reserved
     - program error

Loops and program rules
-----------------------

A counted loop's body runs from the vector that carries LOOP or LOOP_LONG to
the vector that carries LOOP_END, both included. A LOOP body lies within 6
lines (from its first line to its last line inclusive), is issued n+1 times
(n from LOOP) and is replayed out of the prefetch buffer without new fetches.
A LOOP_LONG body spans 7 lines or more and is fetched again on every pass. Its
LOOP_LONG vector gives the span in lines and its LOOP_END vector the number of
passes, because the request logic must know where the body ends as soon as
its first line arrives (see Line fetch). For example, a 20-line loop run 300
times carries LOOP_LONG with n = 19 and LOOP_END with n = 299. Long
bodies cover every bank evenly, which keeps the bank load of four sites
below what the banks serve (see the stall-free proof).

A match loop's body runs from MATCH to MATCH_END, both included, or is the
single MATCH_WAIT vector. It is always resident. A pass is one run through the
body. The pass matches when every compared pin of every vector of that pass
passes. The loop is left by the first matching pass, at whatever vector the
sequencer is issuing when the decision arrives, and the site goes on with the
vector after MATCH_END. If no match has arrived by the end of pass n+1, the
site leaves the loop there, counts a timeout, and goes on with the same
vector. A match decision that arrives in the cycle in which the loop would
time out counts as a match. A match decision that arrives after the loop was
left is dropped. Fails
inside a match loop are neither counted nor logged. A pass with no compared
pin matches.

The sequencer accepts a program that keeps these rules. A broken rule that the
hardware sees stops the site with the program-error flag set, at the vector
that breaks it (that vector is not issued):

1. Opcodes 10 to 15 are program errors.
2. Each line carries at most one of LOOP, LOOP_LONG, LOOP_END, MATCH and
   MATCH_END, except that a loop of one line (LOOP with LOOP_END, or MATCH
   with MATCH_END, on vectors 0 and 1) is allowed. MATCH_WAIT, REPEAT, REJOIN
   and HALT may stand anywhere else.
3. Counted loops nest two deep at most. A match loop may lie inside up to two
   counted loops.
4. A LOOP body spans at most 6 lines and a LOOP_LONG body at least 7. A
   LOOP_LONG loop's LOOP_END lies in the last line of the span that LOOP_LONG
   gives. A match loop body spans at most 6 lines.
5. A match loop holds no counted loop, other match loop, REPEAT, REJOIN or
   HALT.
6. LOOP_END and MATCH_END each close a loop that is open.
7. The program stays within line addresses 0 to 2047. The vector after address
   4095 is address 0.
8. At most four match-loop events (begin or end) and one halt may be in
   flight between issue and compare at once (see the compare window). A fifth
   is a program error. An event is in flight from two cycles before the
   vector that pushes it is issued until cycle d+L, where d is the issue
   cycle of the vector that it marks. A begin marks the loop's first vector
   and an end the first vector after the loop. For example, with L = 3,
   three MATCH_WAIT 0 loops with two NEXT vectors between them make a fifth
   event. Any match loop that can match lasts longer than the
   latency, so only loops that time out early can reach this limit.

The hardware does not detect a program that runs off the end of a loop whose
LOOP_END it never meets, or a pattern that is changed by the fill port while a
site runs over it.

Site operation
--------------

A site is started by writing START to its control register while it is
stopped. It fetches from START_ADDRESS and its first vector is at the drive
port in the 24th cycle after the cycle in which ``csr_ready`` answers the
write, which leaves time for the first lines to arrive. From then on it issues exactly one vector each cycle
until a HALT vector has been issued, a STOP is written, or a program error is
found. The site then stops issuing, the pins return to drive 0, enable 0, and
the site is draining until the compare of its last vector and every fetch in
flight are done. It is then stopped, its fail log can be read, and it can be
started again. With the last vector issued in cycle H, STATUS reads draining
from cycle H+1 and stopped from cycle H+L+4, or from the third cycle after
the last line response is at the site's port if that is later. Every count
and the fail log are final from then.

Run details
~~~~~~~~~~~

* STOP takes effect in the cycle in which it is answered: the vector at the
  drive port then is the last one. STOP while draining has no effect and sets
  no flag.
* A STOP answered in the cycle after the issue pointer reaches a vector that
  breaks a rule ends the run in the same cycle as the program error, and
  both flags are set.
* ``rejoin_active`` falls in the cycle after the last vector.
* A LOOP or match loop whose body reaches a seventh line stops at the first
  vector of that line with a program error, which also keeps a loop whose end
  never comes from running away.
* A rule-2 error (two loop micro-ops in a line) is raised at vector 1 of the
  line.
* The vector whose issue would push a fifth match-loop event is not issued and
  stops the site with a program error.
* CYCLE_COUNT includes the vector at the drive port. Counter and STATUS reads
  return the value held in the answer cycle.
* A LATENCY write with any of bits 31 to 8 set is refused.
* A LOOP_LONG span under 7 lines stops the site at the LOOP_LONG vector, a
  LOOP_END before the stated end line at that LOOP_END, and a stated end line
  without its LOOP_END at vector 1 of that line. An inner loop still open at
  the outer loop's stated end line counts as the last case.
* Until the first LOOP_END of a LOOP_LONG gives the pass count, the request
  logic assumes exactly one more pass, and waits if it reaches the end of that
  pass before the count arrives (it then has at least 7 lines requested).
* A match loop's body length is filled into its begin event at the first
  MATCH_END, which is always before the compare side needs it.

Issue pipeline
~~~~~~~~~~~~~~

The site's issue pipeline has three registers: the issue pointer (slot and
vector), the vector register, and the output register that drives
``fmt_drive`` and ``fmt_enable``. A vector is *issued in cycle d* when it is
in the output register, that is, at the drive port, in cycle d. Cycle 0 is the
cycle of the run's first vector. The skew delay is written with the vector's
expected data at the same edge that loads the output register.

A stall is a cycle of a run in which the pointer's slot has not arrived. In a
stall cycle the drive port holds the previous vector's outputs, the expected
data is "no compare", and the stall counter counts. A legal program never
stalls (next section), except a LOOP_LONG loop that runs only once, which the
proof allows to stall; the bench holds the count to zero.

Compare window
~~~~~~~~~~~~~~

The round-trip latency L (2 to 255 cycles, register LATENCY) is the number of
cycles from a vector at the drive port to its answer at the comparator port:
the comparator bits of the vector issued in cycle d are at
``fmt_compare_high`` and ``fmt_compare_low`` in cycle d+L. The skew delay is a
256-word circular buffer (RM_IHPSG13_2P_256x32) written at the issue pointer
and read L words behind it, so its read data meets the comparator bits of the
same vector. Its words hold only expected codes, so match-loop boundaries and
the end of the run travel beside it in a four-entry event queue. Each entry
holds its kind (match loop begin with its body length and a 2-bit loop
number, match loop end, halt) and the issue cycle of the vector it marks. The
compare side keeps its own count of the cycle it compares and applies an entry
when the count reaches it.

The compare window of a run is cycles L to H+L, where H is the cycle of the
last vector issued. Before cycle L the skew delay holds words of an earlier
run or power-up contents, so nothing is compared there. Compare goes on after
the halt until the last vector's answer has been compared, and only then is
the site reported stopped. A STOP that ends a run early ends it like a halt at
the last issued vector.

A compared vector fails when one of its compared pins does not pass. Outside
match loops each failing pin's 16-bit counter counts, saturating at 65535, the
failing-vector count counts, and the fail log gets one entry (the vector's
issue cycle and its failing pins) while it has room. The log holds 256 entries.
Later fails set the overflow flag and are counted but not logged.

Loop exit count
~~~~~~~~~~~~~~~

The loop exit count is the number of cycles from the cycle in which the
comparator bits that complete a matching pass are at the site's comparator
port to the cycle in which the first vector after the loop is at its drive
port. With the bits at the port in cycle n, the site registers them at the end
of cycle n (edge 0), registers the per-pin results (edge 1), registers the
match decision (edge 2), moves the issue pointer onto the first post-loop
vector (edge 3), loads the vector register (edge 4) and loads the output
register (edge 5). The vector is at the drive port in cycle n+6, so the count
is 6, the limit. The path has no spare stage. The top does not register the
formatter buses, so the count is the same at the top's pins. The bench prints
the largest count it measures as ``FIGURE loop_exit_cycles``.

Rejoin
~~~~~~

A site that issues a REJOIN vector repeats it every cycle and raises
``rejoin_waiting`` from a register one cycle later. ``rejoin_active`` is a
register that is 1 from a START until the cycle after the site stops issuing
(HALT, STOP, program error). The rejoin controller at the top registers both
flags of every site. In a cycle in which every site that is enabled (register
SITE_ENABLE) and active is waiting, it sets the release register of each of
those sites. A waiting site that is not enabled is released at once, so a
disabled site passes labels without waiting, and a site that is enabled again
joins at the next label that it reaches itself. A site that halts or stops
leaves the set in the cycle in which its active flag falls. Each release
register drives its site's ``rejoin_release`` port with no logic in between.
After a release the controller ignores a site until the site's waiting flag has
been seen low.

The site registers ``rejoin_release`` at its port. In the next cycle it moves
the issue pointer past the label, so every released site issues its first
vector after the label in the same cycle, four cycles after the release
register is set (site input register, issue pointer, vector register, output
register). Its waiting flag is low for at least one cycle after each
release, also when the next vector is another label. The bench prints the
largest spread between the sites' first post-label vectors as ``FIGURE
rejoin_spread_cycles``.

To start sites in lockstep, the pattern begins with a REJOIN vector and the
host writes the sites' STARTs one after another with no other access between
them. A site waits at the label only for enabled sites that are already
active, so each START must be answered at most 24 core cycles after the one
before.

Line fetch
----------

Protocol
~~~~~~~~

A site fetches lines with ``line_request_valid``, ``line_request_address``
and ``line_request_tag``, and the top accepts a request in a cycle in which
``line_request_ready`` is also 1. Each site has a two-entry request queue at
the top, and ready is a register that is 1 while the queue can take a request.
The top answers every accepted request exactly once, in the order of the
site's requests, with ``line_response_valid``, the request's tag and the
line. The site cannot refuse a response.

The tag is the prefetch slot (bits 3 to 0) and the slot's generation bit (bit
4). Each time a slot is allocated its generation bit flips. A response is
written into its slot only if the slot is allocated and still waiting for its
line and the generation bits agree; any other response is dropped. The
generation bit alone is not enough: a redirection can return the tail over a
slot that is not allocated again at once (the request register is still
busy), and that slot's stale response then carries the current generation.

The prefetch buffer
~~~~~~~~~~~~~~~~~~~

The buffer is a ring of ``PREFETCH_LINES`` slots (12, see Sizing) that
holds lines in the order in which the program
will issue them. The tail is the next slot to allocate. The head is the oldest slot still needed:
the issue pointer's slot, or the first slot of the outermost resident loop
that the sequencer is in (LOOP or match loop). A slot is allocated, with a
request for its line, when fewer than ``PREFETCH_LINES`` slots lie between
head and tail, at most one each cycle.

The request logic follows the program one line ahead of arrival. It asks for
consecutive lines, and it predecodes each line as it is written into its slot
and keeps its own copy of the counted-loop stack. When the first line of a
LOOP_LONG loop is written, the request logic learns from it where the body
ends, and from then on asks for the first line straight after the end line.
No line beyond the end line has been asked for by then. At most five requests
follow a line's own before the line is written (see Fetch pipeline), and one
more can go out in the cycle of the write, while the end line lies at least
six lines after the first. The request logic does not yet know the pass
count, which the end line carries, so it assumes a second pass. When the end
line arrives it loads the count, and after the last pass it asks for the line
after the end line, with no redirection.

Only a loop that runs once needs a redirection. Its end line says so after
the request logic has asked for the loop's first line again, so the lines
requested after the end line are on the wrong path. The tail returns to the
slot after the end line, that slot is allocated again for the line after the
loop (its generation bit flips, so its response in flight is dropped), and the
requests behind it are cancelled. In a full ring the request for the first
line waits for room, and it can go out in the very cycle in which the end line
is written. So while nothing after the end line has been asked for, every
LOOP_LONG end line takes the redirection path, and the slot after it gets the
line that the pass count calls for. In a loop with passes left, and after the
last pass of one, that is the request the logic would have made in the same
cycle anyway, so it cancels nothing and costs no cycle.

Resident loops and match loops need no redirection, because the lines after
their last vector are the ones that follow them in every case: a match loop
continues after MATCH_END whether it matches or times out. The fetched path is
therefore the issued path, apart from the requests that such a redirection
cancels.

Requests are never withdrawn once they are valid. A request that a
redirection made stale still goes out, and its response is dropped.

The in-order responses make the generation bit sufficient. A redirection is
made when an end line is written, and it cancels only the requests made after
that line's own. These are at most five, each for a different slot, and every
older request has been answered. The next redirection is made when a line
requested after this one is written, so every request that this one cancelled
has been answered by then. At most one stale response for a slot is therefore
in flight, and it arrives before any response for the slot's new generation.

Fetch pipeline
~~~~~~~~~~~~~~

Without a bank conflict, a request takes six cycles from the site's request
register to the slot: request register at the site's port (F0), arbiter input
queue in the memory channel (F1), grant and macro address (F2), macro read
into the bank data register (F3), crossbar into the top's output register for
the site (F4), site input register (F5) and slot write (F6). The slot can be
issued from the cycle after F6.

A line reaches the site's input register four cycles after the cycle of its
grant, and by then the site has made at most five requests after it. Those
requests were granted in the three cycles in between, one a cycle at most, or
they wait in the queue or the request register. Ready is low while the queue
holds two entries, so the queue holds at most one entry after a cycle in which
it was popped. With a grant in the last of the three cycles that gives
3 + 1 + 1 requests, and without one 2 + 2 + 1. A bank conflict only delays
grants, so the bound holds with conflicts too.

Each bank has one arbiter. The site requests at the heads of the four queues
are served round robin. Heads that ask for the same line are served by one
read that the crossbar sends to each of them (broadcast). A head waits at
most three cycles behind other sites' heads on its bank. The fill port writes
a bank in a cycle in which no site head asks for it.

Stall-free proof
~~~~~~~~~~~~~~~~

Issue takes half a line a cycle. We show that every slot is written before the
pointer reaches it, for ``PREFETCH_LINES`` = 12 and any legal program, with
every request delayed by up to three cycles of conflict (F6 at most nine
cycles after F0).

*Streaming.* With the ring full, at most 5 of the 12 slots are in flight
(requests go out at the issue rate of half a line a cycle, over nine
cycles), so at least 6 written lines (12 cycles of issue) lie ahead of the
pointer, against a refill delay of at most nine cycles.

*Start.* Requests go out one a cycle from the cycle after START. Sites that
start together on different lines of one bank are served round robin and then
run one bank apart, so the sixth line arrives within 6 + 9 + 3 cycles, before
the first vector at cycle 24 needs the first line. Requests go out at one a
cycle while issue takes one line every two cycles, so the distance grows
until the ring is full.

*Match loop exit.* The worst case is a match loop of 6 lines whose last vector
is vector 0 of its line, so 6 slots are held for the body. The 6 slots after
it hold the rest of the last body line and 5 more lines, which were fetched
during the first pass. The loop lasts at least L+3 cycles, so they have
arrived. An exit moves the pointer at edge 3 of the exit count; the head
passes the body at the same edge, and the first refill request is in the
request register at edge 4 and written at edge 10, or edge 13 with three
cycles of conflict. The 11 resident post-loop vectors last until edge 14,
still in time (with 13 slots, 13 vectors would last until edge 16).

*Resident counted loops.* They are the same as a match loop without the data
dependence, and the exit is known in advance, so the ring is full at the exit.

*LOOP_LONG.* When the first line of the body is written, the request logic
learns the end line before it has asked for any line beyond it (see The
prefetch buffer). Every loop-back is therefore requested as a straight
stretch, with no gap in the requests. A LOOP_LONG loop that runs only once is
redirected when its end line arrives, which can stall while the ring is not
full; a single pass is better written without a loop.

*Bank load.* Each site needs on average one line every two cycles. A
straight or LOOP_LONG stretch of at least 7 consecutive lines puts at most 2
of every 7 requests on one bank, so four sites ask one bank for at most 4/7 of
a line a cycle, below the one read that it serves. Resident loops ask for
nothing while they replay. The three-cycle bound holds per request, and the
average load ensures that conflicts do not accumulate.

*Fill.* The fill port takes only free bank cycles, so it never delays a site.
Its own wait is not bounded, but by the bank-load argument every bank is
free in at least 3 of every 7 cycles on average.

The bench runs the worst cases: a six-line match loop ending mid-line and
exiting while all four sites conflict on one bank and the fill port writes; a
20-line LOOP_LONG loop; a counted loop around a match loop; and four sites in
one-line loops at lines 0, 4, 8 and 12 (all in bank 0). Each must show zero
stall cycles.

What the model checks leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two Murphi models (``make model``, about six minutes) check the fetch
protocol. The message model has two sites, two banks and a ring of four slots,
with requests, merged reads, in-order responses, redirection and drain, and
asserts on any response that a site does not expect. The cycle model has the
request register, the two-entry queue with registered ready, F2 to F5, the
ring with its valid bits, lines and generations, the issue pointer, the
sequencer and predecode state, and round robin over four arbiter inputs, two
of which stand for the sites that are not modelled, with the fill port always
waiting on bank 0. They check that a slot only ever holds the line of its live
request, that every issued vector is the program's next one, that responses
come in request order and exactly once, that at most one stale response per
slot is in flight and arrives ahead of the live one, that a line reaches its
site with at most five later requests in flight, the bank rules, and
progress. ``make -C model broken`` runs six broken variants, which must fail.
One of them gives the request queue three entries, which lets a sixth request
follow a line. Another decides the redirection at the end line from the jumps
of earlier cycles only, and a loop that runs once then issues its first line
again.

The rings are scaled down: a resident loop spans at most half the ring and a
LOOP_LONG body at least half plus one (4 slots give 2 and 3 lines, 6 slots 3
and 4). One configuration of the cycle model has the site's 12 slots with a
4-line LOOP_LONG body, because a smaller ring limits the requests ahead of a
line by itself. The models leave out the line payload (data is the line
address), REPEAT, REJOIN, MATCH_WAIT and resident LOOP, two-deep nesting,
program errors, STOP and resets, four sites and four banks, stall-freedom at
full size, more than three passes of a loop, the match decision's timing
against the latency, the fill port's t+2 rule and queue in the cycle model and
the fill port entirely in the message model, and the skew delay, compare
window, rejoin and registers, which the bench covers. The message model and
three configurations of the cycle model redirect at every end line with passes
left, as the first LOOP_LONG encoding did. Four configurations of the cycle
model have the site's request logic instead, which learns the end line from
the first line, asks for the first line straight after the end line and
redirects as described in the prefetch buffer above. They use 4 slots, because
only a ring that the 4-line body fills keeps every request beyond the end line
behind the first line's write. Each program runs with three passes and with
one, so the end line can be written while the jump waits for room. With the
site's ring, the use of the span rests on the bound on requests ahead, which
the cycle model checks.

The models found two faults. A stale response could be written into a slot
that a redirection had freed but not yet allocated again (the write condition
above fixes it). And after a redirection the loop's first line can take up to
17 cycles to become readable, because wrong-path requests in the request
register and the queue are served first, each up to three cycles late. That
is why LOOP_LONG now carries its span: the request logic learns the end line
from the first line and redirects only for a loop that runs once.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Access
   * - pattern bank
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8 (top)
     - one read or one write a bank each cycle
   * - skew delay
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1 a site
     - write port A at issue, read port B L words behind
   * - fail log
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 1 a site
     - one write a cycle in the compare window, host reads only while stopped

Every macro sits behind a wrapper (``ravine_sram_*``). BIST inputs are tied
inactive, the bit masks to all ones, and A_DLY and B_DLY to 1. Read data is
registered in flip-flops placed at the macro's pin edge with no logic in
between. The pattern bank's 6.42 ns read, derated by 5% to 6.82 ns, leaves
1.1 ns of the 8.51 ns cycle after 0.26 ns of uncertainty and 0.32 ns of scan
flip-flop setup. A macro's clock may be early by up to the address and enable
setup slack (at most 0.97 ns).

Sizing
------

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Synthesized
     - Routed, the planned size
     - Ceiling
   * - ``ravine_site``
     - 14,400
     - 11,858
     - 17,186
     - 28,800
   * - ``ravine_mlr`` (own logic)
     - 10,700
     - 6,948
     - 17,751
     - 21,400
   * - all levels (four sites)
     - 68,300
     - 54,380
     - 86,495
     -

``PREFETCH_LINES`` is the sizing parameter. It keeps its default at the
instantiation. The stall-free proof sets it first and the cell count second.
The first placement gave about 14,400 cells at 12 lines and 14,850 at 13.
With the first LOOP_LONG encoding, the nested LOOP_LONG case had no cycle of
margin at 12, so the depth was set to 13. With the span carried by LOOP_LONG
that case no longer redirects. A sweep of the final RTL in a unit bench of
the site (kept outside the repository), with every request three cycles late,
found no stall at 12, 13 or 14 lines in any multi-pass program (LOOP_LONG of
7 to 20 lines after a match exit, 2,366 nested layouts, 504 nested layouts
after a match exit), with the specified latency and with one cycle more. Only
one-pass LOOP_LONG loops stalled, which the proof allows: up to 4 cycles at
12 lines and 2 at 13 right after a match exit. By the sizing rule the depth
is therefore 12, the stall-free depth nearest the planned cell count; the
top bench passes at 12 with ``stall_cycles`` = 0.

The first estimate came near the synthesized logic but left out the cells
that the flow adds. The planned size is now the routed count of site-route-4
and top-route-4 (their ECO databases, every cell but fill), 86,495 cells in
all, as sorted by ``scripts/cell_census.tcl`` in the run record of
top-route-4. Of these, 49,785 are synthesized flip-flops, clock gates and
gates, with the synthesis buffers removed. The flow adds the rest: a tie cell
for each tied pin (12,848, mostly the reset pins of flip-flops without a
reset and the SRAMs' test inputs), repeaters from placement and repair
(13,739 with the port and chain buffers), clock tree and trunk buffers
(5,644), hold buffers (2,746) and antenna diodes (1,733). The ceilings apply
to the synthesized netlist.

Release 1.3 goals
~~~~~~~~~~~~~~~~~

Release 1.3 rebuilds both levels at release 1.2's function to give back
cells that the flow added without need. Its goals stand in each level's
sign-off configuration as ``placed_cells`` and ``power_mw``.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2, routed cells
     - Goal
     - Release 1.2, peak power
     - Goal
   * - ``ravine_site``
     - 16,652
     - 15,000
     - 29.04 mW
     - 29.04 mW
   * - ``ravine_mlr`` (own cells; power with the sites)
     - 17,301
     - 15,500
     - 176.2 mW
     - 176.2 mW

The cell goals are a tenth below release 1.2. Shared ties alone come to
more (2,070 fewer cells in the site, 12%, and 2,790 at the top, 16%, on the
placed databases of the first release 1.3 trials), and the rest is left for
what repair adds from one run to the next and for the hold cells that the
site's new formatter budgets call for. Power must not rise above release
1.2's at the peak load below.

Peak load
---------

Power, static IR drop and current density are judged at peak load: every
site issuing at an address of its own, every formatter output toggling, a
fail logged at every site in every cycle, and the fill port writing. The
design holds some of these in every cycle and limits the others to a rate of
its own, which no workload can exceed.

.. list-table:: Peak load
   :header-rows: 1

   * - Condition
     - Most that the design allows
   * - line fetch
     - one line every second cycle at each site, from a bank that no other
       site reads in that cycle
   * - formatter outputs
     - all 128 toggle in every cycle
   * - fail log
     - one entry at each site in every cycle, for at most 256 cycles of a run
   * - fill port
     - two lines in three cycles

A streaming site issues one vector a cycle, which is half a line, and its
ring asks for a line only when issue leaves one, so it fetches one line every
second cycle. Only the refill after a loop exit or a redirection comes
faster, and a resident loop fetches nothing while it replays. Two sites that
ask for the same line share one read, and two that ask one bank in the same
cycle are served one after the other. Four streaming sites on lines of their
own therefore make two reads a cycle, and when the sites that fetch together
ask different banks, those reads fall on two banks in every cycle.

Every output toggles in every cycle when each pin alternates between drive 1
and a compare state (drive 0, enable 0). A REPEAT, a REJOIN wait or a
MATCH_WAIT repeats its vector and holds the outputs.

Fails inside match loops are neither counted nor logged, and a full log takes
no more writes. A site therefore logs a fail in every cycle only outside match
loops and for 256 cycles of a run at most, which bounds the length of a peak.

The fill queue's ready is a register that cannot see a write of the same
cycle, so the port takes at most two lines in three cycles. A fill line is
written only in a cycle in which no site asks for its bank. With two reads in
every cycle, two banks are free in each cycle, and the port keeps its rate
only while its lines go to banks that are free when they reach the write
entry.

Physical design
---------------

Floorplan
~~~~~~~~~

The site is a 2:1 rectangle of 1383.48 x 691.74 um. Its two macros sit side
by side against the north edge in R0, the skew delay in the west corner and
the fail log in the east, with their pins facing the logic. Every signal pin
is on the south edge, with ``clk`` in the middle on Metal4. Rails are on
Metal1, Metal5 straps cross the macros' Metal4 supply pins, and the TopMetal1
straps are the site's supply pins.

Each SRAM's read data flip-flops are fixed in the two rows below its halo,
each with its D pin under the read pin that drives it, neighbours alternating
between the rows. Left to the placer they followed their loads up to 294 um
away, and a bare read data wire of that length loads the pin beyond the
macro's 64 fF. The sequencer's registers and their input cones are held in a
280 x 151 um region at the top of the south band, over the clock pin.

The top is 9270.24 x 1001.70 um: site 0, site 1, the bank block, site 2 and
site 3 from west to east, their south edges 219.24 um above the die's, with
59.4 um channels inside each pair and about 160 um beside the bank block.
The eight bank macros stand in four columns, the lower row mirrored so that
both rows face the 320 um channel between them.

Rows are cut in three places: four rows below each site, kept free for its
pins' routes; everything above the blocks, where the supply taps are; and
the gaps beside the bank columns, which carry the line and fill buses down
from the channel, with four rows more at each of a gap's mouths. Over a bank
macro only TopMetal1 runs north and south, so a cell above the blocks or in
a gap, repair and clock buffers included, cost a crossing of a bank row that
the global router could not find room for. With repeaters at a gap's south
mouth, where the sites' buses turn north, the global route overflowed there
by one or two tracks.

Placement regions guide global placement:

* the request queues, the arbiters and the crossbar's grant pipeline, in a
  320 x 151 um box in the middle of the channel, above the fill gap's
  mouth, so that a queue's pop, which waits for every bank's grant, stays
  local;
* the crossbar's output registers and multiplexers of sites 0 and 1, in a
  200 um box at the channel's west end, and those of sites 2 and 3 at its
  east end, where their line buses leave for the gaps;
* the pattern memory's banks 0 and 1, and banks 2 and 3, in the channel
  between the arbitration box and the ends;
* the two reset synchronizers, in an 80 x 38 um box at the south edge
  midway between ``rst_n`` and ``s_axi_aresetn``. Left free, the core's
  synchronizer followed its scan bypass multiplexer, which belongs to the
  arbitration box as part of its registers' input cones, into the channel.

The global placer places each region apart from the others, within the
bounding box of the region's boxes, so regions whose boxes overlap stack
their cells. Each region is therefore a single box and no two overlap. In
top-route-4 the channel's region, two boxes either side of the arbitration
box, spanned it, and the arbitration box spanned the fill gap's mouth: their
cells stood at up to 95% density in the 50 um above the mouth, where 70% of
the router's markers then lay. The fill bus turns out of the gap into the
channel there, so the rows 40 um each side of the gap and 60 um above its
mouth are cut, all but the two beside the banks' pins. Those two are
counted from the first row above the banks, which starts 1.44 um above the
bank halo. Counted from the halo, the cut took the second row at the mouth
in top-route-5, and two read data flip-flops of bank 2 found no room there
(104.8 um from their pins).

Each bank's read data flip-flops are fixed in the two rows beside its pin
edge, with the D pin at the read pin that drives it, neighbours alternating
between the rows. Held in the channel's regions instead, those of banks 0
and 3 stood up to 162 um from their pins.

A region also takes every gate in the input cones of its registers, and the
channel those of the bank macros. Synthesis names only the registers, so the
gates are found by walking back from them. The regions are removed once
global placement is done, because the legalizer keeps every cell that is
not a member out of a region, and the repair and clock buffers of the
channel's units would then be pushed over the bank rows. Without the regions
the placer pulled each request queue down beside its site, spread the
arbiters along the channel and took the line buses over the lower bank row.

Repair runs with ``scan_mode`` free of its case analysis, since it leaves a
constant net alone, and the scan mode net across the die had slews of 4 to
5 ns. Repair sets no bound on the wire between repeaters. With one of
600 um, placement added 6,900 repeaters, the channel's cells spilled into the
south band, and the bank address nets went round through it.

Tie cells
~~~~~~~~~

Every scan flip-flop of the kit has a reset pin, so each flip-flop without a
reset ties RESET_B high, and the SRAMs tie their bit mask, test and delay
inputs. The floorplan gives each tied pin a tie cell of its own, so that
global placement puts every tie beside its load. After the placement
stage's repair, the ties of one polarity are gathered: one tie cell keeps up
to eight tied pins, all within 40 um (Manhattan) of the first pin of its
group, and the others are removed.

The tie cells' Liberty gives their output no limit of its own, so the
library's defaults apply: a max fanout of 8 and a max capacitance of
0.300 pF. Eight loads is therefore the group size. The largest tied pin is
a two-port SRAM's BIST address input at 13.0 fF (a flip-flop's RESET_B is
4.8 fF), so eight pins take at most 104 fF. Wired as a star, eight pins at
40 um need 320 um of wire, or 55 fF at the platform's 0.173 fF/um, and the
net stays at 159 fF, about half the limit. The capacitance limit alone would
allow 140 um. The radius is held at 40 um, where the count levels off: on
the placed site of release 1.2, 25 um kept 502 ties of 2,398, 40 um kept
328 and 60 um kept 316, while the wire grows with the radius.

Power grid
~~~~~~~~~~

The top carries its supply on TopMetal2 straps across the whole die, in
pairs of 20 um straps with VSS below VDD, 5 um apart (the kit's recommended
rule TM2.bR asks 5 um beside a line over 5 um wide along a run of more than
50 um), every 100 um. The northmost pair lies over the north end of the sites' TopMetal1 supply pins,
which it joins from above like every other pair, so that the taps feed the
sites directly. TopMetal1 straps (5 um, 45.12 um apart, one of each net over
every strip of rows) feed the Metal1 rails through via stacks, and 1 um
Metal5 straps between the rails join the TopMetal1 straps. Over the bank
macros, 6 um Metal5 straps every 40 um cross the macros' Metal4 supply pins.

A rail takes its current only where a TopMetal1 strap of its net crosses
it, so inside a row every cell is at most half a strap pitch (22.56 um)
from a feed of its net. A row cut at a macro's edge or a gap's mouth could
end up to a whole pitch past its last feed. In top-route-12 the rows below
bank 3's east end ended 40 um past their last VDD feed, packed with the
line buses' ``buf_4`` repeaters, and the rail beside that feed carried
0.2454 mA, 1.59 times the 0.154 mA that the current density limit allows a
0.44 um rail. Each cut end of a row now moves inward to just past the outer
edge of the nearest strap of either net, so that each net feeds the rail
within 25.3 um of its end (half a pitch, half a strap and one site). A row
piece that would come out shorter than 30 um keeps its ends; those are the
strips between two sites, which hold no repeater clusters. The rows within
three row heights of each bank row's pins keep their ends too: their two
nearest rows hold the bank read data registers, and with their ends moved
the floorplan found no place for four of them, which then stood up to
147 um from their pins in top-route-13. The floorplan
checks that every TopMetal1 strap that the grid generator made stands
where the row ends assumed.

At the packing of that cluster, about 6.1 uA per um of rail, even 25.3 um
would carry 0.155 mA. Repeaters of four times drive and more
(``sg13g2_buf_4``, ``buf_8``, ``buf_16``) therefore keep two free sites on
each side at the legalisations of the top's placement and clock tree
stages, which leaves such a cluster at 8/12 of its packing, about 0.103 mA
or a ratio of 0.67. The later stages keep those positions but pad nothing,
since the global route stage's antenna repair puts its diodes right beside
the cells it protects.

Five VDD and five VSS taps on the north edge alternate every tenth of the
die's width. Each tap is a 30 um TopMetal2 run from the edge down onto its
strap. A VSS tap passes the VDD strap through a gap cut into it, so neither
needs a via, and the gaps lie midway between two VDD taps, where the
strap's current turns round. In top-route-4 the northmost pair lay above
the sites, which it could then reach only through the channels and the
Metal5 straps along the sites' north edge. The VDD taps above the sites
carried 1 and 9 mA against 49 mA in the tap above the bank block, and those
Metal5 straps reached 1.45 times the current density limit.

Supply report
~~~~~~~~~~~~~

The limits are derived once. The fifteen-year life at up to 125 C derates
the technology LEF's DCCURRENTDENSITY to half, and the design may use 70% of
that, so each strap, via, rail and cell supply pin must stay under 35% of
the LEF's figure at 1.25 times peak power. The static drop of 2% a rail at
1.25 times peak is shared between the levels, since a site's drop adds to
the top's at its supply pins: 1.2% to the top and 0.4% to the site at 1.0
times peak, which at 1.25 times gives 1.5% and 0.5%, 2.0% in all. A static
solution scales with the load, so the figures at 1.25 times are those at
1.0 times multiplied by 1.25. ``make supply-report`` prints the figures below
from the sign-off runs of both levels (``scripts/supply_report.py``, which
takes the pass or fail verdict from ``scripts/check_em.py``).

The current densities come from the own solve of ``scripts/check_em.py``
(the verification notes, Power and supply), in which each standard cell
draws its current at its rail and each macro and site along its pins; the
ir check's solver joins each instance's pin shapes through a node of its
own, and its current file is printed beside the figures but not judged.
The static drop is the ir check's.

.. list-table:: Release 1.1 (site-route-10 and top-route-9), peak window 5148.1 to 7318.1 ns
   :header-rows: 1

   * - Figure
     - Site
     - Top
   * - power at peak
     - 29.04 mW a site (macros 13.11 mW)
     - 176.1 mW with the four sites at 29.04 mW each, so 59.9 mW of the
       top's own logic and banks
   * - static drop (ir check), VDD, 1.0 / 1.25 x peak
     - 0.121% / 0.151%, worst at ``output2657`` (615.81, 15.29) um
     - 0.535% / 0.669%, worst at a clock buffer of the register tree
       (4718.84, 426.69) um
   * - static drop (ir check), VSS, 1.0 / 1.25 x peak
     - 0.088% / 0.109%, worst at ``output2657`` (615.81, 18.69) um
     - 0.492% / 0.615%, worst at site 0's supply pins (694.54, 579.03) um
   * - static drop of the own solve, VDD / VSS, 1.0 x peak (not judged)
     - 0.340% / 0.290%
     - 0.587% / 0.809%
   * - worst share of the limit at 1.25 x: Metal1 rail
     - 0.546
     - 0.531
   * - Metal1 cell supply pin fingers
     - 0.137
     - 0.225
   * - Via1, Via2, Via3
     - 0.191
     - 0.084
   * - Metal2, Metal3
     - none on these layers
     - 0.067, 0.068
   * - Metal4, Via4
     - 0.052, 0.191
     - 0.305, 0.079
   * - Metal5
     - 0.171
     - 0.253
   * - TopVia1, TopMetal1
     - 0.446, 0.044
     - 0.121, 0.270
   * - TopVia2, TopMetal2
     - none at this level
     - 0.100, 0.210

Each north tap's current is in the integration notes (Supply).

Clock trees
~~~~~~~~~~~

Inside a site, the tree builder runs from the ``clk`` pin. Every clock net
that drives only buffers, inverters or clock gates is trunk and gets a rule of
twice the default width and spacing on Metal4 and Metal5. The site's
registers are clocked 1.65 ns after its pin (slow corner, mean of all
registers), a figure that the site's views carry to the top.

At the top, the sites' clock pins leave the ``clk`` net for a trunk of our
own. A root buffer at the ``clk`` pin drives two halves that run west and
east at 120 um above the die's south edge, below the sites, each through five
``sg13g2_buf_8`` repeaters no more than 800 um apart to a branch point midway
between the pins of its two sites. One more buffer under each site drives
its pin. Both halves have the same stages and nearly the same wire, so the
four pins are reached within 2 ps of each other (2.393 to 2.395 ns at the
slow corner after the tree in top-route-3). The rest of ``clk`` moves
behind a second root buffer two rows
above the first, and the tree builder builds the top's trees below it and
below ``s_axi_aclk``, with every gated net named so that each gets a tree.
The trunk, from ``clk`` to the site pins and to that root buffer, carries
the double-width rule on Metal4 and Metal5. The trees below the root buffer
route like signals: with the trunk's rule and layers, a tree net that
crosses a bank row finds no Metal4 over the macro.

The registers of the top and of the sites must be clocked at one time, or
every path between them carries the difference as skew. Delay cells go
ahead of whichever group is earlier, the site trunk or the top's tree, and
ahead of the AXI tree until its registers match the core's. They are taken
largest first (``sg13g2_dlygate4sd3_1``, ``sd2``, ``sd1``, then an
``sg13g2_buf_2``), and a cell is kept only while the group stays within
0.03 ns of the target's early side, so the last step no longer overshoots
by up to half a cell (top-route-5: the top's registers 0.238 ns after the
sites' before repair; top-cts-6: 0.057 ns after repair). The bank macros
get delay cells of their own: the tree builder clocks them on a separate,
much shorter tree, which took 2 ns from every address path. They are brought
to 0.6 ns ahead of the registers' mean, which the read paths (6.4 ns access)
need more than the address paths. The two macros of a bank column share a
leaf buffer in the channel between them. By default the tree builder hung
the macros four to a leaf, up to 1.09 mm from a clock pin, and in
top-route-4 such a routed leaf net of 0.69 pF made the far bank's clock
0.74 ns late at the fast corner, where its address pins then missed hold.
Each bank clock pin also gets an ``sg13g2_buf_4`` of its own beside it,
ahead of any delay cells.

The tree builder clusters sinks by distance alone, so it drove a few clock
pins from buffers across a bank row: the rejoin controller's registers in
the south band hung on a channel buffer 300 um away and saw a 466 ps slew
in top-route-4. Every register or clock gate more than 150 um from its
driver gets an ``sg13g2_buf_4`` beside it.

The tree builder also places its branch buffers as if the core were open.
In top-route-12, four level-5 branch buffers stood in the channel between
the bank rows and drove leaves and registers in the south band behind bank
1, and the router took each of those nets round the macro through the gap
to bank 2: 2,084 um of wire for a 769 um bounding box on the worst. Its far
leaf saw a 0.79 ns slew, and ``u_fill_queue.input_valid`` behind it was
clocked 0.652 ns after the port registers' mean, past the 0.5 ns port skew
limit. Right after the tree is built, the loads of a clock net that lie on
the other side of a macro row from its driver, with no passage between
their x and the driver's, move to an ``sg13g2_buf_8`` at the mouth of the
passage that makes the shortest way round, on the loads' side. A passage is
a gap of at least 40 um between the row's macros: the 20 um gaps between
the two banks of a pair carried 50 vertical wires in top-route-12, and the
router avoided them. On top-route-12's placement this gave 11 such
buffers, seven of them at the gap between banks 1 and 2, and on
top-route-13's own placement 10.

A branch can cross a row and come back through another passage. In
top-route-24 a level-1 branch of the macro and gate tree ran from the
channel to the south band and back, and the 306 sinks behind its second
crossing (bank macros, the line crossbar's output gates and their
registers) were clocked 0.8 ns after the channel's other registers at the
fast corner, which cost about 350 hold cells. A crossing buffer whose
branch already crossed the same row the other way is fed from the net
ahead of that first crossing. Rerun on top-route-24's placement, this fed
two of the six crossing buffers anew and left 482 hold buffers after the
tree stage, against 638, and the slow corner's hold after global route
repair at +0.012 ns, against -0.160 ns.

The router holds the trunk while its antenna rounds run, so none of them
can give a trunk gate a diode, and a diode beside the root covered only the
root. In top-route-13 the alignment's first delay cell, which takes the
``clk`` net up through the fill gap to the logic tap, broke the antenna
rule at ``clock_logic_delay_0/A`` (ratio 1330 against 200 on Metal4).
Every gate input on a trunk net now gets an antenna diode beside it when
the trunk is named, routed with the trunk: 18 on top-route-13's placement.
The sites' clock pins get theirs with the other site inputs at global
route.

Site port budgets
~~~~~~~~~~~~~~~~~

The site is signed off alone, so its port delays stand in for the top around
it. They count at the site's pins from the mean clock arrival of its
registers, 1.478 ns after its ``clk`` pin at the slow corner and 0.628 ns at
the fast corner (site-route-10). An input's budget is the time after that
arrival at which the top delivers the bit to the pin. An output's budget is
the time that the top needs after the pin before the next edge.

``scripts/site_budgets.sh`` measures the top's side. For every pin of the
four sites it takes the worst path through the pin in the flat top, loaded
as for the flat timing check, and the slack of the same port in the site
alone with every budget set to zero. In setup, the zero-budget slack less
the flat slack is the top's figure. In hold, the top's figure is the flat
slack less the zero-budget slack, which is negative where the top needs the
site's data to stay longer than the site's own registers would.

For example, the top's input delay puts site 0's ``fmt_compare_high[3]`` at
the top's pin 3.4 ns after the top's registers' mean (3.70 ns after ``clk``
at the slow corner). The pin buffer and hold buffers bring it to the site's
pin at 8.80 ns. Site 0's clock pin is reached at 1.78 ns and its registers
1.56 ns later, so the bit arrives 5.46 ns after them, within 0.01 ns of the
script's figure (top-route-4 with site-route-4). Part of every figure is
the top's later clock, since the top's registers are clocked 0.19 to 0.27 ns
after the sites' at the slow corner.

A budget is the worst figure of its group over the four sites and both
corners, plus 0.36 ns in setup or less 0.19 ns in hold, rounded outward to
0.05 ns. A hold budget that would come out above zero stays at zero, because
a positive one would let the site's own hold checks at its ports go below
zero. The figures are those of release 1.2's changed top, so the margin has
to cover what the rebuilt top of release 1.3 can move. That top keeps the
floorplan and the pins, and it gets fewer repeaters and hold buffers. We
took the margin from what the figures themselves show:

* The figures carry no extra allowance for variation. The top's 5% OCV
  derate is already applied to its own cells and wires on every path, and
  the clock uncertainty (0.26 ns in setup, 0.05 ns in hold) is in both
  slacks whose difference makes a figure, so it cancels. Neither is added
  again.
* The four sites' figures lie within 0.11 ns of each other in setup and
  0.05 ns in hold at the formatter, where every site has the same short
  wire to its pins. Elsewhere they differ by up to 2.2 ns (``csr_read_data``
  and ``rejoin_release``), because the sites stand at different distances
  from the register bridge, the crossbar and the rejoin controller. That is
  floorplan, which the rebuilt top keeps, so the worst site sets the budget
  and the spread adds nothing.
* Between top-route-9 (release 1.1) and top-eco-4 (release 1.2), which share
  their placement and differ by 130 cells, the formatter groups moved by at
  most 0.04 ns, with every port of a group moving together. A port whose
  net the ECO buffered again moved much more. Site 0's ``csr_address[1]``
  rose by 0.362 ns at the slow corner (0.145 ns at fast) behind two new
  fanout buffers (``fanout13540``, ``fanout13541``), and site 2's
  ``csr_address[2]`` fell by 0.190 ns in hold at the fast corner when a wire
  repeater (``wire13548``) was put on its net. Site 2's
  ``line_request_address[5]`` fell by 0.310 ns at fast when a buffer beside
  the pin took a 319 fF load off the site's port buffer. Release 1.3's top
  meets that limit from the start, since the site's views now carry it, so
  this step does not come back.
* Outside the formatter, the top's side of every group's worst setup path
  carries one to three repeaters. Site 2's ``csr_valid`` (3.859 ns) leaves the bridge's register
  at 4.54 ns and reaches the site's pin at 6.86 ns, and 1.73 ns of those
  2.32 ns are two ``place`` repeaters (0.85 and 0.88 ns at the slow
  corner). Adding or removing one such stage moves a figure by about its
  delay, in either direction, as the ECO's fanout buffers and its wire
  repeater show. On the worst hold paths the top's side has no hold buffer
  and one or two repeaters, none of more than 0.177 ns at the fast corner
  (``fanout13538`` into site 1's ``csr_valid``).

The setup margin is therefore the largest rise of one repair step, 0.36 ns,
and the hold margin the largest fall at the fast corner, 0.19 ns, which also
covers the removal of any single repeater on a worst hold path. Setup
figures are worst at the slow corner and hold figures at the fast corner in
every group except the formatter outputs. Their hold figure is worst at the
slow corner and their top side is a port buffer with no repeater, so the
0.19 ns is far more than they have moved.

The figures below are from top-eco-4 with site-route-10 (the netlists and
extractions of their sign-off runs, which equal top-eco-5's), at the slow
corner unless marked fast. top-eco-4 has no pin over a slew or capacitance
limit, so no path counts as still to be repaired. Times are in ns.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Setup figure (site, port)
     - Setup budget
     - Hold figure (site, port)
     - Hold budget
   * - ``fmt_compare_high``, ``fmt_compare_low``
     - 4.999 (3, ``fmt_compare_high[4]``)
     - 5.4
     - 0.193 (0, ``fmt_compare_low[2]``, fast)
     - 0
   * - ``fmt_drive``, ``fmt_enable``
     - 3.244 (2, ``fmt_enable[4]``, fast)
     - 3.65
     - -0.422 (2, ``fmt_drive[10]``)
     - -0.65
   * - ``line_request_ready``, ``line_response_*``
     - 3.761 (0, ``line_request_ready``)
     - 4.15
     - 0.425 (2, ``line_response_data[46]``, fast)
     - 0
   * - ``line_request_valid``, ``line_request_address``, ``line_request_tag``
     - 4.122 (0, ``line_request_valid``)
     - 4.5
     - 0.198 (1, ``line_request_tag[3]``, fast)
     - 0
   * - ``csr_valid``, ``csr_write``
     - 3.859 (2, ``csr_valid``)
     - 4.25
     - 0.808 (1, ``csr_valid``, fast)
     - 0
   * - ``csr_address``
     - 3.882 (0, ``csr_address[1]``)
     - 4.25
     - 0.755 (1, ``csr_address[4]``, fast)
     - 0
   * - ``csr_write_data``
     - 4.237 (3, ``csr_write_data[9]``)
     - 4.6
     - 0.741 (1, ``csr_write_data[5]``, fast)
     - 0
   * - ``csr_error``
     - 5.978 (2)
     - 6.35
     - 0.264 (1, fast)
     - 0
   * - ``csr_ready``, ``csr_read_data``
     - 6.075 (3, ``csr_read_data[11]``)
     - 6.45
     - 0.203 (1, ``csr_read_data[2]``, fast)
     - 0
   * - ``rejoin_release``
     - 4.017 (0)
     - 4.4
     - 0.663 (1, fast)
     - 0
   * - ``rejoin_waiting``, ``rejoin_active``
     - 3.079 (3, ``rejoin_waiting``)
     - 3.45
     - 0.046 (2, ``rejoin_active``, fast)
     - -0.15
   * - ``scan_in``, ``scan_out``
     - none, the top bounds its scan pins in this mode
     - 2.5
     -
     - 0

The register bus keeps four budgets, since its parts reach different logic
in the site and ``csr_error`` also clears all 32 bits of the bridge's read
data. In scan shift every input has one setup budget and every output
another, from the worst figure of that mode: 14.15 ns in (13.768 at site 1's
``scan_in[4]``) and 12.8 ns out (12.401 at site 0's ``scan_out[2]``). Hold
budgets in shift go by group. The formatter outputs' figure there is
-0.386 ns, so their budget is -0.6 ns, ``scan_out`` has 0.003 ns (site 2's
``scan_out[4]``, fast) and gets -0.2 ns, and ``rejoin_waiting`` and
``rejoin_active`` get -0.15 ns as in the functional mode. Every other port
keeps a hold budget of zero. The other figures of shift are those of the
functional mode, except that the top's 10 ns at its formatter pins gives
11.599 ns in and 9.864 ns out.

With these budgets the routed site of site-route-10 was timed in openroad on
its sign-off netlist and extraction, in both modes at both corners. Two
groups lose their slack:

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Worst slack
     - Where
   * - ``csr_valid``, ``csr_write``
     - setup, slow, func
     - -0.128
     - ``csr_write`` into the fail log macro's ``A_ADDR[2]``, which has
       4.122 ns at a zero budget
   * - ``fmt_drive``, ``fmt_enable``
     - hold, fast, func
     - -0.185
     - 31 of the 32 outputs, worst ``fmt_drive[10]``, which has 0.465 ns at
       a zero budget
   * - ``fmt_drive``, ``fmt_enable``
     - hold, fast, shift
     - -0.135
     - 22 of the 32 outputs, worst ``fmt_drive[10]``

``csr_valid``, which sets the group's figure, keeps 0.497 ns. ``csr_write``
shares its budget, although the top takes at most 3.083 ns to it (site 0),
and has less room inside the site. The formatter outputs keep at least
0.561 ns of hold at the slow corner. They miss at fast because the slow
corner's figure sets the one budget that both corners use, while the top
needs only -0.214 ns there. Every other port keeps at least 0.388 ns of
setup (``line_request_ready``) and 0.017 ns of hold (``csr_write_data[13]``,
as before). The worst path between the site's own registers is unchanged at
+0.064 ns (into ``u_prefetch.line_request_tag[4]``). The site of release
1.3 is built against these budgets, so its own repair has to close both
groups. The budgets are not relaxed for them. Release 1.3's site
(site-route-13) closes both and passes its sign-off.

The margin did not cover release 1.3's top (top-route-12). Its register bus
takes 4.752 ns to ``csr_address`` and 5.270 ns to ``csr_write_data``, 0.87
and 1.03 ns more than release 1.2's top, so those two groups miss their
budgets by 0.502 and 0.670 ns, while flat timing passes. The top's
placement repeaters grew rather than fell, which the derivation above did
not foresee (the release 1.3 record).

Budget views
^^^^^^^^^^^^

A margin only guards against what the top's repair happens to do. The
top's flow read the site's timing views, whose setup at each input is what
the site's registers need (-0.617 ns at ``csr_address[7]``, slow corner),
not what its budget promised (4.25 ns after the registers' mean), so
nothing in the flow asked the top to deliver the bus in time. From release
1.3 on, the top is implemented against the budgets themselves. After the
site's views are written, ``flow/common/budget_view.tcl`` writes a budget
view for each corner (``build/ravine_site/budgets``): the timing view with
each budgeted input's setup raised, where it is lower, to

    period - setup uncertainty - (input delay + reference arrival)

where the input delay is the port's late budget in the site's functional
constraints and the reference arrival is the late clock arrival of the
register that ``at_mean_arrival`` names, both counted from the site's clock
pin. The top's check at that pin then requires the bit by the budgeted
time. For ``csr_address`` at the slow corner, with 8.51 ns, 0.26 ns and
4.25 + 1.633 ns, the setup becomes 2.367 ns. The top's stages from
placement to the ECO read the budget views in place of the timing views.
Its reports, its own views, flat timing and sign-off read the timing views.

On top-route-13, the first top built against the budget views,
``csr_address`` holds (+0.055 ns, -0.502 ns on top-route-12) and
``csr_write_data`` misses by 0.207 ns (-0.670 ns), while ``csr_valid``
(-0.109 ns) and ``line_response_data`` (-0.009 ns) now miss too, as do two
output groups that those views left out (``line_request_valid`` setup
-0.102 ns, ``line_request_tag`` hold -0.026 ns).

Two causes were found and the budget views now carry both:

- **The input's edge.** The site's timing view gives each input one setup
  value, worked out at an ideal edge, while the site's own check drives the
  pin from an ``sg13g2_buf_4``. Timed alone on site-route-13's extraction at
  the slow corner, ``csr_write_data[23]`` loses 0.18 ns of slack at a 0.4 ns
  transition and 0.33 ns at 0.8 ns; ``csr_valid`` and ``csr_address[3]``
  lose about as much. A register bus net of several millimetres that meets
  the view's setup can therefore still miss its budget in flat timing. Each
  budgeted input's setup is now a table over the pin's transition (0 to
  2.6 ns, template ``budget_transition``): the larger of the view's value
  and the budget's, plus the pin's loss of worst slack inside the site from
  an ideal edge to that transition, measured by ``budget_view.tcl`` on the
  site's database and extraction with every budgeted input at that
  transition. At the buffer's edge this asks up to 0.03 ns more than the
  budget, since the buffer's own delay counts in the site's check and not
  here.
- **Outputs.** A view has one delay table for both the late and the early
  side of an output, so each budget view carries one side: the slow and
  typical views the late side, the fast view the early side. The site
  meets an output's budget when the output arrives, counted from its clock
  pin, by its late arrival plus its setup slack in the site alone, and not
  before its early arrival less its hold slack, both at the site's 0.06 pF
  load. The late side shifts the output's delay tables up, and the early
  side down, so that at that load the top sees exactly those times. The
  top derates the view's arcs as it derates its own cells (1.05 late, 0.95
  early), so the tables aim at the times divided by those factors: shifted
  to the times themselves, ``fmt_enable[13]`` reached the top 0.36 ns later
  than its budget at the tree stage of a trial top build (release 1.3
  record, the fourth build of the top). The top's flow then sees
  the site's outputs as late and as early as their budgets allow, and
  repairs setup at the slow corner and hold at the fast corner against
  them. ``budget_view.tcl`` reads the derates from the top's functional
  constraints.

**Hold at the slow corner.** The port budgets are judged for hold at the
slow corner as well as the fast one, and the slow view's raised output
delays hide the slow corner's hold from the flow, where the formatter
outputs missed in release 1.2 and ``rejoin_waiting`` on top-route-15.
The slow corner therefore has a second budget view with the outputs'
early side (``ravine_site_slow_early``, a library name of its own). The
top's flow reads it as the slow corner's early (``-min``) library and
the slow budget view as its late (``-max``) one (``BUDGET_EARLY_VIEWS``
in ``flow/top.mk``, read by ``read_libraries``), so that its hold repair
meets the output budgets at both corners. Read against top-route-15's
routed database, the slow corner's hold then shows one miss,
``u_rejoin_controller.waiting[1]`` behind ``u_site1/rejoin_waiting``
(-0.078 ns), and the formatter outputs at +0.035 ns and more. top-route-16,
built with it, has one hold buffer on that path and every group holds.

Input hold budgets stay out of the views: raising an input's hold to its
budget would ask the top for hold buffers wherever the top's register
launches before the site's registers' mean, which the latency alignment
already rules out to within 0.03 ns. They are judged on the built top by
``scripts/site_budgets.sh`` only. ``scan_in``, ``scan_out``,
``scan_enable`` and ``rst_n`` carry a delay in the functional constraints
for other reasons (chain ends, a bound), so they get no budget view entry.

Against top-route-14, built with the earlier views (inputs' setup values
only), every input group holds (``csr_write_data`` by 0.002 ns) and four
output groups miss, up to -0.300 ns (``rejoin_waiting`` setup). Against
top-route-15, built with these views, every group holds except the slow
corner's hold of ``rejoin_waiting`` and ``rejoin_active`` (-0.040 ns in
both modes), which no view carries; the top's hold buffers rose from 695
to 976 in the same build, mostly at the fill port's input registers,
whose clock came out later than in top-route-14 (release 1.3 record).
Against top-route-16, built with the slow corner's early view as well,
every group holds: ``rejoin_out``'s slow hold by 0.285 ns, and the
closest group, the formatter outputs' slow hold, by 0.077 ns in func and
0.069 ns in shift (984 hold buffers).

Routing and ECO
~~~~~~~~~~~~~~~

Placement, the trees and global-route repair estimate each wire from figures
a layer. The platform's put 0.086 fF/um on Metal5, where the channel's long
buses run, and four times the resistance of a minimum-width Metal2 or Metal3
wire, so that on top-route-4's global route repair saw nets of 200 fF and
more at 63% of their extracted capacitance and left setup at +0.087 ns,
against -1.754 ns once extracted. The top estimates with its own figures:
capacitance fitted by ``scripts/rc_fit.py`` to top-route-4's nominal
extraction, resistance from the technology LEF's sheet resistance at
minimum width, and the wire capacitance scaled a corner as sign-off scales
it.

.. list-table:: Wire figures of the top's estimates (nominal)
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Capacitance (fF/um)
   * - Metal1
     - 0.844
     - 0.113
   * - Metal2
     - 0.515
     - 0.150
   * - Metal3
     - 0.515
     - 0.176
   * - Metal4
     - 0.515
     - 0.213
   * - Metal5
     - 0.515
     - 0.192
   * - TopMetal1
     - 0.0128
     - 0.058

Vias take the LEF's resistance (20 ohm a cut on Via1 to Via4, 4 on TopVia1,
2.2 on TopVia2), and placement's estimate the routed mix of layers (0.515
ohm/um, 0.183 fF/um). The site keeps the platform's figures, since its nets
are too short to fit reliably (1,883 of 20 fF or more).

Hold repair at the top leaves 0.5 ns of setup slack on the paths it delays,
about the gap between the estimate and the extraction. In top-route-4 it put
1.8 ns of delay cells on the worst setup path, a queue's head address that
also feeds the banks' address pins. The flow's stages repair hold on the
func constraints, and a stage after global routing repairs it once more on
the shift constraints alone, since OpenSTA holds one set of constraints a
session. In shift the reset synchronizers are bypassed and the scan inputs
reach flip-flops of both clocks, so the paths from ``s_axi_aresetn`` and the
scan inputs into the AXI domain take the divider's 0.4 ns lag as hold and
removal (top-route-4: -0.446 ns and -0.227 ns at sign-off).

Repair on the global route's parasitics runs in two passes at the top. The
first ends with no slew miss, but setup repair then removes buffers and the
legalizer moves repeaters up to 400 um from where repair put them, so the
changed nets are repaired once more; setup repair in that pass may only size
and add. Antenna repair follows, and its jumpers and diodes can put a far
load back over its limit, which the ECO stage then sees.

Before global routing, every input of a block, a site at the top or a
memory macro at either level, gets an antenna diode beside its pin, just
outside the block's halo or keep-out, and every gate that a site drives
gets one beside it. The repair cannot see the whole antenna of a net that
crosses a block's edge: the sites' abstracts carry no antenna areas, and a
memory macro's own wire behind an input pin takes up to 41% of the limit,
more than the repair's margin leaves. A diode beside the pin joins the net
on the lowest metal that reaches the pin, whatever route the net gets, and
the kit's rule counts a diode only from the metal that joins it. Nets
driven by a tie cell get none: each of their pins lies within 40 um of the
tie (Tie sharing), and the tie's output diffusion, over the 0.16 square um
that the kit's rule asks of a diode, joins the net on Metal1. Nor do the
gates that a memory macro drives: each macro's read data pins carry their
driver's diffusion on the pins' own layer (0.988 square um on Metal2 by the
macros' LEF), which protects the net from the metal that joins the pin.
A diode goes on the free sites nearest its place within 40 um of the pin,
and stays there through the legalization that follows, since a diode that
the legalizer moves past 40 um no longer counts as the pin's. The pins that
the stage's repair buffers took from their diodes get diodes again after
the repair, and so do those of the shift hold repair.

The antenna repair puts a diode beside every gate of a net for each pin of
the net that breaks a cumulative ratio, so a net with two such pins gets
two beside each gate, where one serves (a diode's 2.0 square um of
diffusion lifts the cumulative limit far past any routed net's ratio). Of
the diodes that one call of the repair adds, the one nearest each gate
stays and the others are removed before they are routed. This holds in
every stage that repairs antennas. The repair diodes are then numbered
again from 1 without a gap: ``repair_antennas`` counts its new names on
from the end of the unbroken run of ``ANTENNA_<n>`` and crashes on a name
that is taken further on, which stopped top-route-25's first routing
stage.

Detailed routing starts only from a global route without overflow. The
clock trunk is routed first, in a session of its own on a copy of the
database that holds no other signal net, with the router given Metal4 and
Metal5 only. Below those layers it can place via stacks but no wire, so
every trunk pin is reached straight from above. Routed together with the
other nets, the trunk had taken Metal2 and Metal3 across the whole global
routing cell (7.2 um) at each pin, between buffers placed side by side, and
on detours off its guides. The trunk's wires are then copied into the
stage's database, and while every other net routes, each trunk net is held
as a special net with its shapes as special wires, which the router keeps.
Obstructions one default spacing wider than the trunk's shapes on Metal4
and Metal5 keep the other nets at twice the default spacing. The trunk's
own wires come back once the router is done. Antennas are repaired in up
to five rounds. The router writes its markers after every iteration. At the top each call of the router stops after its
iteration 24, markers or not, since top-route-3's router went on at 10 to 12
minutes an iteration with 400 to 800 markers left from its fifth iteration
on. Global-route antenna repair at the top works to 40% under the limit, as
after it worked to 20%, the first router call of top-route-4 still left 78
nets over it and each further call took 30 to 40 minutes. The routed database then goes through
an ECO stage in rounds. Each round is a session of its own that extracts
its starting database at each corner, with the wire capacitance scaled as
sign-off scales it (1.12 slow, 0.88 fast), and reads one mode's
constraints, func and shift in turn, since OpenSTA holds one set a session.
A func round repairs limits and timing. Every pin within 10% of a
capacitance or slew limit (in later rounds, every pin over one) gets a
buffer beside its net's driver, sized by the net's extracted capacitance at
the slow corner: ``sg13g2_buf_2`` below 0.1 pF, ``sg13g2_buf_4`` below
0.3 pF and ``sg13g2_buf_8`` above. A fixed ``sg13g2_buf_2`` left 0.93 pF of
scan mode net at 2.91 ns of slew in the first ECO of top-route-6, and fill
write data nets of 0.23 to 0.26 pF at up to 1.17 ns against the banks'
0.595 ns. ``repair_design`` may not use ``sg13g2_buf_1``: in top-route-5 it
put that cell on 900 um fill write nets, which extracted at 2.2 ns. A slew
miss at a load pin more than 200 um (Manhattan) from its net's driver gets
an ``sg13g2_buf_2`` of its own beside the pin instead, since a buffer beside
the driver leaves the long wire as it was: in top-route-6 three rounds of
those left bank 1's ``A_DIN[34]``, about 700 um of fill write net from its
driver, at 0.65 to 0.69 ns against 0.595 ns. The buffer takes only that pin,
so its input carries the long wire's slew against the cell's own limit and
its output only the pin's stub. That holds only where the wire's slew is one
that the buffer's input may take: since release 1.0, a far pin whose slew is
within 10% of the buffer's input limit (2.5074 ns for ``sg13g2_buf_2`` in
the slow corner's Liberty), an antenna diode's pin, and the input of a
buffer put at a far pin in an earlier round go to their driver instead. In
top-route-8 the rule without that bound put buffers along a 3.7 mm register
bus net round after round, each over the cells' limit. An antenna diode
counts as a load, so a net that ``repair_design`` left at the fanout limit
goes over it once the next antenna repair gives it a diode, and
``repair_design`` then moves all its other loads behind one more buffer,
whose net takes the next diode: the first ECO of top-route-16 grew such a
chain by one buffer a round on ``csr_address[1]`` until its rounds ran
out. A fanout miss that the net's diodes alone make is split instead: the
farther half of its cell loads from the driver goes behind an
``sg13g2_buf_4`` at their centre, so that each net stays under the limit
with a diode of its own. A buffer that a round puts at a block's input pin,
or at a gate that a site drives, leaves that pin's diode on the net ahead
of it, where it serves no block. After its repairs each round gives every
pin that lacks a diode within 40 um one of these: a spare diode on the
pin's own net, moved back beside the pin, then the nearest spare within
40 um, then any other spare, and only then a new one. Spares that no pin
takes are removed. A diode goes on a free site within reach as before
global routing; where none is free, the nearest cell that serves no block,
no clock and no tie makes way and moves to the free site nearest it within
200 um, and its nets are routed again. Without this, top-route-24's ECO put
each new diode where the legalizer found room, 54 to 72 um from bank 2's
``A_DIN[3]``, and added another in the next round, eight in all.
A shift round repairs hold, which in shift reaches the
AXI domain from the reset pins with the divider's lag. Setup and hold are
repaired only where they miss, and only new and resized cells move. Setup
repair rebuilds each net that it changes from the global route that the
database keeps, and stops (RSZ-0074) where that route reaches only some of
the net's pins; such a net is held as it is and the repair runs again. While
a round repairs, a changed net's parasitics come from placement (Steiner
trees) and every other net's from the extraction: the global route guides
that a routed database keeps need not reach every pin, and site-route-7's
second round stopped in ``repair_design`` on a net whose stored guides
missed the pin of a cell resized in round 1 (RSZ-0074). The
changed nets are then routed again, globally and in detail, and the trunk is held as in the routing
stage. A repair that changes a trunk net's pins stops the stage, since the
trunk is routed only on its own. Where the router's passes leave markers
in a round, the signal nets that they name lose their wires and are routed
again on their guides, twice at most. A round that changes cells is measured
again by the next round of the other mode, and the stage ends once each
mode has measured the latest database without a change. Each mode repairs
in at most three rounds, so the stage has at most eight. With nothing to change,
the routed database passes through. The stage stops if it adds a router
marker, an open load, a limit miss or a timing miss in either mode. A run
may leave the repair out (``ECO_REPAIR=0``); the stage then only measures
and passes the routed database through, for a route that still has
markers, since each reroute of the ECO would reopen them all. The site's
ECO runs in func only.

Scan chains
~~~~~~~~~~~

Chains are stitched by location after global placement, one clock a chain.
A clock's flip-flops are cut into columns of equal count from west to east,
and each chain climbs one half of its column and comes back down the other,
so that both ends lie near the scan pins on the south edge. A chain never
ends on a synchronizer's first stage. The top's eight chains split by count:
seven on ``clk`` and one on ``axi_clk``.

Engineering change 1
--------------------

Release 1.2 changes the top's registers only. FILL_COUNT and RELEASE_COUNT
are cleared by a full-strobe write, which is answered OKAY, and ID reads
0x524D0002 (see :doc:`interface`, Top registers). The site is not touched.
The change is made as an ECO on release 1.1's routed top, so that release
1.1's RTL and scripts stay as they are and ``make`` still builds its
databases. The RTL and bench changes are patches in ``eco/``. They are now
merged into ``rtl/`` and ``tb/``, and release 1.2 is rebuilt in a tree of
its own (``make release-1-2-tree``, ``make release-1-2``), which holds
release 1.1's RTL and bench and the change's scripts.

Gates
~~~~~

No tool computes a functional patch, so the gates are written by hand in
``flow/ravine_mlr_eco/change.tcl`` and sign-off's equiv proves the changed
netlist against the synthesis of the patched RTL. The block has no spare
cells, so the new cells take free placement sites on the base layers, next
to the pins they join. Every cell of release 1.1 keeps its place, master and
name, and each changed register input gets a gate in front of its present
net.

.. list-table:: Gates of the change
   :header-rows: 1

   * - Function
     - Cells
     - Gates
   * - Counter write decode: region 0, write, word 5 or 6
     - 6
     - sg13g2_nor3_1, sg13g2_and4_1, two sg13g2_nor2b_1, two sg13g2_and2_1
   * - FILL_COUNT and RELEASE_COUNT: clock gate enable, bit 0, bits 1 to 31
     - 66
     - a counter each: sg13g2_or2_1, sg13g2_mux2_1, 31 sg13g2_nor2b_1
   * - ID bits 0 and 1 of the read answer
     - 5
     - sg13g2_nor3_1, sg13g2_and2_1, two sg13g2_nor2b_1, sg13g2_or2_1
   * - Write map: words 5 and 6 of region 0 no longer refused
     - 8
     - three sg13g2_nor4_1, sg13g2_xor2_1, sg13g2_nor2b_1, sg13g2_nand4_1,
       sg13g2_nand2b_1, sg13g2_and2_1

A clear and an event of the same cycle give a count of 1, so bit 0 takes
the event through a multiplexer and the other bits are forced low. The
decode reads the bridge's access word and write flag where the sites'
register bus takes them (``csr_address``, ``csr_write``), and the write map
reads each address pin behind its input buffer and hold delays.

After the change is routed, the top's ECO rounds (see Routing and ECO)
repair limits and timing against release 1.2's site views, whose Liberty
gives each pin the limits of the cells behind it (see :doc:`integration`,
Site views of release 1.2). The same rounds therefore also buffer the boundary nets that
were over a site output's capacitance limit or a top driver's fanout limit
in release 1.1 without being seen.

Targets of the change
~~~~~~~~~~~~~~~~~~~~~

The patched RTL synthesizes to 45 cells more than release 1.1's RTL (7,005
against 6,960, macros included). The synthesis gets there by reshaping the
incrementers and the read multiplexer, which a frozen placement cannot do.
Each reshaped function must be added beside the start cells instead, which
we allow at twice the synthesis difference (the gate table above has 85
cells against 90). The ECO's repair gets as much again, for the fanout of
the two clears (33 loads each), hold delays on the new paths from the
address pins, and the boundary buffers. Each added cell brings its own
output net and joins about two existing nets, which are routed again.

.. list-table:: Targets on the frozen figures
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - cells_added
     - at most 180
     - 4 times the synthesis difference of 45
   * - cells_removed
     - 0
     - no start cell is removed
   * - cells_moved
     - 0
     - every start cell keeps its place
   * - nets_rerouted
     - at most 540
     - 3 nets for each of at most 180 added cells
