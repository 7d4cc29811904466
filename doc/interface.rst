RAVINE-MLR interface
====================

This is what the block shows at its ports and registers. The bench is written
from it and from :doc:`specification`. Every output is driven from a register
unless the table says otherwise.

Top ports
---------

All signal pins are on the south edge. From west to east: site 0 formatter,
site 1 formatter, fill, AXI4-Lite, clocks, resets and scan, site 2 formatter,
site 3 formatter. Within a formatter group the order is the formatter's:
for pin n from 0 to 15, ``drive[n]``, ``enable[n]``, ``compare_high[n]``,
``compare_low[n]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - AXI clock, the core clock divided by two outside
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``fmtK_drive``
     - out
     - 16
     - clk
     - drive level of each pin of site K (K = 0 to 3)
   * - ``fmtK_enable``
     - out
     - 16
     - clk
     - driver enable of each pin of site K
   * - ``fmtK_compare_high``
     - in
     - 16
     - clk
     - comparator above the high threshold, site K
   * - ``fmtK_compare_low``
     - in
     - 16
     - clk
     - comparator below the low threshold, site K
   * - ``fill_valid``
     - in
     - 1
     - clk
     - a fill line is offered
   * - ``fill_ready``
     - out
     - 1
     - clk
     - the fill line is taken in a cycle with both valid and ready
   * - ``fill_address``
     - in
     - 11
     - clk
     - line address
   * - ``fill_data``
     - in
     - 128
     - clk
     - line, vector 0 in bits 63 to 0
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
     - in, out, in
     -
     - axi_clk
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - axi_clk
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - axi_clk
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
     - in, out, in
     -
     - axi_clk
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - axi_clk
     - read data
   * - ``irq``
     - out
     - 1
     - axi_clk
     - interrupt, active high, level
   * - ``scan_enable``
     - in
     - 1
     -
     - scan shift enable, 0 in func
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers, 0 in func
   * - ``scan_in``
     - in
     - 40
     -
     - chains: 7 to 0 the top's, 8k+15 to 8k+8 site k's
   * - ``scan_out``
     - out
     - 40
     -
     - chain outputs, as ``scan_in``

Site partition ports
--------------------

All pins are on the south edge of the partition. These are internal to the
top, and listed here for the partition's own sign-off.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, and the top's synchronized core reset
   * - ``fmt_drive``, ``fmt_enable``
     - out
     - 16 each
     - pin drive and enable
   * - ``fmt_compare_high``, ``fmt_compare_low``
     - in
     - 16 each
     - comparator bits
   * - ``line_request_valid``, ``line_request_address``, ``line_request_tag``
     - out
     - 1, 11, 5
     - line request: line address, tag = {generation, slot}
   * - ``line_request_ready``
     - in
     - 1
     - the top takes the request in this cycle if valid is also 1
   * - ``line_response_valid``, ``line_response_tag``, ``line_response_data``
     - in
     - 1, 5, 128
     - line response, always taken
   * - ``rejoin_waiting``
     - out
     - 1
     - the site repeats a REJOIN vector and waits for release
   * - ``rejoin_active``
     - out
     - 1
     - the site runs (from START until it stops issuing)
   * - ``rejoin_release``
     - in
     - 1
     - one-cycle release pulse from the top's release register
   * - ``csr_valid``, ``csr_write``, ``csr_address``, ``csr_write_data``
     - in
     - 1, 1, 10, 32
     - register request, held until ``csr_ready``
   * - ``csr_ready``, ``csr_read_data``, ``csr_error``
     - out
     - 1, 32, 1
     - one-cycle answer; error for a refused access
   * - ``scan_enable``, ``scan_mode``, ``scan_in``
     - in
     - 1, 1, 8
     - scan
   * - ``scan_out``
     - out
     - 8
     - scan

