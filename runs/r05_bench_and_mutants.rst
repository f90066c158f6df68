r05: bench, coverage and mutants
================================

The bench was written from the specification by an engineer who did not
write the RTL. Its reference model follows the stage table of the
specification, and where a synchronizer makes the core's reaction cycle
uncertain, the bench keeps one copy of the model for each cycle the
specification allows and drops every copy whose outputs differ from the
block's. Every east output, ``scan_out``, ``cfg_ack`` and ``cfg_rdata`` is
compared in every cycle, valid or not.

All twelve runs pass in Verilator, as the sign-off command runs them, and in
the simulator, the three reset runs there from a random start state
(commit 2172389). Together they take 2.3 s in Verilator.

=========================  ==========  ==========================================
Figure                     Value       Run
=========================  ==========  ==========================================
``samples_per_cycle``      1.0000      workload
``latency_wide_cycles``    37          workload, equal on all three outputs
``latency_narrow_cycles``  37          narrow
=========================  ==========  ==========================================

Coverage over all runs is 99.47% of lines and 99.37% of branches. Only two
lines of the magnitude unit are not reached.

The first mutant run (commit d626c0c) caught all 30 general mutants but only
11 of 20 in control logic, against a bar of 14:

::

    FAIL  mutants      1 of 2 items passed, 301 s
            fail control: 55 % (at least 70), 11 of 20 caught

The survivors were in the rate switch, the update and the reset reload. The
bench gained a check that shadow writes without an update change nothing, and
a twelfth run, ``rates``, that switches the rate with transmit enabled,
requires the new rate to show in the status when the update completes, and
resets the core while a rate change waits. The control score rose to 16 of
20. Four survivors remain, each of which changes nothing the ports can show:

==  ==========================================================================
#   Why no port shows it
==  ==========================================================================
90  The hold only blocks a stale request, which clears within about five
    cycles of the new clock, before the eight-cycle minimum ownership allows
    a switch.
96  The tap enables return to set at the first edge of a core reset, which
    opens the gate anyway.
105 A disabled tap adds zero, and its pipeline flushes within its ten stages
    before any valid sample reaches it.
109 With a rate change it repeats the start with identical loads; without one
    it delays transmission by one cycle, inside the synchronizers' window.
==  ==========================================================================
