r38: release 3.1, the update handshake mended, the flow gate, a new layout and its sign-off
===========================================================================================

Two faults of the update handshake were found in the 3.0 RTL, and the CI
flow gate was found weaker than the requirements ask. This run mended both
faults in the RTL (commit 346a890), added tests that fail on the 3.0 RTL and
pass on the mended one, rewrote the flow gate (e02f808), built a new layout
of the mended sources with the unchanged 3.0 flow (``make final``), added a
repair-stage step that the new layout needed (1a748ef), and signed it off
with ``make signoff SIGNOFF_FLAGS=--record``, started at commit 5ab175a. The figures
are at SS in mode wide unless named.

Core reset during an update
---------------------------

The register port ended the handshake on any acknowledge that its
synchronizer had caught, and the core's reset cleared that acknowledge with
its configured flag and the loaded settings, after which the core acted only
on a request that was still high. The settings block now keeps a raised
acknowledge through its reset and loads the held shadows again in the first
cycle after it. Only the port's reset, seen in the core, clears it.

The own check ``make update-handshake`` sweeps the core reset (80 ns) every
0.5 ns from the edge that takes ``UPDATE``, to 45 ns without a rate change and
to 60 ns with one, in wide, narrow, wide to narrow and narrow to wide, at
``TAPS`` = 5 and 2, in Verilator and in the simulator. On the 3.0 RTL the
failing offsets form one range in every variant, 7.0 to 29.5 ns (43 to 45 of
91 or 121 offsets a sweep)::

    verilator TAPS 5 reset_wide            FAIL    6.8 s  Case E (wide): 91 offsets, 43 failing at 8.5 9.0 ... 29.5
    simulator TAPS 5 reset_narrow          FAIL    1.2 s  Case E (narrow): 91 offsets, 45 failing at 7.0 7.5 ... 29.0
    BENCH FAIL 18922303 Case E (core reset 8.5 ns after the edge that takes UPDATE, wide): STATUS 00000000, the core is unconfigured with UPDATE read as 0, and the update is lost
    update handshake: FAIL 20 of 28 runs

On the mended RTL every sweep passes. A reset at 30.0 ns in wide mode is
still kept, and one at 30.5 ns acts after the acknowledge has fallen and
leaves the core unconfigured, as the specification gives for a reset after
the update::

    Case E (core reset 30.0 ns after the edge that takes UPDATE, wide): UPDATE reads 0 140.0 ns after E, STATUS 00000010, RATE 00000000, 263 cycles with an east valid
    Case E (core reset 30.5 ns after the edge that takes UPDATE, wide): UPDATE reads 0 60.0 ns after E, STATUS 00000000, RATE 00000000, 0 cycles with an east valid

Three offsets of each sweep (before the acknowledge is seen, while the port's
synchronizer holds it, after the port has lowered its request, and during a
switch with a rate change) join the bench list of the sign-off command, so
its gate-level runs and mutants see the reload. On the 3.0 RTL the two runs
that carry them fail in both simulators; on the mended RTL all twelve pass.

One write of TX_ENABLE and UPDATE
---------------------------------

The two bits changed at one ``clk_cfg`` edge and crossed through separate
synchronizers, so a request that resolved one datapath edge after the enable
let the core transmit with the old settings while the update waited. The
register port now raises the enable one ``clk_cfg`` cycle after the request
when one write changes it from 0 to 1 and starts an update.

A zero-delay simulation resolves both synchronizers at one edge, so the own
check builds the block with a stand-in synchronizer (``tb/late_bit_sync.v``)
whose first stage keeps its old value one edge longer in the instances that a
plusarg names. With the request's synchronizer late, the 3.0 RTL fails in all
four cases at both ``TAPS`` in both simulators::

    BENCH FAIL 2734013 Case F (TX_ENABLE and UPDATE in one write, wide): east outputs at model edge 4032 (21 candidates): expected a 00000000/0 b 00000000/0 supply 000/0, design a fe56034c/1 b 00100176/1 supply 362/1
    BENCH FAIL 3111836 Case F (TX_ENABLE and UPDATE in one write, wide): UPDATE still reads 1 41 clk_cfg cycles after the write, first east valid 26.8 ns after it

With the enable's synchronizer late, or neither, it passes, and so does the
mended RTL in every case (``UPDATE`` reads 0 seven to nine cycles after the
write). The sign-off bench runs the write without a late synchronizer, where
the 3.0 RTL also passes, so only the own check sees this fault. CI now runs
the own check (45 s).

Flow gate
---------

The gate read the route stage's router count, though the final stage takes
the repair stage's layout, and the slack of mode wide only. It now reads the
repair stage's closing count, the slack of all three modes at both corners on
the final layout's extracted wires, and the basis of the final timing. On
this run's layout the planted faults of the sign-off configuration fail it,
and each passed the gate of 3.0::

    FAIL router violations 2 after the last detailed route, not listed as pending
    FAIL narrow ff setup 257.5 ps, hold -3.0 ps, not listed as pending
    FAIL final timing on global-route estimates, not on extracted parasitics

