r10: the project's own checks on bad inputs
===========================================

Each check that the project writes was run once on an input made bad on
purpose, to show that it fails. None of these inputs is kept in a build, and
the planted faults that are patches stand in ``tests/faults``.

========================  ==========================================================  =============================================
Check                     Bad input                                                   Outcome
========================  ==========================================================  =============================================
clock-switching           ``clock_switch_no_wait.patch``: the wide enable rises       71.6 ps pulse, FAIL
simulation                without waiting for the narrow one to fall
four-state reset          ``core_never_reset.patch``: the core reset is never         738 of 738 samples unknown, FAIL
simulation                asserted
scan shift simulation     netlist copy in which chain 4 skips one flip-flop           125 of 257 bits wrong, FAIL
floorplan check           placed DEF with one scan flip-flop made a plain one, and    FAIL on the flip-flop; FAIL on the pin
                          with ``west_a_data[5]`` moved to the east edge
flow gate                 the placed database, which has no routing                   84,605 unrouted nets, FAIL
clock report              a 300 ps insertion limit                                    FAIL
SLVT share                a 20% limit                                                 FAIL
equivalence check         netlist copy with one XOR2 made an XNOR2                    not equivalent at ``east_b_data[0]``, FAIL
view check                a LEF without ``scan_en``; corners given in the wrong       FAIL each
                          order
========================  ==========================================================  =============================================

Each also fails on a missing input. The four-state reset simulation was first
tried on a slew limiter whose level had lost its reset. It passed, because
the simulator takes the ``else`` branch of an ``if`` whose condition is
unknown, so the level settled to its target. That weakness stays: the check
finds a missing reset only where the unknown reaches an output through data.
