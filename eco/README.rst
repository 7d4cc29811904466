Engineering change 1
====================

Release 1.2 lets the host clear FILL_COUNT and RELEASE_COUNT by writing them,
so that its test program can count each pattern without a core reset. A write
with the full strobe clears the counter and is answered OKAY, and an event in
the cycle of the clear is counted, so the counter then reads 1. ID reads
0x524D0002. The registers are described in the interface notes (Top
registers, and Where requests meet).

``rtl/`` and ``tb/`` now contain the change, and they are the sources of
release 1.3. The change stays recorded here as two patches: ``rtl.patch`` (the
top registers and the AXI slave's write map) and ``tb.patch`` (the reference
model and the new bench tests). Applied in reverse with
``patch -R -p1 --fuzz=0``, they give release 1.1's RTL and bench, from which
release 1.2's build starts (``make release-1-2-tree``, described in
Rebuilding release 1.2). That target fails if a hunk does not apply exactly.
