Integration notes
=================

RAVINE-MLR is delivered as one hard block, ``ravine_mlr``, that contains
four placed copies of the hardened site partition ``ravine_site``. The chip
sees only the top's pins and views.

Placement on the die
--------------------

The block is about 9.33 x 1.00 mm. Every signal pin is on its south edge and
faces the edge formatters, whose layout is frozen: from west to east the pins
of site 0's formatter, site 1's formatter, then fill, AXI4-Lite, clocks,
resets and scan under the memory block, then site 2's and site 3's formatters.
Within a formatter group the order is ``drive[n]``, ``enable[n]``,
``compare_high[n]``, ``compare_low[n]`` for n from 0 to 15, and each group lies
directly below its site. The DRAM controller that drives the fill port sits
across the die, so the fill inputs have 4.2 ns of their 8.51 ns cycle outside
the block.

Power enters on TopMetal2 through five VDD and five VSS taps on the north
edge, so the chip grid must reach that edge with straps that can carry about
60 mA a tap at 1.25 times peak load. The block uses TopMetal2 for its own
straps, so chip-level signals must not cross it on TopMetal2. The block routes
signals up to TopMetal1.

Clocks
------

``clk`` is the 117.5 MHz core clock. ``s_axi_aclk`` must be ``clk`` divided by
two, with its rising edges 0 to 0.4 ns after every other rising edge of
``clk`` at the block's pins. The block passes registered signals between the
two domains without synchronizers and is timed for exactly that lag, so a
divider with a larger or negative skew breaks hold or setup inside the block.
The divider's own clock-to-output delay (0.13 to 0.29 ns in the kit's
flip-flops) falls in that window.

Resets
------

``rst_n`` and ``s_axi_aresetn`` are asynchronous, active low, and may be
asserted alone. Each must stay low for at least two cycles of its own clock
with the clock running. A reset of one domain alone leaves the other working,
as the specification's Resets section describes. In test mode (``scan_mode``
high) the pins drive the resets directly.

Test
----

``scan_enable`` and ``scan_mode`` are both 0 in functional operation and both
1 for scan shift at 25 MHz. The block has 40 chains: ``scan_in[7:0]`` and
``scan_out[7:0]`` are the top's own, and bits 8k+15 to 8k+8 belong to site k.
Chains do not mix clocks. Of the top's chains, 0 to 6 shift on ``clk`` and
chain 7 on ``s_axi_aclk``, so a tester that shifts one clock at a time must
pulse both. Chain lengths follow from placement (248 flip-flops on
``clk`` and 128 on ``s_axi_aclk`` at the top, 386 or 387 in a site) and are
given with each hand-off netlist, whose chains the scan flush simulation
checks.

Hand-off views
--------------

``make handoff`` builds the views of both levels from a clean checkout: the
GDS, LEF abstract, Liberty for the slow, typical and fast corners, the final
netlist, SPEF and the SDC of each mode. They land in
``build/ravine_site/views`` and ``build/ravine_mlr/views``. Each Liberty view
is written from the database after the ECO stage in an OpenROAD session of
its own, from constraints without ``set_driving_cell``, so that a view
neither mixes corners nor counts a port driver into its arcs. Its parasitics
are the extraction of its own corner, with the wire capacitance scaled as
sign-off scales it (1.12 at the slow corner, 0.88 at the fast one, nominal
for the typical view and the hand-off SPEF).
The site's views also carry its registers' mean clock latency behind the
clock pin (1.65 ns at the slow corner), which the top's clock tree balances
against.