The register bus carries one access at a time. The top holds ``csr_valid``
and the request until the site answers with a one-cycle ``csr_ready``, which
comes two cycles after ``csr_valid`` rises, or three for a fail log read
that is taken (the macro's read data is registered at its pins).
``csr_valid`` is low in the cycle after ``csr_ready``.

Fill port
---------

``fill_ready`` is 1 while the two-entry fill queue has room, and is low while
the core is in reset and in the first cycle after it. A line taken in cycle t
is written to its bank in the first cycle, from t+2 on, in which no site's
request head asks for that bank. Lines are written in the order they were
taken.

The fill port takes at most two lines every three cycles, which follows from
the registered ready, the two entries and the write from t+2 on.

A site read and a fill write of one line are ordered by the cycle in which the
bank serves them: a read served before the write returns the old line, one
served after it returns the new line. They can never be served in one cycle. A
site keeps the copy it has fetched, so a line that is filled while a site runs
over it gives that site the old or the new line depending on when it was
fetched. Patterns are meant to be loaded while the sites that use those lines
are stopped.

AXI4-Lite
---------

The slave serves one access at a time. Write address and write data may come
in either order or together. When a write and a read are both ready to start
in one cycle, the write goes first. A read therefore waits for as long as a
write is ready to start whenever the slave is free. Responses are OKAY (0) or
SLVERR (2).
Every access takes several ``axi_clk`` cycles because it crosses to the core clock
and, for a site register, over the site's register bus.

An access is answered with SLVERR and has no effect when:

* its address is not in the map below, or is not a multiple of 4;
* a write has ``s_axi_wstrb`` other than 4'b1111;
* the site register refuses it (``csr_error``, see the site registers);
* the core was in reset when it was taken, or the core reset came while it was
  in flight.

A read answered with SLVERR returns 0.

The slave holds one write address, one write data and one read address, so it
can take a read address while a write is in progress. A read of a top register
is answered 5 ``axi_clk`` cycles after its address is taken, of a site
register 6 to 7, and a refused access 2. On an idle slave, an access to a top
register reads or writes the register at the fifth core clock edge after the
``axi_clk`` edge that takes it (for a write, the later of address and data),
and its response is valid from the second ``axi_clk`` edge after that.

Around a core reset the ready outputs follow ``rst_n`` with these lags, two
cycles of which are the synchronizer's. An address taken in the lag window is
answered with SLVERR.

.. list-table::
   :header-rows: 1

   * - Output
     - Falls after ``rst_n`` falls
     - Rises after ``rst_n`` rises
   * - ``fill_ready``
     - 2 core cycles
     - 3 core cycles
   * - ``s_axi_awready``, ``s_axi_arready``
     - 5 to 6 core cycles
     - 9 to 10 core cycles

An access whose answer the slave has taken from the core side before the
core reset acts there, two core cycles after ``rst_n`` falls, is answered as
given, even if the reset then clears what it wrote. Any other access in
flight gets SLVERR. A request that
the AXI side had raised when an AXI reset arrives has always been started on
the core side; it completes there and its answer is dropped.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte address
     - Contents
   * - 0x0000 to 0x0FFF
     - top registers
   * - 0x1000 + 0x1000 k to 0x1FFF + 0x1000 k
     - site k registers (k = 0 to 3); ``csr_address`` = byte address bits 11 to 2
   * - 0x5000 to 0xFFFF
     - unmapped (SLVERR)

Bits that a register does not list are ignored on a write and read 0, except
that LATENCY refuses a write with any of bits 31 to 8 set.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - R
     - 0x524D0002
     - block identifier (release 1.1 reads 0x524D0001)
   * - 0x004
     - SITE_ENABLE
     - RW
     - 0xF
     - bits 3 to 0: site k takes part in rejoin
   * - 0x008
     - SITE_STATE
     - R
     - 0
     - bits 3 to 0 active flags, bits 7 to 4 waiting flags, as registered by the rejoin controller.
       A released site's waiting flag falls three cycles after its release register is set.
   * - 0x00C
     - IRQ_STATUS
     - R, write 1 to clear
     - 0
     - bit k set when site k's active flag falls
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - bits 3 to 0: ``irq`` is 1 while IRQ_STATUS and IRQ_ENABLE share a set bit,
       registered in the AXI domain
   * - 0x014
     - FILL_COUNT
     - R, write to clear
     - 0
     - fill lines written since the core reset or the last clear, wraps at 2^32
   * - 0x018
     - RELEASE_COUNT
     - R, write to clear
     - 0
     - rejoin releases since the core reset or the last clear, wraps at 2^32

Other addresses below 0x1000 are unmapped. Writes to ID and SITE_STATE are
answered with SLVERR. A write to FILL_COUNT or RELEASE_COUNT clears that
counter whatever its data, and is answered OKAY. RELEASE_COUNT counts cycles
in which any release register is set, so one group release counts once, as
does a disabled site passing its label. IRQ_STATUS bit k is set at the edge
at which SITE_STATE bit k falls, and RELEASE_COUNT counts at the edge that
sets a release register. A site's IRQ_STATUS bit that is set in
the same cycle as a write of 1 to clear it stays set.

A clear removes exactly the count that a read in its cycle would have
returned and counts the event of its own cycle, so every event is either in
the value that such a read returns or still in the counter after the clear.

Site registers
~~~~~~~~~~~~~~

Addresses are ``csr_address`` values (word addresses). Counters are cleared
by START. A site is *stopped* when it is neither running nor draining.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - CONTROL
     - W
     -
     - bit 0 START, bit 1 STOP; reads 0. START with STOP is STOP. A write with
       neither bit is taken and has no effect.
   * - 0x001
     - START_ADDRESS
     - RW
     - 0
     - bits 11 to 0: vector address of the first vector
   * - 0x002
     - LATENCY
     - RW
     - 2
     - bits 7 to 0: round-trip latency L, 2 to 255
   * - 0x003
     - STATUS
     - R
     - 0
     - bits 1 to 0 state (0 stopped, 1 running, 2 draining); bit 2 halted; bit 3 stopped by STOP; bit 4 program error; bit 5 a match loop timed out; bit 6 fail log overflow; bit 7 waiting at a rejoin label
   * - 0x004
     - CYCLE_COUNT
     - R
     - 0
     - cycles issued in this run (vectors and stalls)
   * - 0x005
     - STALL_COUNT
     - R
     - 0
     - stall cycles in this run
   * - 0x006
     - FAIL_COUNT
     - R
     - 0
     - failing vectors outside match loops, saturating at 2^32-1
   * - 0x007
     - LOG_COUNT
     - R
     - 0
     - fail log entries written, 0 to 256
   * - 0x008
     - TIMEOUT_COUNT
     - R
     - 0
     - match loops left by timeout, saturating at 65535. The new count (and
       STATUS bit 5) holds from the cycle in which the vector that ends the
       last pass is at the drive port.
   * - 0x009
     - MATCH_COUNT
     - R
     - 0
     - match loops left by a match, saturating at 65535. It holds the new count
       from the cycle in which the loop's last vector is at the drive port, one
       cycle before the first vector after the loop.
   * - 0x010 + n
     - PIN_FAILS[n]
     - R
     - 0
     - failing compares of pin n, saturating at 65535
   * - 0x200 + 2i
     - LOG_CYCLE[i]
     - R, stopped only
     -
     - issue cycle of fail log entry i
   * - 0x201 + 2i
     - LOG_PINS[i]
     - R, stopped only
     -
     - bits 15 to 0: failing pins of entry i

Unlisted addresses are refused. Writes to read-only registers are refused.

Accesses while the site runs or drains:

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - write CONTROL with START
     - refused, no effect
   * - write CONTROL with STOP
     - taken; the site stops issuing after the vector in the output register
   * - write START_ADDRESS or LATENCY
     - refused, no effect
   * - read of a counter or STATUS
     - taken; the value of the cycle in which the site answers
   * - read of the fail log
     - refused

A LATENCY write outside 2 to 255 is refused. A START while stopped, or a STOP
while stopped, is taken (STOP then has no effect).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two or more sites ask one bank for different lines in one cycle
     - served round robin, one read a cycle; each waits at most three cycles
   * - two or more sites ask one bank for the same line in one cycle
     - one read, sent to each of them with its own tag
   * - the fill port and a site on one bank
     - the site is served; the fill waits for a free cycle
   * - the fill port and a site on one line
     - ordered by the serving cycle (see Fill port)
   * - AXI access to a running or draining site's fail log
     - SLVERR, read data 0
   * - AXI write and read ready in one cycle
     - the write is done first
   * - two sites arrive at a rejoin label in different cycles
     - both wait; both are released in one cycle
   * - a site halts in the cycle the last other site arrives at the label
     - the halted site leaves the set; the others are released one cycle after its active flag falls
   * - a STOP and a HALT vector in one cycle
     - the site stops with both flags set
   * - a fill line written, or a rejoin release, in the cycle in which a write
       clears FILL_COUNT or RELEASE_COUNT
     - the events of earlier cycles are cleared and that of the clear's cycle is
       counted, so the counter then reads 1
   * - a write to FILL_COUNT or RELEASE_COUNT as the first access after a core
       reset or an AXI reset ends
     - served normally once ``s_axi_awready`` rises and answered OKAY, and the
       counter counts again from the clear
