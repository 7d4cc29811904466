Engineering change 1
====================

Release 1.2 lets the host clear FILL_COUNT and RELEASE_COUNT by writing them,
so that its test program can count each pattern without a core reset. A write
with the full strobe clears the counter and is answered OKAY, and an event in
the cycle of the clear is counted, so the counter then reads 1. ID reads
0x524D0002. The registers are described in the interface notes (Top
registers, and Where requests meet).

The RTL and bench of release 1.1 stay frozen in ``rtl/`` and ``tb/``. The
change is kept here as two patches: ``rtl.patch`` (the top registers and the
AXI slave's write map) and ``tb.patch`` (the reference model and the new bench
tests). ``make eco-sources`` copies ``rtl/`` and ``tb/`` to ``build/eco/`` and
applies both patches there with ``patch -p1 --forward --fuzz=0``, and fails if a hunk
does not apply exactly. ``designs/ravine_mlr_eco.json`` and
``signoff/ravine_mlr_eco.toml`` read the patched copy.
