r02: first placement, four taps
===============================

The first placement of the full design, with scan flip-flops and clock gates
in, gave a setup WNS of +5.3 ps and TNS 0 (commit 2db3535, 65,054 cells,
65.8% utilization). Hold was +14.8 ps with ideal clocks. The static drop,
read by the router's own analysis at 0.63 V with 2.0 mW a macro fed at the
M9 pins, was 0.67% on VDD and 0.81% on VSS.

Worst paths by unit:

===============  ==========  =============================================
Unit             Slack (ps)  Path
===============  ==========  =============================================
band B taps      +5.3        gain register, 21-load AND2, adder chain
band A taps      +6.5        the same stage
band B magnitude +17.0       one CORDIC iteration, 20-bit add-subtract
slew limiter     +34.8       the one-cycle recurrence
===============  ==========  =============================================

Stitching the twelve chains after global placement (commit 3f75865, on a
later RTL) moved the WNS from -18.0 to -19.1 ps and the TNS from -38.0 to
-132.1 ps on the same input, since every flip-flop then drives its
neighbour's scan input as well.
