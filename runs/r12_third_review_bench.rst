r12: bench for the third review, on the frozen RTL
==================================================

The reference model now follows the specification as changed by the third
review. The target is zero only for a slot whose transmit flag is clear, a
zero fall step counts as one for such a slot, and transmit off is reported
128 cycles after the last cycle that transmitted or had a nonzero level. RATE
follows the current rate while the core is in reset. Five directed sequences
were added. The sign-off command allows twelve bench runs, so a run may now
name several sequences, which run in order after one bring-up, and each new
sequence can also be run alone by its name.

========================  ===========================  =========================================================
Sequence                  Run                          What it checks
========================  ===========================  =========================================================
``stop_in_flight``        ``transmit,...``             case 20: three stops in a steady band A tone at the reset
                                                       SLEW, every output compared with the model
``update_after_ramp``     ``transmit,...``             case 23: an update requested with the stop, fall step
                                                       0x0010 from 0xC000 and then zero from 0x0800; the drive
                                                       may fall by at most its step a cycle and is valid while
                                                       not zero
``pin_overlap``           ``reset_both,...``           case 21: rst_core_n rises 0.8 ns and 0.3 ns after
                                                       rst_cfg_n falls, just after a clk_nb edge, then two random
                                                       overlaps up to two clk_nb periods and one around a clk_cfg
                                                       edge, at narrow rate
``rate_at_release``       ``rates,...``                case 22: RATE written at each clk_cfg edge after both pins
                                                       rise, read back at once, bounded by STATUS reads, then an
                                                       update
``switch_interrupted``    ``rates,...``                case 24: a core reset in each wide cycle from 3 before to
                                                       14 after the update of a switch to narrow
========================  ===========================  =========================================================

Results on the frozen RTL
-------------------------

Every sequence was run alone with ``scripts/run_bench.sh`` at commit
94f931a, in Verilator and in the simulator, with the same first failure in
both.

====  =====================  ========================================================================================
Case  Result                 First failing line
====  =====================  ========================================================================================
20    FAIL                   ``east outputs at model edge 3974: expected a fef70580/1 supply a00/1, design a 13d5f622/1
                             supply 000/1``
21    FAIL                   ``STATUS 0000000c, expected active 0 narrow 1 reset 0 configured 0`` (0.8 ns overlap, the
                             core stays in reset)
22    FAIL                   ``RATE written at clk_cfg edge 4 after both pins rose: RATE 00000001, then 00000000 once
                             the core had left reset``
23    FAIL                   ``ramp: drive fell from b73 to 000 at model edge 4190, by at most 2 expected``
24    pass                   ``switch interrupted: wide up to cycle -1, narrow from cycle 0``
25    not run                the bench has no scan exit; the clock-switching simulation covers it
====  =====================  ========================================================================================

Case 24 passes because the frozen controller already completes a switch once
started. The rate request is set at the start edge, the clk_wb half samples
it on the next edge of the same clock and gives up the clock after its eight
cycles of ownership, and from then on the core in reset follows the narrow
enable. A reset sampled at or before the start prevents the switch, which is
the rule the specification now states. A port-level difference between
keeping the rate request and following the enable would need a reset while
the new owner still holds the clock for less than eight cycles, and no update
can start that soon. The sequence stays as the check of the stated outcome.

Existing runs
-------------

All twelve runs now fail on the frozen RTL, at the first start of
transmission, before any of the new sequences. The slots accepted before the
start carry a clear flag, so their target is zero, while the frozen limiter
gives them the shaping point at once (``workload``: ``expected supply 000/0,
design supply 409/0`` at model edge 3843). The other expectations that
changed are these.

================  ============================================================================
Run               Changed expectation
================  ============================================================================
``transmit``      with a zero fall step the level falls by one a cycle after the stop, and the
                  update with the rate switch waits until it has reached zero
``full_scale``    the same for the largest rise step with a zero fall step
``rates``         RATE written during a core reset reads the current rate, not the value written
every run         off is reported 128 cycles after the level reaches zero, so each drain and
                  each update that waits for it ends later
================  ============================================================================

The same bench was run against a scratch implementation of the fixes for
cases 20 to 24, kept outside the repository, on which every run and every
sequence alone passed in both simulators. That copy only shows that the
expectations can be met together. The twelve runs took 4.5 s in Verilator
there, against 2.6 s for the old bench on the same machine. The longest run
lasts 31.7 us of simulated time, inside the 60 us watchdog.

Mutant survivors
----------------

The four control survivors of r05 were applied by hand to copies of the
scratch implementation, and no run failed with any of them. On copies of the
frozen RTL every run fails on the changed specification first, except
``switch_interrupted``, which passes there with and without each mutation.

===  ==========================================================================================
#    Why no port shows it
===  ==========================================================================================
90   The hold only guards against a stale narrow request after the controller's reset, which
     clears within about five cycles, and the eight-cycle ownership already covers that.
96   No register behind a tap gate has a reset, and the tap enables return to set at the first
     edge of a core reset, so the gate opens one edge later with nothing to lose.
105  A disabled tap adds zero, and its pipeline holds only zero samples whenever it is enabled
     again, because an update waits for the drain and a core reset flushes the lines.
109  The repeated start reloads the held shadows and flushes lines that hold only zeros, because
     the core acts only while off.
===  ==========================================================================================

Assertions on the gate enables and on the number of starts would catch 96,
105 and 109, but the bench may not reach inside ``dut``, and the gate-level
runs of the sign-off command repeat the bench on netlists without that
hierarchy. None was added. Mutant 90 needs a narrow request during the hold,
which no input can give.

Not run
-------

The sign-off command's bench, coverage and mutant checks were not run,
because every run fails on the frozen RTL. Its design check passes with the
twelve runs. A shadow write taken at the first edge after the register
port's reset releases is acknowledged and then dropped by the frozen port,
which restores the shadows on that edge. No run writes a shadow there.
