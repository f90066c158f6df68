r07: clock trees, routing and the final layout
==============================================

The first routed layouts, at four taps, ended detailed routing with 2,287
violations, almost all at the edges of the register-file macros' M4 pins.
The pins stand off the M4 track grid, and vias dropped onto a pin column
broke spacing to the neighbouring pin. The route stage now adds M4 tracks at
the pins' pitch over the macro rows and keeps cuts off the pin columns (88
keep-outs), and detailed routing ends with no violation (commit 5b18385).

The clock tree is built from the mux outputs with LVT buffers and the M5 wire
model. The datapath tree is the longest; the egress tree and the switch
controller's own trees are then delayed to its mean arrival (360.4 ps at SS),
with 4 and 15 delay buffers, so that the datapath and egress registers stay
within the skew limit of each other.

=============================  =============  =============
Figure (SS, extracted)         wide           narrow
=============================  =============  =============
latest insertion, datapath     353.5 ps       356.5 ps
skew, datapath with egress     45.7 ps        45.7 ps
skew, register-port tree       9.6 ps         9.6 ps
=============================  =============  =============

The limits are 380 ps of insertion and 60 ps of skew. The project's clock
report (``make check-clocks``) gave these figures and passed in both modes.

=================  ==========  ==========  ==========  ==========
Stage              Setup SS    Hold SS     Setup FF    Hold FF
=================  ==========  ==========  ==========  ==========
clock tree         +16.8 ps    +13.0 ps    +162.4 ps   +6.3 ps
routing            +14.0 ps    +27.5 ps    +192.4 ps   +8.4 ps
final              +17.9 ps    +14.6 ps    +192.5 ps   +3.5 ps
=================  ==========  ==========  ==========  ==========

These are the flow's own figures on the flow's constraints (mode ``wide``
with ``scan_en`` free). The final layout has 87,953 cells and 611 clock
buffers, and 12.0% of its cells are SLVT. The whole flow from synthesis to
GDS takes about six minutes at eight threads: clock tree 89 s, routing 103 s,
repair rounds 13 s, final 15 s and the GDS merge 23 s.
