r20: whole sign-off of the release 2.0 layout
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on the layout of run r19, run 2
(commit af89b82, whose build is unchanged at commit d26b337), with the power
goals of the specification set beforehand. It took 43 minutes for the sign-off
command at eight jobs and 10 more for the own checks, the views and their
checks. The figures in ``runs/signoff.csv`` are this run's.

Verdict
-------

Every group passed but one::

    PASS  slack        54 of 54 items passed, 814 s
    PASS  equiv        6 of 6 items passed, 1015 s
    PASS  power        6 of 6 items passed, 1303 s
    PASS  ir           2 of 2 items passed, 1757 s
    PASS  gatesim      24 of 24 items passed, 1882 s
    PASS  drc          3 of 3 items passed, 2186 s
    PASS  mutants      2 of 2 items passed, 2285 s
    PASS  clocks       21 of 21 items passed, 2386 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR faults       11 of 12 items passed, 288 s
            error write_gate_always_open: tests/faults/write_gate_always_open.patch must say in its first lines that it is a deliberate test bug
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL colfax_dpd (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

The new fault patch lacked the line that marks it as a deliberate test bug.
With that line added (commit a22f06a), ``signoff run --only faults`` on the
same build passed all twelve faults, the new ones among them::

    pass write_gate_always_open the command exited with 2 and printed 'write edge without a table write'
    pass bank_gate_wrong_bank the command exited with 2 and printed 'read edge not followed by its selection'
    pass write_clock_floating the command exited with 2 and printed 'macro clock pins are in no domain'
    pass release_pins_swapped the command exited with 2 and printed 'FAIL'
    PASS  faults       12 of 12 items passed, 316 s

Every own check passed: floorplan (1,247 checks, starting utilization
62.12%), the floorplan against 1.1 (262 pins, 44 macros), the clock report
in both modes with all 88 macro clock pins counted, SLVT 17.6%, the scan
shift simulation, clock switching, the four-state reset simulation, the
table clocks over all twelve bench runs, equivalence (48 s) and the flow
gate. The views were built and ``check_views`` passed on every model.

Power
-----

The workload power fell from 321.8 mW (1.1, run r18) to 204.3 mW against the
goal of 216.7 mW, and the register files' from 272.3 mW to 156.4 mW against
164.3 mW. The figures rest on the macros' typical-only Liberty and the fixed
2.0 mW a macro of the sign-off configuration, so they are estimates.

=====================================  ===========  ============  ===========
Class (mW, workload, TT)               1.1 (r18)    2.0 expected  2.0 (r20)
=====================================  ===========  ============  ===========
gain banks, with their leakage         155.72       40.16         40.14
shaping table                          4.37         4.10          4.10
delay lines                            24.20        24.20         24.20
fixed charge, 44 x 2.0                 88.00        88.00         88.00
register files                         272.28       156.46        156.44
standard cells, clock trees            10.06        --            9.28
standard cells, registers              26.72        --            26.56
standard cells, other logic            12.77        --            12.01
total                                  321.84       206.4         204.29
=====================================  ===========  ============  ===========

The new gates take 0.12 mW (0.05 mW the read gates, 0.002 mW the write
gates). The clock trees take 0.8 mW less than in 1.1. The derivation had
left out as margin the idle banks' clock pins, which no longer switch.
Leakage is 5.89 mW, 5.67 mW of it the register files'.

Timing and clocks
-----------------

====================================  =========================  =========================
Figure                                1.1 (r18)                  2.0 (r20)
====================================  =========================  =========================
setup, wide, SS / TT / FF             +30.5 / +159.3 / +204.5    +28.5 / +144.9 / +203.4
setup, narrow, SS                     +243.8                     +224.1
setup, shift, SS                      +525.0                     +522.5
hold, SS / TT / FF, every mode        +31.8 / +19.4 / +8.7       +33.4 / +19.2 / +10.8
insertion at SS, wide / narrow        354.5 / 362.2              370.0 / 373.4
skew, datapath with egress, SS        41.9 / 42.2                55.9 / 55.7
port skew (sign-off)                  50.1                       55.5
IR drop                               1.75% (12.3 mV)            1.75% (12.3 mV)
placed cells, synthesized cells       82,687, 70,032             83,045, 70,952
timed endpoints                       84,742                     97,462
====================================  =========================  =========================

The worst paths are those of run r19: setup in wide at SS on the CORDIC step
of band A's magnitude (+28.5 ps), hold at FF on the delay lines (+10.8 ps
into a scan input of ``u_delay_a``, +11.8 ps into a delay-line read address).
The timed endpoints grew by 12,720 because mode shift now times the capture
cycles with ``scan_en`` free.

Views against release 1.1
-------------------------

``make compare-views`` with the 1.1 views of run r18: the abstract has 1.1's
size, header and every pin, the pin order is identical, and only the
obstructions differ, as a new layout's must. 348,740 Liberty values moved
beyond 1% or 0.5 ps, each allowed by its interface's cause in the list of
view changes. In wide mode at SS the west inputs' setup constraints fell by
49 ps and 42 ps on the average for bands A and B and their hold constraints
rose by 44 ps and 45 ps; the east outputs' clock-to-output rose by 25 ps and
28 ps on the average, and that of ``east_supply`` by 3 ps; the register
port's moved by up to 144 ps either way on single bits. The integration notes
give the details.

What was not checked
--------------------

The views have not been timed flat inside a top. The release run from a fresh
clone is run r21.
