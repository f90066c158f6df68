r23: the views timed flat inside a test top
===========================================

``make flat-top`` was run on the layout of release 2.0 (run r20's final
netlist, SPEF and views, which the release clone r21 rebuilt identically),
at commit c84dd0e. For each of wide and narrow mode at SS, TT and FF it
times a generated test top twice, each time in a session with one corner
loaded: once with the block's routed netlist and its extracted wires under
``u_block``, and once with ``u_block`` bound to the block's timing model of
that mode and corner. The top has a kit flip-flop on each of the 228 bits of
the west, east and register ports. The twelve sessions took 28 s at two
threads each, two at a time. Verdict: ``flat top: PASS``.

=========  ==================  ==================  ==========  ===================
Case       Boundary setup      Boundary hold       Largest     Internal hold,
           flat / model (ps)   flat / model (ps)   difference  flat / alone (ps)
=========  ==================  ==================  ==========  ===================
wide SS    82.03 / 80.64       -193.82 / -194.18   1.51        33.92 / 33.40
wide TT    245.77 / 244.84     -163.52 / -163.89   1.04        20.51 / 19.19
wide FF    337.75 / 336.46     -144.74 / -145.15   1.47        11.77 / 10.80
narrow SS  407.11 / 405.73     -197.60 / -197.96   1.51        33.92 / 33.40
narrow TT  572.03 / 571.09     -166.19 / -166.57   1.04        20.51 / 19.19
narrow FF  664.83 / 663.55     -146.61 / -147.01   1.47        11.77 / 10.80
=========  ==================  ==================  ==========  ===================

All 456 setup and hold slacks of each case agree within the 3 ps bound. The
model reads 0.8 to 1.5 ps less setup slack on the east and register outputs
and about 0.4 ps less hold slack on the inputs, so it errs on the safe side
on both. The boundary holds are negative because the top's flip-flops have
no clock tree, so an input's hold is short by the block's insertion delay
(about 370 ps at SS); they serve the comparison and are no budget.

The worst hold inside the block, timed flat, is 0.5 to 1.3 ps better than
the sign-off figure of the block alone (run r20), on the same path. The
block keeps 6 ps of hold for a top (specification, section Timing budgets);
this top does not use any of it. The likely cause, not tested, is that the
top drives the block's clock pins with an ideal edge, where the block's own
constraints put a driving buffer on them. A real top's clock tree will
differ again.

The check was seen to fail on a bad input: with the wide FF model copied
over the wide SS one (fault ``flat_top_wrong_corner_view``), the SS case
reported 447 of 456 slacks off by more than 3 ps, up to 406.9 ps on
``cfg_addr[8]``, and the check ended ``flat top: FAIL``.

The router warns that the 260 boundary nets have no resistance from the
SPEF read under ``u_block`` (their drivers or loads lie in the top), so
their wire capacitance is counted and their resistance is not; the tools
notes give the messages. Hold and setup of paths that stay inside the top,
and a top with a clock tree of its own, were not timed.
