r08: the first whole sign-off run
=================================

The first whole run of the sign-off command judged the five-tap final layout
of commit 5b18385 (the flow's own figures are in r07). It took 34 minutes at
eight jobs and ended ``SIGNOFF FAIL``: 21 checks passed, and gatesim,
crossings, power, ir, slack, electrical, sdc and record failed.

::

    FAIL  crossings    6 of 9 items passed
    ERROR power        0 of 1 items passed
    FAIL  electrical   18 of 19 items passed
    FAIL  slack        33 of 54 items passed
    FAIL  gatesim      12 of 24 items passed
    FAIL  sdc          28 of 32 items passed
    ERROR record       0 of 1 items passed

Every functional path met setup and hold in modes wide and narrow at SS, TT
and FF. The misses and what followed:

=========================================================  ==============================================================
Miss                                                       Cause and fix
=========================================================  ==============================================================
setup -4.36 ns, scan_in to a scan input; -5.20 ns, a       The stitched scan ports had no bounds in the mode files, only
chain end to scan_out; hold -0.37 ns, scan_in (wide and    in the flow's. The bounds moved to one file that wide and
narrow)                                                    narrow source (commit 567d024).
scan ports' budgets read as 4.165 ns, not 4.5 (sdc)        scan_clk reaches no register in the functional modes, and
                                                           the budget counts from the registers that the ports reach. The
                                                           ports now count from the datapath clock's mean arrival
                                                           (commit ffa9ce9).
80 ports with no buffer (electrical)                       The flow buffered no port. Placement now buffers every data
                                                           port (commit 567d024).
gate-level bench failed on ``scan_out`` (gatesim, power,   The bench required ``scan_out`` low with scan off, which the RTL
ir)                                                        ties low but the stitched chains do not. The bench now requires
                                                           it to be known; the scan shift simulation checks its values.
a synchronizer's first stage fed a lockup latch            The chain order now keeps each second stage right behind its
(crossings)                                                first stage (commit 0917b8b).
12 chain ends into ``scan_out`` with no crossing entry     Listed as a crossing of scheme other: in the functional modes
                                                           nothing samples the scan outputs.
hold -54 ps in mode shift, scan_in and register-port       The flow never times mode shift, and the register-port tree
flops into the datapath tree                               arrives about 125 ps before the datapath tree.
no row in ``runs/signoff.csv`` (record)                    The next whole run records its figures.
=========================================================  ==============================================================

Among the passing checks: the synthesized netlist passed every bench run
from three random starts and from all ones; the final netlist was proved
equal to the synthesized one and matched the RTL (3,275 of 43,619 compare
points rest on 20,000 random cycles); routing and DRC found nothing beyond
the markers that stock blocks also show (86,105 markers in 14 such rules, on
79 of 392 windows); every clock-pin slew and port-register arrival passed;
mutants, coverage and the goals passed, with 1474.6 MS/s per band and equal
latency at both rates.