A route log altered to 12 violations, which the repair rounds mend, failed
the old gate and passes the new one. This run shows why the count must be
the last route's: the route stage reported 0 violations while extraction
refused its layout (``RCX-0577``, 10 nets touching another net's metal), the
first repair round, timed on global routes, left 360, and the second left 0.

The new layout
--------------

The 3.0 flow ran unchanged on the mended sources, which synthesize to 70,128
cells (70,685 in 3.0). Placement changed throughout, and the clock stage's
trims and read stages were sized anew. Timing-driven placement left the only
buffer of ``cfg_addr[10]`` at its loads, 81.8 um from the pin (30.3 um in
3.0), and the flat top found that port's slack 5.3 ps (setup) and 4.1 ps
(hold, on the optimistic side) off the routed netlist at SS, over its 3 ps
bound. The repair stage now moves an input port's only buffer that stands
more than 20 um from its pin to the free site nearest the pin before its
first round (1a748ef); only that buffer moved, and the flat top then agreed
within 1.66 ps. A second build from synthesis, forced by a change of the
tools' make include, gave the same stage figures.

Sign-off
--------

The sign-off command passed every check but one planted fault, whose
expected line the flow gate prints on the clean layout too, so the command
could not tell the fault from the clean copy::

    PASS  slack        54 of 54 items passed, 445 s
    PASS  gatesim      24 of 24 items passed, 1294 s
    PASS  mutants      2 of 2 items passed, 1468 s
    ERROR faults       25 of 26 items passed, 201 s
    narrow_hold_negative: the command prints 'narrow ff setup' without the fault too
    SIGNOFF FAIL colfax_dpd (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

The fault now expects the gate's failure line (``hold -3.0 ps, not listed as
pending``), in commit 2ce6220, and the release run is a run of its own. The
record wrote 18 figures to ``runs/signoff.csv``. Mutants were caught 29 of 30
and 18 of 20 (survivors as in 3.0), and coverage rose to 99.5% of lines and
99.4% of branches. Every own check and the views' checks passed; they ran
after the sign-off command on the checkout as it then stood, with the bench
sequences of a port reset meeting a held acknowledge (Case G) already in::

    clock_report: PASS wide ss, datapath+egress 351.8 ps insertion and 44.7 ps skew, cfg 296.1 ps insertion and 23.2 ps skew, limits 360 and 45 ps, all 88 macro clock pins counted
    update handshake: PASS 36 runs (core reset sweeps, resets through a held acknowledge and one-write updates, TAPS 5 and 2, Verilator and the simulator)
    bench seeds: PASS 1464 runs over seeds 0 to 60 (12 bench runs in the simulator and in Verilator)
    equivalence: pass in 25 s, colfax_dpd.v against the RTL
    flow gate: PASS

=========================================  ==================  ==================
Figure                                     3.0 (run r36)       3.1 (run r38)
=========================================  ==================  ==================
setup, wide, SS                            +45.4 ps            +47.0 ps
setup, narrow and shift, SS                +193.2, +510.5 ps   +178.4, +511.9 ps
hold, FF                                   +10.6 ps            +11.7 ps
insertion, wide, SS                        353.8 ps            351.8 ps
skew, datapath with egress, SS             40.4 ps             44.7 ps
skew, ``clk_cfg``, SS                      18.4 ps             23.2 ps
clock slew, SS                             80.3 ps             82.9 ps
power at the workload, TT (estimate)       205.6 mW            205.4 mW
static IR drop (estimate)                  1.75%               1.75%
standard cells (sign-off count)            12,184.7 um2        12,112.1 um2
SLVT share                                 22.3%               19.7%
bank-gate enable slack                     141.6 ps            143.6 ps
flat top, largest difference               1.76 ps             1.66 ps
=========================================  ==================  ==================

``make compare-views`` against the views of 3.0, built from commit 91e8ae4,
passed: the abstract's size, header and every pin are identical, and every
Liberty value that moved is allowed by its interface's cause
(``doc/view_changes_3_1.txt``). The input capacitance of ``cfg_addr[10]``
fell from 4.6 to 1.6 fF with its buffer beside the pin.

Not run or not met
------------------

The skew goal of 45 ps is met by 0.3 ps. The earliest sinks are those on the
ungated datapath clock below the wide mux gate, from 307.1 ps, and the latest
are tap A4's registers, at 351.8 ps. The read-clock leads were taken from the
clock stage's estimates (9.3 to 17.4 ps by bank, 12.3 to 17.7 ps for the
delay lines) and not measured on the routed layout. The one-write order is
seen only by the own check, with one synchronizer made late by a stand-in
model, and no sequence tests a clock that stops or a table write meeting a
read.
