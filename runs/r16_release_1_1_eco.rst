r16: release 1.1 as a functional ECO on the 1.0 layout
======================================================

The four cases of the review of release 1.0 (design review, cases 26 to 29)
were settled in the specification and the interface, tested on the 1.0
sources, fixed in the RTL as a patch (``eco/release_1_1/rtl.patch``), and
built as a scripted change on the 1.0 final database (``make eco1``). The
1.0 database in the build was that of run r15: its final DEF and netlist have
the same SHA-256 as the release clone's (``2d6dc662...`` and ``f9742e47...``).

Tests on the 1.0 sources
------------------------

The bench and model patch (``eco/release_1_1/tb.patch``) and the own-check
patch (``eco/release_1_1/checks.patch``) were run on a copy with the 1.0 RTL
and on a copy with the 1.1 RTL.

Case 26, sequences ``update_overtaken`` (wide, fall step 0x0800 and 0x0040)
and ``update_overtaken_narrow``. On 1.0, at both rates and with the slow fall
step: ``BENCH FAIL ... Case A (update overtaken by transmit enable, wide, fall
step 0800): east outputs at model edge 54177``, ``UPDATE still reads 1 after
200 reads of CONTROL``, and an east valid before a read that returned
UPDATE = 1. On 1.1 they pass: the last read of UPDATE = 1 comes 7.4 to 7.6 ns
before the first east valid in wide mode, 21.4 ns in narrow mode.

Case 27, sequence ``first_request``. On 1.0: ``DELAY write acknowledged at
clk_cfg edge 3 after the release, expected 4``, ``DELAY reads 00000000 after
the write``, ``CONTROL reads 00000000 at once after the UPDATE write``, and
the same after both pins; after ``rst_core_n`` alone it passes. On 1.1 the
request is taken at edge 4, DELAY reads back, and UPDATE reads 1 until its
handshake ends.

Case 28, clock-switching simulation (both pins low for 80 ns after random
deposits into the controller and east registers, and from 24 random
power-up starts) and bench sequence ``both_low``. On 1.0: 16 errors a seed,
the trap deposits (both enables low, valids high, supply 0xFFF) cleared only
about 179 ns after the later pin fell, power-up seeds 9, 14, 18 and 23 fail,
and the bench from random starts fails for seeds 1, 10 and 11 of 12. On 1.1
all pass: 0 hung, hold 32 cycles, slowest east clear 38.9 ns.

Case 29, sequence ``request_at_fall``. It passes on 1.0 and 1.1, since the
RTL is unchanged. A one-off check of the 1.0 statement that ``cfg_ack`` stays
low while ``rst_cfg_n`` is low failed on 1.0 at 14273588 ps and three more
edges; it is not kept in the bench.

On 1.1 every bench run passes in Verilator (7.6 s for the twelve) and in the
simulator. The four-state reset check passes on 1.1 with a reset list in
which the wide enable and the hold count no longer count as reset
registers, since they now hold their values in part of the controller's
reset (0 unknown outputs, 0 register misses). Its 1.0 list fails 1.1, as it
should.

The netlist change
------------------

``eco/release_1_1/netlist_change.tcl`` finds every object by name:

=============================  ========  ===========================================================================
New cell                       Master    Function
=============================  ========  ===========================================================================
``eco1_in_flight_nand``        NAND2x1   update request seen or acknowledge high (on the flops' QN)
``eco1_enable_gated_or``       AO21x1    synchronized transmit enable, cleared while that holds and transmit is off
``eco1_cfg_req_and``           AND2x2    ``cfg_req`` cleared while the restore register is set
``eco1_owned_or_done_nand``    NAND2x1   wide enable or hold count 16
``eco1_en_wb_next_or``         AO32x1    1.0 next state of the wide enable, or the reset term
``eco1_wb_waiting_and``        AND3x1    in reset, narrow enable seen low, wide enable low
``eco1_hold_cleared_nor``      NOR2x1    hold count cleared in reset
``eco1_hold_kept_inverter``    INVx1     its complement for the count logic
=============================  ========  ===========================================================================


Nine pins were reconnected, six of them the reset terms of the 1.0 hold-count
logic, which already increments when its enable is forced high. The gates
stand 0.1 to 4.0 um from their loads, on 24 filler cells that were taken out
by query; no other cell moved and no filler was added. 20 nets were routed
incrementally, with 0 router violations. The change takes about 4 minutes
(change, route, repair, final). the equivalence checker proves the 1.1 netlist equal to a
synthesis of the patched RTL (exit 0, 145 s), and proves the 1.0 netlist
unequal to it (exit 1).

Sign-off groups on the 1.1 layout
---------------------------------

Runs of ``signoff run signoff/colfax_dpd_eco1.toml`` with ``--only``, on the
1.1 layout of this record::

    PASS   lock         1 of 1 items passed
    PASS   design       14 of 14 items passed
    PASS   bench        18 of 18 items passed
    PASS   frozen       5 of 5 items passed (pins, pin_order, outline, clock_tree, placement: 0 changes)
    PASS   placement    4 of 4 items passed
    PASS   routing      6 of 6 items passed
    PASS   slack        54 of 54 items passed
    ERROR  equiv        5 of 6 items passed, 2194 s
           registers: 99 of 12398 registers' next states are undecided: g_tap_b[0].u_tap.ii_lh[10], ...

Frozen-layout figures: ``cells_added`` 8, ``cells_removed`` 0,
``cells_moved`` 0, ``nets_rerouted`` 20, inside the plan's bounds (100, 60,
0, 300). The check passes over filler cells, so the removed fillers need no
exception; a first run that listed them failed with ``24 frozen.except names
that match no change``.

