r27: release 2.1 as an ECO on the routed 2.0 layout
===================================================

The 2.0 layout was rebuilt from the main line's sources, and its final DEF,
netlist and abstract are byte-identical to those of a clone of release
commit 73efd7a built the same way, so the change starts from the released
layout.

Netlist change
--------------

In the 2.0 netlist each tap gate's enable is an OR of the tap enable with
the core reset, and each bank gate's enable an AND of the tap enable with
the two decoded ``address_bank`` bits (for tap A0, ``_117834_`` OR2 and
``_117835_`` to ``_117838_`` AND3). The change script
(``eco/release_2_1/netlist_change.tcl``) finds the ten tap gates and their
40 bank gates by instance name, traces the inputs of each tap's OR and four
ANDs through buffers to the one source that they share, and moves that input
of each AND to the net on its tap gate's enable pin::

    eco21: tap a0 bank 0: _117835_ AND3x1_ASAP7_75t_L takes _056170_
    eco21 change: 0 cells added, 0 fillers removed, 40 pins reconnected, 10 nets touched

The 2.1 netlist is proved equal to a synthesis of the patched RTL by the
equivalence checker in 61 s (30 s on the first layout below) and by the
sign-off command's own check.

Routing inside the 2.0 abstract
-------------------------------

The ten tap-enable nets lose four loads each and the ten tap-gate enable
nets gain four. Both keep their 2.0 wiring through the incremental global
route, and the detailed router adds the new branches and cuts the losing
nets back at the pins that left them, inside the keepout made from the 2.0
abstract. The first layout routed with no router violation, but its views
failed the comparison with 2.0's, because the 2.0 abstract rests on metal
that the router had cut away:

======================================  ==========================================================
Routing of the losing nets              Abstract against 2.0's
======================================  ==========================================================
routed anew (first layout)              M7 11.9, M6 6.4, M4 1.7, M3 1.5 um2 covered only by 2.0;
                                        M3 0.006 um2 only by 2.1
kept, trimmed by the router             an M3 sliver of 36 x 66 nm and an M7 one of 32 x 832 nm
                                        covered only by 2.0
kept, cut pieces given back             identical
======================================  ==========================================================

The pieces are now given back after the router's last run, since the router
prunes metal that ends nowhere (``scripts/restore_wires.py``): every piece of
the 2.0 wiring that the routed net lacks, but the vias onto the moved pins,
where it joins the net's metal. A rule check in the box of each net must
then find no marker that it found not before; the pieces at a new marker are
left out and the rest tried again. With all pieces the check found 73
markers against 35 (shorts and end-of-line spacing of the old M2 stubs with
the new branches, and lone via pads under the minimum area); the fourth try
gave back 138 of the 224 cut pieces and found the same 35. Extraction finds
no open net, no metal apart from its net and no short, and the 2.1 abstract
is identical to 2.0's. A try that gave back pieces without the connectivity
rule left islands that the extractor refused (``RCX-0571``), and one that
checked the boxes in microns where the checker reads database units found
no marker at all; both were mended before the layout above.

Timing of the change
--------------------

The bank-gate enables now carry the core reset one AND further. Their setup
slack in mode wide at SS, on the change's own extraction, is 107.8 ps at
worst (``g_tap_a[4].u_tap.u_read_gate3``), against the floor of 100 ps, and
their hold slack is 103.9 ps at worst. No hold pad was needed, and the flow's
worst setup and hold in every mode and corner equal those of 2.0 (wide SS
+25.5 ps, FF hold +11.8 ps).

``make eco21-own-checks`` on the layout: floorplan check PASS (1,247
checks), floorplan against 1.1 PASS, clock report PASS in both modes,
``compare_clocks: PASS`` with every insertion and skew within 0.3 ps of
2.0's, SLVT share 17.6%, scan shift PASS, clock switching PASS, four-state
reset PASS, table clocks PASS on all 14 runs judged, equivalence PASS,
enable slack PASS, flow gate PASS.

Views
-----

``make eco21-views eco21-compare-views`` built the 2.1 views by the 2.0
rules and compared them with 2.0's::

    LEF: identical (4404400 bytes)
    pins: identical (260 pins in the same order and places)
    Liberty: 8 models, 392197 table entries, 134359 index entries and 25590 attributes compared
    Liberty: 11764 values differ within 1% or 0.5 ps, 0 beyond it by allowance, 0 beyond it without one
    compare_views: PASS

On the first layout one shift model's arc (``east_a_data[15]`` from
``scan_clk`` at SS) had other table axes than 2.0's; on the layout with its
wiring given back no arc differs beyond the limits, and no allowance is
listed.
