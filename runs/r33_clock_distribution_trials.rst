r33: designed clock distribution, trials at the clock stage
==========================================================

The clock stage of release 3.0 (``flow/cts.tcl``, specification section Clock
distribution) was built up on one placed netlist of the merged sources, and
each idea was judged at the clock stage on placement estimates, at SS, as the
mean of early and late arrival. A few ideas went on through routing to the
final layout, which is the judge for insertion and skew. The 2.1 layout had
370.0 ps of insertion and 55.9 ps of skew (datapath with egress, wide, SS).

Trials at the clock stage
-------------------------

=====  =======================================================  ===========  ==================================
Trial  Structure                                                Latest leaf  Result
=====  =======================================================  ===========  ==================================
1      binary top tree of two levels from the middle of the     480 ps       gated sinks 140 ps behind ungated:
       band, four equal regions, the builder's tree from each                the builder balances no gated
       region driver to gates and registers alike                           branch on a listed net
2      gate level: every sink behind one gate or stage cell,    411.5 ps     balanced within 30 ps; scan mux
       leaf trees below, one trim to the latest leaf tree                   output at 121 ps
3      mux cells in the clock gap, trunk at the gap's mouth,    391.5 ps     scan mux output at 102 ps
       64 sinks a leaf
4      as 3, slew aim 80 ps at the leaves                       391.5 ps     no change
5      star of four branches from the trunk                     377.0 ps     one cell level less
6      as 5 with designed stages at small leaf trees (three     403.6 ps,    the stages overshot the largest
       classes)                                                 385.5 ps     leaf tree and raised the target
7      as 5, two BUFx2 ahead of leaf trees of 100 sinks or      366.5 ps     kept
       less
7b     as 7 with BUFx24 top cells                               372.2 ps     slower
8      branch cells beside the trunk so that each branch is a   375.1 ps     matched branches cost a cell
       net of its own with a matched length; write gates at                 level
       the gate level of ``clk_cfg``
9      regions by tap column (six), edges by query              364.5 ps     the band gates' 1,240 magnitude
                                                                             registers split over two regions
10     stage and trim cells ahead of a leaf tree's root cell,   361.6 ps     kept
       a tap's read gates sharing its tap gate's cells
=====  =======================================================  ===========  ==================================

The leaf tree that set the target moved from the band gates of region 0
(1,240 registers, trials 2 to 8) to a tap gate (761 registers, trial 10).
The read-clock lead and the delay lines' lead were sized on trials 6 to 10:
a BUFx4 shifts the lead by about 25 ps and a BUFx2 by about 18 ps, and a
macro clock pin of 25 fF needs a BUFx12f or BUFx16f as the last cell, since a
BUFx4 gave it a slew of 163 ps.

Layouts
-------

========================  ================  ===========  ==========  ===========
Layout (final, SS, wide)  Insertion (max)   Skew         cfg skew    Setup (flow)
========================  ================  ===========  ==========  ===========
trial 5, star, 4 regions  470.1 ps          136.8 ps     66.5 ps     +27.2 ps
trial 7                   375.7 ps          30.6 ps      99.7 ps     +26.7 ps
trial 9                   391.3 ps          55.7 ps      22.7 ps     +36.2 ps
========================  ================  ===========  ==========  ===========

Trial 5's maximum was the delay-line clock pins, driven by a BUFx4 (lead
-90 ps); without them it was 375.5 ps. Trial 7's ``clk_cfg`` skew came from
the write gates, which drove their macro pins directly and sat behind the
trimmed leaf trees. Trial 9 put the write gates at the gate level with a
BUFx12f at each pin, which brought the ``clk_cfg`` skew to 22.7 ps, but its
leaf trees spread over 348 to 390 ps once extracted, against 364.5 ps at the
clock stage: the trim cells at a leaf root drove the builder's first buffers
over the region, and their delay grew with the routed wire. Leaving every
clock cell untouched by repair gave the same layout, so repair had not moved
the trees. Trial 10 puts the trim and stage cells ahead of the root cell.

Trial 7 was also timed by the sign-off command (``--only
slack,electrical,power``): setup +31.9 ps in wide at SS, hold +10.7 ps,
power 206.3 mW, all items passing. Its equivalence check ended undecided
after 526 s: the checker found no partner for the band gate copies
(``registers without partner (clock gates)``).
