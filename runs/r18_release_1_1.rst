r18: release 1.1 from a fresh clone
===================================

Release 1.1 is commit 4557a6d. The repository was cloned afresh at f24fc37,
with ``build/`` linked to an empty folder, and the flow was built there
(``make final eco1 eco1-synth``, 21 minutes). The clone was then brought
forward to 4557a6d, which adds only the 1.1 rows of ``runs/signoff.csv``
that run r17 wrote, and ``make signoff`` was run; it found the flow up to
date and went on to the sign-off runs, the own checks and the views. Last,
``signoff run signoff/colfax_dpd_eco1.toml --release`` was run in the same
clone. Other runs shared the machine, so the times are long.

Rebuilt layouts
---------------

In the clone the 1.0 final DEF and netlist have the SHA-256 of run r15
(``2d6dc662...`` and ``f9742e47...``), so the 1.0 flow still rebuilds byte
for byte. The 1.1 final DEF (``ae1af56b...``) and netlist (``fa0feb33...``)
equal those of run r17.

make signoff
------------

``make signoff`` took 153 minutes at eight jobs beside other runs. Its two
sign-off runs ended::

    SIGNOFF PASS colfax_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS colfax_dpd_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The 1.1 run, check by check::

    PASS  lock         1 of 1      PASS  frozen       5 of 5      PASS  routing      6 of 6
    PASS  size         2 of 2      PASS  parasitics   3 of 3      PASS  gatesim     24 of 24
    PASS  placement    4 of 4      PASS  electrical  19 of 19     PASS  ir           2 of 2
    PASS  structure    7 of 7      PASS  slack       54 of 54     PASS  drc          3 of 3
    PASS  design      14 of 14     PASS  corners     14 of 14     PASS  mutants      2 of 2
    PASS  bench       18 of 18     PASS  lvs          7 of 7      PASS  rtl          7 of 7
    PASS  coverage     3 of 3      PASS  macros      11 of 11     PASS  equiv        6 of 6, 4225 s
    PASS  grid         7 of 7      PASS  power        6 of 6      PASS  goals       12 of 12
    PASS  crossings   10 of 10     PASS  exceptions   3 of 3      PASS  faults       8 of 8
    PASS  constrained 26 of 26     PASS  clocks      21 of 21     PASS  record      20 of 20
    PASS  sdc         32 of 32

Its figures equal those of run r17 (wide setup +30.5 ps at SS, narrow
+243.8, shift +525.0; hold +8.7 ps at FF, +19.4 at TT, +31.8 at SS in every
mode; 321.8 mW; drop 1.75%; cells added 8, removed 0, moved 0, nets rerouted
20). The own checks passed on both layouts: floorplan check (1,247 checks),
clock report in both modes (1.1 insertion at most 354.5 ps wide and 362.2 ps
narrow at SS, datapath and egress skew 41.9 and 42.2 ps), ``compare_clocks:
PASS`` (1.1 within 2.0 ps of 1.0), SLVT 32.4%, scan shift simulation (12
chains), clock-switching simulation (every seed: shortest pulse 339.1 ps,
slowest switch 5.9 ns, 0 hung overlaps, 1.1's east valids low within 38.9 ns
of both pins low), four-state reset simulation, the equivalence checker (``EQUIVALENT``,
exit 0, on both netlists) and the flow gate. The views of both layouts were
built and passed ``check_views``, and the comparison of 1.1's with 1.0's
passed::

    LEF: identical (4528121 bytes)
    pins: identical (260 pins in the same order and places)
    Liberty: 71524 values differ within 1% or 0.5 ps, 3826 beyond it by allowance, 0 beyond it without one
    compare_views: PASS

``git status`` in the clone was clean afterwards.

The release run
---------------

``signoff run signoff/colfax_dpd_eco1.toml --release`` in the same clone,
88 minutes beside other runs (the equivalence check alone took 5,024 s)::

    PASS  equiv        6 of 6 items passed, 5024 s
    PASS  faults       8 of 8 items passed, 426 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS colfax_dpd_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Every other check passed as in ``make signoff``, and nothing was open:
``signoff/pending`` lists no item.

After the release
-----------------

A bench sequence added after the release commit (``switch_at_drain``, in
the rates run) requests a switch to narrow together with clearing transmit,
moves the end of the drain with the fall step until a ``clk_cfg`` edge falls
between the start of the switch and a core reset, and checks that the switch
completes and the kept request is carried out. It fails on control mutant 104
(``rate_reached`` inverted), which raises the acknowledge one cycle after the
switch starts::

    BENCH FAIL 29794927 core reset just after a switch to narrow started at the drain end
    (ramp 58, clk_cfg edge 1.432 ns after the start): STATUS 00000004, expected narrow,
    configured, out of reset and idle

On the 1.1 RTL it passes (STATUS 00000014, RATE 1). A run of the lock,
design, bench, coverage and mutant checks with it gave bench 18 of 18,
coverage 99.5% of lines and 99.4% of branches, mutants 30 of 30 and 16 of 20.
The twelve bench runs take about 11.5 s in Verilator, against 9.7 s.

The other four survivors were applied by hand to a copy of the patched RTL,
and every east output, ``cfg_ack`` and ``cfg_rdata`` was recorded at every
clock edge of the twelve bench runs (and of 20 random starts of the reset and
rate runs in the simulator for 90 and 96): the traces equal those of the
unmutated design. The reasons, from the specification:

===  ===============================================  ==========================================================
#    Mutant                                           Why no port shows it
===  ===============================================  ==========================================================
90   ``~core_hold_q`` stuck at 0 in the wide          matters only if the core's rate request is still narrow
     enable's next state                              while the hold is set after the controller's reset; in
                                                      1.1 ``clk_wb`` runs in that reset, so the request is
                                                      cleared about 46 ns in, long before the reset ends
94,  ``rst_core`` stuck at 0 or 1 in a tap gate's     the core reset returns every tap enable to 1, so the gate
105  enable                                           is open from the second reset edge either way; the gated
                                                      registers have no reset and no feedback and are flushed
                                                      with zero words, and a disabled tap adds zero
96   bit 2 of the stretch count inverted at its Q     from a load of 7 the count still reaches zero after seven
                                                      steps, so the stretched reset keeps its length; both pins
                                                      low for 80 ns reload the count first
===  ===============================================  ==========================================================

The bench's reference model raises the update acknowledge at the start of
an update, also for a rate switch, and its window accepts an early
acknowledge, so comparing outputs alone does not catch mutant 104; only the
new sequence does.
