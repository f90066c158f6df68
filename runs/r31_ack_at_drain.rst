r31: an early update acknowledge seen without a core reset
===========================================================

Run r26 left the early acknowledge to one sequence. Every compared rate
switch of the bench started about 2 ns after the ``clk_cfg`` edge that
requested it and completed before the next one, so an acknowledge raised
early reached the register port at the same edge as a correct one. Only
``switch_at_drain`` placed a start just before a ``clk_cfg`` edge, and it
needs a core reset to show the difference.

The narrow run now ends with the sequence ``ack_at_drain``. A rate update
is written with transmit enable cleared, so the switch starts where the
drain ends, and the fall step moves that end until a ``clk_cfg`` edge falls
about one and a half cycles of the old clock before the earliest completion
that the models allow (9 wide or 5 narrow edges after the start). The
sequence switches in both directions until each has two such placed
switches, at most ten attempts, with the models comparing the outputs
throughout. Around each start ``CONTROL`` is read back to back, which the
port serves at every other edge, and one read falls on the last edge at
which ``UPDATE`` must still read 1. That edge is the fifth after the first
``clk_cfg`` edge that can find the model's acknowledge: the core lowers it,
two synchronizer edges pass it to the port and a read returns it at the
next. With reads at every edge the 2.0 and the 2.1 RTL first read 0 at
exactly that edge in every switch. The placement code of
``switch_at_drain`` moved into tasks that both sequences share, and at the
default seed it gives the same ramps and edges as before (9.132, 1.296 and
1.426 ns).

Results
-------

=============================================  ==============================================================
Run                                            Result
=============================================  ==============================================================
``make bench``, 2.0 RTL                        ``bench: PASS``, narrow run 1.15 s in Verilator, 0.71 s in the
                                               simulator (0.55 to 0.77 s before)
``make bench-seeds``, seeds 0 to 60            ``bench seeds: PASS 1464 runs over seeds 0 to 60``, runs 202 s
                                               at 6 at a time; every seed placed two switches each way
2.1 copy (RTL and test patches)                narrow run passes at seeds 0 to 20 in both simulators, all
                                               twelve 2.1 runs at the default seed
``update_ack_early`` without ``switch_at_drain``  ``make bench`` fails the narrow run alone, in both simulators;
                                               seeds 0 to 10: ``bench seeds: FAIL 22 of 264 runs``, all of
                                               them the narrow run
=============================================  ==============================================================

The failing line at the default seed::

    BENCH FAIL 14372632 switch to narrow at the drain end (ramp 22, clk_cfg edge 5.231 ns after
    the start): UPDATE reads 0 at clk_cfg edge 4 after the first that can find the model's
    acknowledge, expected 1 up to edge 4

The sign-off configuration keeps ``update_ack_early`` and adds
``update_ack_early_plain``, whose patch also takes ``switch_at_drain`` out
of the bench list, so that the fault must be caught by the other runs.

Two more early acknowledges were planted by hand in scratch copies, after
the sequence was written. An acknowledge raised at the start, as for an
update without a switch, failed every placed attempt at seeds 0 to 10. An
acknowledge taken from the controller's rate ahead of the core's
synchronizer, which rises 5.2 to 6.8 ns after the start, failed at only 7 of
61 seeds. The models accept a completion from 6.10 ns (wide to narrow) or
5.09 ns (narrow to wide) after the start, one edge below what run r26
measured, so no ``clk_cfg`` edge separates that acknowledge from a correct
one. The correct RTL acknowledges 6.5 to 8.8 ns after the start.

Control mutant 109
------------------

Run r29 said that mutant 109, which never sets the settings block's
``switching`` flag, acknowledges a rate update as soon as it starts. That
was an argument from the mutant's text, and it is wrong. Without the flag
the update stays pending and the rate stays different, so ``start`` is true
again in every cycle of the switch, and the acknowledge is raised by the
start that finds the new rate seen, in the cycle in which the design raises
its own. ``ack_at_drain`` passes on the mutant at seeds 0, 1, 2 and 5 in both
simulators. What differs is the datapath flush, which repeats in each cycle
of the switch while transmit is off and the level is zero, and a
register-port reset during a switch, after which the design raises and drops
an acknowledge once the rate is reached and the mutant raises none. Neither
was shown to reach a port, and no test or proof covers the mutant.

Weaknesses
----------

- The acknowledge taken ahead of the core's synchronizer is caught at few
  seeds, because the models' lower bound on a switch's length is one edge
  below the measured one.
- The limit is exact: a correct change that shortened the port's handshake
  by one edge would fail the check.
- The first attempt in each direction only calibrates the ramp and decides
  nothing. A switch from narrow to wide has a window of about three narrow
  cycles, and 2 of 61 seeds needed eight attempts. The run fails if a
  direction is never placed.
- The core can start a switch one edge after the models, so a switch counts
  as placed only when its ``clk_cfg`` edge lies more than two cycles after
  the models' start.
- The pass line gives the first read of ``UPDATE`` as 0 at edge 6, because
  reads come at every other edge; the first edge at which the port has it is
  the fifth.
