r03: floorplan and placement at five taps
=========================================

At five taps the floorplan stopped with "pin channel of 4.97 um is under
5.40 um". The south row holds 22 macros and the 10.8 um clock gap, and the
gap was placed at the exact middle, so the western group, with six pairs
against five, got narrower channels. The fix (commit 517850c) gives both
groups one channel width, 6.94 um, and puts the gap after the western group,
11.8 um east of the middle. The floorplan check accepts a gap and clock pins
within 12.5 um of mid-edge, half a pair and its channel.

=============================  ===================
Figure                         Value
=============================  ===================
die                            275.40 x 137.70 um
core                           271.08 x 133.38 um
starting utilization           61.86% (62.47% with taps)
pin channels                   7.92 um north, 6.94 um south
placed cells                   82,655
utilization after placement    65.88%
setup WNS, TNS                 -13.0 ps, -33.6 ps
hold WNS (ideal clocks)        +14.7 ps
=============================  ===================

The WNS is within the bar of -34 ps (5% of the period). The worst path is in
band A's tap 1, in the complex multiply's partial-product stage (-13.0 ps);
band B's taps are at +0.1 ps and the magnitudes at +4.0 and +21.6 ps.

The early sign-off run on this placed DEF gave SIGNOFF PARTIAL, with lock,
placement, exceptions, constrained and sdc passing in 9 minutes 16 seconds.
The floorplan check passed 431 checks.