============================  ===========  ===========
Figure                        1.0 (r14)    1.1
============================  ===========  ===========
setup wide SS                 +30.5 ps     +30.5 ps
setup wide TT / FF            +159.3 /     +159.4 /
                              +204.5 ps    +204.5 ps
setup narrow SS               +245.3 ps    +231.8 ps
setup shift SS                +525.0 ps    +525.0 ps
hold, every mode, FF          +8.7 ps      +8.7 ps
hold, every mode, SS          +31.8 ps     +31.8 ps
insertion wide / narrow SS    354.4 /      354.4 /
                              362.2 ps     362.2 ps
skew wide / narrow SS         41.9 /       41.9 /
                              42.2 ps      42.2 ps
latency wide / narrow         37 / 37      37 / 37
============================  ===========  ===========

Narrow setup at SS is now set by the wide enable's own next state
(``u_clock_switch.en_wb_q``), which gained the reset term. The clock trees'
insertion and skew, from the project's clock report on both layouts, agree
within 0.1 ps in every mode, corner and domain (``compare_clocks: PASS``).

Views
-----

The 1.1 views were built by the 1.0 rules from the 1.1 layout and compared
with the 1.0 views (``make eco1-views eco1-compare-views``). The pin order
is identical. Every Liberty arc lies within 1% or 0.5 ps of 1.0's, except
the hold and setup constraints of ``cfg_req``, which now passes the new gate
before it is taken: its hold constraint fell by 61 ps at SS. Those arcs are
listed with their cause in ``eco/release_1_1/view_changes.txt``. The LEF is
not identical, so the comparison fails::

    FAIL LEF: first difference at line 6065: 1.0 'RECT  121.446 41.58 123.984 41.715 ;', 1.1 'RECT  123.12 41.58 123.984 41.715 ;'
    FAIL LEF obstruction M3: 37 lines only in 1.0, 27 only in 1.1
    compare_views: FAIL

Size and pins are unchanged. The abstract carries the block's own wires and
implant shapes as obstructions on M1 to M7, so the new gates and the 20
rerouted nets change obstruction rectangles on M2, M3, M4, M6 and the
threshold-voltage layers. A 1.1 LEF equal to 1.0's needs an abstract whose
obstructions do not follow the inner wiring, or an ECO routed inside the
1.0 obstructions; neither was done.

The undecided equivalence
-------------------------

The sign-off command's equivalence check compares the 1.1 netlist with
``files.synth``, the synthesis of the patched RTL. The 1.1 netlist keeps the
1.0 mapping of the gain taps' multipliers, and the synthesis maps them anew:
each of the three RTL changes alone, synthesized from the same script,
changed the netlist everywhere (70,389, 70,286 and 69,382 cells against
1.0's 70,638; all three together 70,032), while the 1.0 RTL reproduced 1.0's
netlist, and the order of the files changed nothing. The command proved
every other register, output, clock, reset and macro input, and left 99
partial-product registers of one tap undecided. the equivalence checker proves the same two
netlists equal. The item stands in the open-items list with a reason that
starts with ``tool:``, and ``make eco1-equiv`` stands in for it.

Not run
-------

No whole sign-off run of the 1.1 configuration was made, so gate-level
simulation, coverage, mutants, crossings, power, drop, DRC, LVS and the
faults of the ECO configuration were not run on 1.1. The fresh-clone
``make signoff`` and the release run of 1.1 were not made. The bench was not
run on the 1.1 netlist.
