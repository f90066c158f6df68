r28: formal proof of the clock switch
=====================================

``make clock-switch-proof`` proves the controller and both glitch-free muxes
at RTL with PDR, one solver thread a proof and four proofs at once, under
the clock model of the specification's section Proof of the clock switch.
On the 2.0 RTL every proof and miter ended as required, in 111 s::

    design/reset_end                                     PASS   (62 s, must end PASS)
    design/exit_wide_clock                               PASS   (88 s, must end PASS)
    design/exit_overlap                                  PASS   (29 s, must end PASS)
    design/pulses                                        PASS   (26 s, must end PASS)
    design/enables                                       PASS   (15 s, must end PASS)
    design/switch_time                                   PASS   (6 s, must end PASS)
    miters/wide_reset_keeps_enable                       PASS   (76 s, must end PASS)
    miters/wide_reset_keeps_enable_any_state             FAIL   (2 s, must end FAIL)
    miters/narrow_request_ignores_hold                   PASS   (45 s, must end PASS)
    miters/narrow_request_ignores_hold_free_request      FAIL   (3 s, must end FAIL)
    versions/narrow_request_ignores_hold/pulses          FAIL   (28 s, must end FAIL)
    versions/narrow_request_ignores_hold/enables         FAIL   (16 s, must end FAIL)
    miters/stretch_bit_inverted                          PASS   (6 s, must end PASS)
    miters/stretch_bit_inverted_any_state                FAIL   (2 s, must end FAIL)
    clock-switch proof: PASS (14 proofs and miters as required, 111 s)

A proof that times out (480 s), errs or ends otherwise than required fails
the check. With fault ``clock_switch_no_wait`` the overlap and whole-pulse
properties fail at steps 107 to 114: the wide half gives up the clock, the
narrow half takes it, and when the narrow enable is seen the faulty wide
half raises its enable at once instead of waiting for it to fall. The miter
from the reset's end fails on that base too, and the check ends ``FAIL``.

Clock model
-----------

The first proofs used the case's wording for the scan-exit property (no
overlap after the first ``clk_nb`` edge at which the narrow half is in
reset). It failed on the correct RTL: a 1 that the chains leave in the
narrow half's reset synchronizer pulses ``rst_nb`` before the controller's
reset arrives, and a stale ``wb_seen`` then lets both enables rise, which the
specification allows as short pulses until that reset. The property now
starts at the narrow half's first reset that the pins started. The reset's
end state failed with a ``clk_cfg`` half period of three steps and passed
from five, and ``clk_wb`` running before the pins rise failed at seven and
eight and passed from ten, so the script uses six and ten; the specified
periods give about twenty. A switch completed by the fourth ``clk_nb`` edge
at the latest; a bound of three fails.

Controller versions
-------------------

The planted fault of release 1.1 (the wide half keeps its enable in its
reset while the narrow enable is seen) fails none of the six properties, each
run on that version alone; one of them, the wide clock before the pins rise,
timed out at 480 s in a run of all properties on all versions and passed in
246 s alone. The miter from one state at the end of the controller's reset
passes, and from any equal state it fails at step 3, in a state with both
enables set inside the wide half's reset. The fault acts only inside that
reset.

Control survivor 90 (``core_hold_q`` stuck at 0 in ``~core_hold_q``) is a
caught fault: with the core's request free, the overlap and whole-pulse
properties fail. The wide half gives up the clock during the hold with its
count at 13, the next controller reset resumes the 16-cycle count from 13,
and ``en_wb_q`` rises three cycles later while ``en_nb_q`` is still set. The
bench never requests narrow during the hold, which is why the mutant
survived there. The miter from the reset's end passes while the request
stays wide during the hold, and fails at step 18 with it free.

Control survivor 97 (bit 2 of the stretch count inverted at its Q) fails
no property, and the miter from every state in which both counts have the
same number of steps left passes (5 s); from equal stored counts it fails at
step 14, where a stored 4 with the reset set counts four more steps in the
design and ends at once in the mutant.

Not covered: metastability, delays, scan shift itself, the core (its rate
request is free, or held wide during the hold for the survivor-90 miter),
and the netlist, since the proof reads the RTL.
