r01: trial synthesis and the number of taps
===========================================

The plan sets ``TAPS`` after the first synthesis to come nearest the planned
82,000 cells, within 2 to 5. Synthesis ran at SS with LVT, RVT and SLVT
cells, registers kept by name, and the flow's constraints at 678.168 ps.

=====  ==========  =======  ======  =========  ==================  =========
TAPS   Commit      Cells    Flops   Macros     Cell area (um2)     WNS (ps)
=====  ==========  =======  ======  =========  ==================  =========
4      93ab501     57,700   10,522  36         8,388               -185.8
5      d626c0c     70,076   12,358  44         10,146              -167.6
=====  ==========  =======  ======  =========  ==================  =========

A tap costs about 6,200 cells, against about 8,000 in the plan's estimate,
so four taps leave the block 24,000 cells short. Five taps are nearest, and
``TAPS`` is 5 from commit d626c0c: 44 macros and a latency of 37 cycles.
The placed count at five taps is 82,655 (run r03), which matches the plan's
figure "as placed".

The synthesis estimate of WNS uses its own wire model and is not the
placement figure. The worst paths were the tap's partial-product stage and
the accumulate adder, which the RTL then split (commit 16f1cf0).
