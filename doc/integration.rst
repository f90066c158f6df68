Colfax-DPD integration notes
============================

``colfax_dpd`` is delivered as one hardened ASAP7 block of 275.4 x 137.7 um
with 44 register-file macros inside. Its signal pins are on M4 and M5 at the
die edge, and its supplies are the M9 straps of its own grid. Every figure
below was measured on the final layout of release 3.1 with extracted wires,
in run r38, unless another release or run is named.

Release 3.1 is a new layout, built by the flow of release 3.0, of sources
whose update handshake is mended (interface, section Requests that meet).
Its latency, die, rows, pins, pin order and macro places are those of 3.0,
and it has two registers more. The abstract keeps 3.0's size, header and
every pin, and only its obstructions differ, so the top must take the 3.1
abstract. Every timing model moved, because the cells, the scan chains and
the clock trees were placed anew. The list of view changes
(``doc/view_changes_3_1.txt``) gives the cause for each interface, and
section Release 3.1 gives the changes. The figures of releases 1.0 to 3.0
are in the release notes (``doc/release_notes.rst``).

The port list, the register-port protocol and the register map are in the
interface description, sections Ports, Register-port protocol and Register
map. The arithmetic, latency, clocking and resets are in the specification.

Views
-----

``make views`` builds the final layout if needed and writes the views into
``build/colfax_dpd/views/``. ``make check-views`` checks them and writes its
findings to ``check.txt`` in the same folder. ``make clock-latency`` writes
the tables of clock latency and scan chains beside them.

================================  ===============================================================
File                              Contents
================================  ===============================================================
``colfax_dpd.gds``                merged layout of the final database
``colfax_dpd.lef``                abstract with size, pins and obstructions on M1 to M9
``colfax_dpd_MODE_CORNER.lib``    timing model of one mode at one corner (see below)
``colfax_dpd.v``                  final netlist
``colfax_dpd.spef``               extracted wires, valid for every corner
``colfax_dpd_wide.sdc``           wide-mode constraints as applied to the final layout
``colfax_dpd_narrow.sdc``         narrow-mode constraints as applied to the final layout
``colfax_dpd_shift.sdc``          shift-mode constraints as applied to the final layout
``colfax_dpd.pins``               pin order, one line per pin (name, edge, layer, position in um)
``colfax_dpd.pin_groups``         pin groups, one line per group (edge, layer, first and last
                                  position, pitch, count, order)
``colfax_dpd_clock_latency.rst``  latency from each clock pin to the sinks of every tree, per mode and corner
``colfax_dpd_scan_chains.rst``    length, ports, lockup latches and clock trees of each scan chain
================================  ===============================================================

There is one timing model for each mode that the chip runs and each corner
at which it is timed. Shift mode is modelled at SS and FF only, which bound
the chip's scan timing.

======  =============================  =============================  =============================
Mode    SS (0.63 V, 100 C)             TT (0.70 V, 25 C)              FF (0.77 V, 0 C)
======  =============================  =============================  =============================
wide    ``colfax_dpd_wide_ss.lib``     ``colfax_dpd_wide_tt.lib``     ``colfax_dpd_wide_ff.lib``
narrow  ``colfax_dpd_narrow_ss.lib``   ``colfax_dpd_narrow_tt.lib``   ``colfax_dpd_narrow_ff.lib``
shift   ``colfax_dpd_shift_ss.lib``    none                           ``colfax_dpd_shift_ff.lib``
======  =============================  =============================  =============================

The library in each file is named like the file (``colfax_dpd_narrow_tt``),
and its cell is ``colfax_dpd`` in every file, so that the netlist of the top
links to whichever model is loaded. In wide mode the west and east ports are
timed against ``clk_wb``, in narrow mode against ``clk_nb``, and in both the
register port against ``clk_cfg``. In shift mode every clocked port is timed
against ``scan_clk``.

Each timing model is written in a session that loads one corner only. Its
constraints are its mode's set without the input driving cell, so that the
arcs start at the pins and the top's own drivers are added to them. The models
include the clock insertion delay of the block, so they must be used with
propagated clocks at the top. Their setup and hold values include the block's
derates, but their delay arcs do not, so the top must derate a model's delays
as it derates a cell. ``make check-views`` compares each model, port by port,
with the final layout's own timing at the same mode and corner, and a figure
must agree within 3 ps or 2%, whichever is larger.

The GDS holds no layout for the register files, which exist as abstracts
only. Their layout must be merged at the top. The netlist contains the tap
and filler cells, which have no timing view and are read as black boxes by a
timer. The mode SDCs were written after the constraints were read on the
final layout, so the port delays name the reference register that the
constraints chose (see Port timing).

Note that the models leave out path exceptions that are given with ``-to``
or ``-through``, so they can be tighter than the block's own constraints.
The area in the models covers the cells and macros (24,169.4 um2), not the
die (37,922.6 um2).

Flat timing in a top
~~~~~~~~~~~~~~~~~~~~

``make flat-top`` times the wide and narrow models at SS, TT and FF inside a
test top, against the routed netlist timed flat in the same top. The top is
generated for each mode. It holds the block as ``u_block`` with a
``DFFHQNx1_ASAP7_75t_L`` on every bit of the west, east and register ports,
clocked from the top's clock ports, which also drive the block's clock pins.
The west and east flip-flops run on ``clk_wb`` in wide mode and on ``clk_nb``
in narrow mode, and those of the register port on ``clk_cfg``. The reset and
scan pins come straight from the top's ports, and ``scan_mode`` and
``scan_en`` are held at 0.

Each mode and corner is timed in two sessions with one corner loaded, one on
the routed netlist with its extracted wires read under ``u_block`` and one on
the timing model. Both read the top's constraints of the mode
(``constraints/colfax_dpd_flat_top_wide.sdc`` and ``_narrow.sdc``), which
give the block's periods, uncertainty, derates and crossings on propagated
clocks. The top's flip-flops are clocked with no tree, so the hold slack of
an input and the setup slack of an output are short by the block's
insertion delay. These figures serve the comparison and are no budget of a
real top.

For every port bit the check takes the worst setup and hold slack of the
paths from its flip-flop into the block, or from the block to its flip-flop,
launched and captured by that flip-flop's clock. The two sessions must agree
within 3 ps on every bit. That is the absolute bound of ``make
check-views``, and it is enough here because the top is timed alike in both
sessions, so a slack can differ only by the error of the model's arc. A bit
that is missing from either session, a session that stops early and a line
that cannot be read each fail the check. It also prints the worst hold slack
inside the block in the flat session beside the block's own figure at
sign-off. Its findings are written to ``flat_top.txt`` beside the views, one
table of ports for each mode and corner.

In run r38 every one of the 456 slacks of each mode and corner agreed within
1.66 ps, the largest differences being the setup of outputs (``east_b_data``
and ``cfg_rdata``), where the models read less slack than the flat timing.
The worst hold inside the block, timed flat, was 0.2 to 1.3 ps better than
the block's own sign-off figure.

Outline and pins
----------------

The die is 275.4 x 137.7 um with its origin at the lower left corner. Pins
are 0.024 um wide and reach 0.084 um in from the edge, on M4 on the west and
east edges and on M5 on the north and south edges. Every pin is on a routing
track. Positions are pin centres along the edge, from the south end of a west
or east edge and from the west end of a north or south edge.

Each interface is one group of pins at a pitch of 0.144 um (three tracks), and
each bus in it runs in index order, bit 0 nearest the start of the edge. The
west and east edges therefore carry the same order, so that a bus passes
straight from one block to the next. The table lists the groups along each
edge in the order in which they stand there.

=============  =====  ===========  ==========  ==========  ===============================================
Interface      Edge   First (um)   Last (um)   Pitch (um)  Order
=============  =====  ===========  ==========  ==========  ===============================================
band B in      west   50.556       55.164      0.144       ``west_b_data[0]`` to ``[31]``, ``west_b_valid``
band A in      west   82.572       87.180      0.144       ``west_a_data[0]`` to ``[31]``, ``west_a_valid``
register port  north  8.556        20.364      0.144       ``cfg_req``, ``cfg_write``, ``cfg_addr[0]`` to
                                                           ``[15]``, ``cfg_wdata[0]`` to ``[31]``,
                                                           ``cfg_ack``, ``cfg_rdata[0]`` to ``[31]``
band B out     east   50.556       55.164      0.144       ``east_b_data[0]`` to ``[31]``, ``east_b_valid``
supply drive   east   67.980       69.708      0.144       ``east_supply[0]`` to ``[11]``,
                                                           ``east_supply_valid``
band A out     east   82.572       87.180      0.144       ``east_a_data[0]`` to ``[31]``, ``east_a_valid``
resets         south  148.716      148.860     0.144       ``rst_core_n``, ``rst_cfg_n``
clocks         south  149.292      149.724     0.144       ``clk_wb``, ``clk_nb``, ``clk_cfg``, ``scan_clk``
scan           south  150.156      153.756     0.144       ``scan_in[0]`` to ``[11]``, ``scan_out[0]`` to
                                                           ``[11]``, ``scan_en``, ``scan_mode``
=============  =====  ===========  ==========  ==========  ===============================================

The band groups stand between the two macro rows, band A on the northern half
of the logic band and band B on the southern half. The register port stands
over the shaping table and band A's delay line, above the register-port
logic, and its wires reach the logic on M5 over the macros, which obstruct M1
to M4 only. The clock, reset and scan pins stand in the gap of the south
macro row (144.131 to 154.931 um), with the clock pins at its middle. The
pin-order view (``colfax_dpd.pins``) gives every pin, and
``colfax_dpd.pin_groups`` gives the groups as in this table. The figures are
those of the 3.1 layout (run r38), and the outline, pins and pin order have
not changed since release 1.0.

Supplies and grid
-----------------

``VDD`` and ``VSS`` are pins made of the block's vertical M9 straps, 50 for
each net, 1.6 um wide on a 5.4 um pitch. They run from y = 2.151 to
135.549 um. ``VDD`` straps are centred at x = 6.21 + 5.4 k um and ``VSS``
straps at x = 3.51 + 5.4 k um (k = 0 to 49). The top must connect to every
strap.

=====  ==========  ==========  ==========
Layer  Direction   Width (um)  Pitch (um)
=====  ==========  ==========  ==========
M1     rows        0.018       0.27
M2     rows        0.018       0.27
M5     vertical    0.12        2.16
M6     horizontal  0.288       4.32
M7     vertical    0.544       10.8
M8     horizontal  1.6         5.4
M9     vertical    1.6         5.4
=====  ==========  ==========  ==========

The static drop budget is 2% per rail with 2.0 mW per macro. The sign-off
figure is in the README's table of targets.

Routing layers
--------------

Signals inside the block use M2 to M7. M8 and M9 carry only the supply
straps, which the abstract shows as obstructions on M8 and M9 and as pins on
M9. M1 to M7 are obstructed wherever the block has shapes.

Clocks
------

================  ============  ===============================================
Clock pin         Period        Reaches
================  ============  ===============================================
``clk_wb``        678.168 ps    datapath and egress trees in wide mode
``clk_nb``        1017.253 ps   datapath and egress trees in narrow mode
``clk_cfg``       10 ns         register port and table write ports
``scan_clk``      10 ns         every register while ``scan_mode`` is set
================  ============  ===============================================

The block has five clock trees. The datapath tree clocks the core
registers, the table read ports and the delay lines, and the egress tree the
east output registers. Both take ``clk_wb`` or ``clk_nb`` through the switch
muxes and are one clock for timing. The ``clk_cfg`` tree clocks the register
port and the 41 table write ports. The switch controller's own flip-flops
form two small trees, ``switch_wb`` on ``clk_wb`` and ``switch_nb`` on
``clk_nb``. In mode shift the scan muxes put ``scan_clk`` on every tree.

The trees are built from the floorplan (specification, section Clock
distribution). The switch and scan muxes stand at the north end of the gap in
the south macro row. From a trunk at the gap's mouth, one branch cell per
region drives a branch net on M6 and M7, matched in length, to a driver in
the middle of its region. The six regions follow the tap columns, with the
west logic in region 0 and the east logic in region 5. A region driver
drives only gate-level cells: the tap gate of its column with the four bank
read gates of its gain macros, one gate for each band that has registers in
the region (the band gate or one of its 10 copies, on the same enable), a
stage cell for the ungated registers and macro clock pins, and in region 0 a
driver for each delay line. Each gate-level cell stands at the centre of its
sinks. Below the gate level every sink stands in a leaf tree, and the leaf
trees are trimmed to the mean latency of the ten tap leaf trees below their
region drivers. The egress tree copies the datapath top with a branch to region
5 only. The ``clk_cfg`` tree copies the branches to every region where it
has sinks and carries the 41 table write gates at its gate level, each with
a buffer at its macro pin. The controller's trees are trimmed to the datapath
latency. The gain read clocks are built to arrive 15 ps before their address
registers, which saves hold padding on the macros' address pins.

Latency from each clock pin to the sinks of every tree, per mode and corner,
is given below as the earliest and latest sink, with the derates off. The
sinks include the lockup latches and all 88 macro clock pins, 47 on the
datapath tree and 41 on ``clk_cfg``. The table is generated by ``make
clock-latency`` from the final layout of release 3.1 (run r38).

.. include:: tables/clock_latency.rst

Every release is held to 380 ps of insertion and 60 ps of skew per domain,
and releases 3.0 and 3.1 have goals of 360 ps and 45 ps. Both are measured by the
project's clock report, which takes each register midway between its early
and late arrival and so reads every tree 0.2 to 0.7 ps later than the table.
``make check-clocks`` holds the targets and ``make check-clock-goals`` the
goals. The figures of the clock report are (run r38):

=========================================  ==========  ==========  ==========  ==========
Figure                                     Wide, SS    Narrow, SS  Shift, SS   Wide, FF
=========================================  ==========  ==========  ==========  ==========
insertion, datapath with egress (max)      351.8 ps    350.6 ps    314.5 ps    218.6 ps
skew, datapath with egress                 44.7 ps     44.7 ps     44.7 ps     29.7 ps
skew, ``clk_cfg``                          23.2 ps     23.2 ps     23.2 ps     14.7 ps
=========================================  ==========  ==========  ==========  ==========

Both goals are met in every domain, with 8.2 ps of insertion and only 0.3 ps
of skew to spare at SS in wide. The latest sinks, in both modes, are tap A4's
registers, and the earliest are on the ungated datapath clock below the wide
mux gate. In mode shift, where ``scan_clk`` drives every tree, the trees
together span 269.8 to 318.6 ps at SS (48.8 ps), with the controller's
registers latest. The top's clock tree must allow for these latencies, which
the timing models also carry.

The slew on every clock pin of every tree (buffers, gates, muxes and
register and macro clock pins) is limited to 116 ps in every mode and at SS,
TT and FF, by ``set_max_transition -clock_path`` in the constraints. The
worst clock slew is 82.9 ps at SS, at the input of the datapath's driver of
region 5, and 79.5 ps at TT and 79.0 ps at FF (run r38).

Scan chains
~~~~~~~~~~~

Twelve chains are stitched by location after the first global placement.
Every chain inverts at each stage, since the ASAP7 scan flip-flop has only an
inverted output. A lockup latch stands wherever a chain passes from one clock
tree to another. The table is generated by ``make clock-latency`` from the
final netlist of release 3.1 (run r38), checked against the stitching report.

.. include:: tables/scan_chains.rst

The chains are shifted on ``scan_clk`` in mode shift, with ``scan_mode`` at
1 and ``scan_en`` at 1, and capture with ``scan_en`` at 0. The scan shift
simulation (run r38) passes a pattern through every chain of the placed
netlist.

Port timing
-----------

Port delays are given against the clock as it arrives at the block's
registers, at the register nearest the mean latency of the tree. A port's
budget therefore counts from the clock edge at that register, not at the
clock pin. The datapath ports use ``clk_wb`` in wide mode and ``clk_nb`` in
narrow mode. In shift mode every clocked port is timed against ``scan_clk``
with 4.5 ns in and out.

================================================  =========  ====================  ====================
Ports                                             Direction  Wide, max (min)       Narrow, max (min)
================================================  =========  ====================  ====================
``west_a_*``, ``west_b_*``                        input      271.3 ps (0)          406.9 ps (0)
``east_*``                                        output     340 ps (0)            510 ps (0)
``cfg_req``, ``cfg_write``, ``cfg_addr``,         input      4.5 ns (0)            4.5 ns (0)
``cfg_wdata``
``cfg_ack``, ``cfg_rdata``                        output     4.5 ns (0)            4.5 ns (0)
``scan_mode``, ``scan_en``, ``scan_in``           input      4.5 ns (0)            4.5 ns (0)
``scan_out``                                      output     4.5 ns (0)            4.5 ns (0)
``rst_core_n``, ``rst_cfg_n``                     input      678.168 ps max delay  678.168 ps max delay
================================================  =========  ====================  ====================

The block was closed with a ``BUFx4_ASAP7_75t_R`` driving every input, 5 fF
on every output, 20 ps setup uncertainty in wide mode and 30 ps in narrow
and shift mode, 8 ps hold uncertainty, and derates of 5% on cells and wires
and 10% on the register files. The reset pins meet only synchronizers and
have no hold check.

The clock-to-output of the east ports in wide mode is given below. It was
read from each wide model in OpenSTA by ``make check-views`` with ``clk_wb``
propagated, no input slew and 5 fF on every output (run r38). Latest is the
largest maximum arrival of any east port, and earliest the smallest minimum
arrival. Both include the block's clock insertion.

======  ==================  ==================
Corner  Latest (ps)         Earliest (ps)
======  ==================  ==================
SS      527.96              446.43
TT      382.73              329.71
FF      300.27              262.20
======  ==================  ==================

Resets and modes
----------------

Both resets are asynchronous and active low, and each pin must be held low
for at least 8 ``clk_cfg`` cycles (80 ns). ``rst_core_n`` resets the datapath
and egress domains and ``rst_cfg_n`` the register port. Both pins low together
reset the switch controller. That is detected on ``clk_cfg`` and held for 8
``clk_cfg`` cycles after the pins were last seen low, so ``clk_cfg`` must run
while either pin is low, and ``clk_wb`` and ``clk_nb`` until 12 ``clk_cfg``
cycles after both have risen. The controller then starts ``clk_wb`` and holds
the core in reset for 32 of its cycles. The specification, section Resets,
gives the effect of each pin alone.

``scan_mode`` may change only while both reset pins are low, because it
selects ``scan_clk`` on every tree, and both pins must stay low for at least
80 ns after it falls. In functional operation ``scan_mode`` and ``scan_en``
must be held at 0.

======  ==========================================  ==============================================
Mode    Pins held                                   Clocks
======  ==========================================  ==============================================
wide    ``scan_mode`` 0, ``scan_en`` 0              ``clk_wb`` on both trees, ``clk_cfg``
narrow  ``scan_mode`` 0, ``scan_en`` 0              ``clk_nb`` on both trees, ``clk_cfg``
shift   ``scan_mode`` 1, ``scan_en`` free, timed    ``scan_clk`` on every tree
        against ``scan_clk``
======  ==========================================  ==============================================

In mode shift ``scan_en`` is free. Its paths to the scan-enable pins of the
flip-flops and to the test-enable pins of the clock gates are timed for setup
and hold against ``scan_clk``, and so are the capture cycles between shifts.
A tester may therefore change ``scan_en`` at a ``scan_clk`` edge, as its
input delay of 0 at the mean arrival allows, and hold is met there. In the
sign-off timing of mode shift in run r38, the hold slack of ``scan_en`` is
+57.3 ps at SS, +40.8 ps at TT and +31.7 ps at FF, and its setup slack
+4,160.9 ps at SS. The worst hold is at the scan-enable pin of
``u_settings_sync.tap_enable_q[6]``.

The rate is changed only by an update through the register port, which
switches the trees between ``clk_wb`` and ``clk_nb``. Timing models are
delivered for all three modes (section Views).

Register files
--------------

The register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``) have a
typical timing view only. Every corner reads that view, with a derate of 10%
on the macro cells in place of 5%. All figures that include a path through a
register file, among them the gain and table reads and the models' arcs that
pass a macro, are estimates.

Status
------

Release 3.1 was signed off from a fresh clone in run r39, under the release
bars, and every own check and the views' checks passed there. Run r38, the
whole sign-off of the same layout in the checkout, passed every check of the
sign-off command but one planted fault whose expected line the gate also
prints on a clean layout, which was then corrected; its figures are those
below, and ``signoff/pending`` lists no open item. The 3.1 views pass ``make
check-views`` and ``make flat-top``, and ``make compare-views`` against those
of 3.0.

Sign-off slack, from run r38 (5% OCV on cells and wires, 10% on the register
files):

======  =====================  =====================  =====================
Mode    Setup SS / TT / FF     Hold SS / TT / FF      Uncertainty setup,
        (ps)                   (ps)                   hold (ps)
======  =====================  =====================  =====================
wide    +47.0 / +163.8 /       +34.3 / +20.9 / +11.7  20, 8
        +217.6
narrow  +178.4 / +256.0 /      +34.3 / +20.9 / +11.7  30, 8
        +265.3
shift   +511.9 / +568.7 /      +34.3 / +20.9 / +11.7  30, 8
        +599.5
======  =====================  =====================  =====================

The block keeps at least 6 ps of hold slack in every mode and corner, because
flat timing of a top reads hold inside a block some ps worse than the block
alone. The worst hold path at FF (+11.7 ps) is the read address of band B's
delay line (``u_delay_b.write_pointer[3]`` to ``raddr_in[3]`` of
``u_delay_b.u_ram.u_macro``), and the worst gain read address is +15.1 ps at
FF (tap A2, bank 3). These rest on the macros' typical-only view. The worst
hold on a path from a port is +16.0 ps at FF in narrow mode and +17.2 ps in
wide mode (``west_b_data[18]`` into its west port register). The worst setup
path, +47.0 ps in wide mode at SS, is an interpolation step of tap A0
(``g_tap_a[0].u_tap.fraction_held[5]`` to ``ramp_i_high[19]``). All figures
are from run r38.

The power on the bench's workload run, in mode wide at TT, is 205.4 mW
(run r38). Of that, 156.4 mW is the sign-off command's estimate for the 44
register files, which have no power model, so the figure is an estimate, and
the sign-off configuration's fixed 2.0 mW a macro (88.0 mW) is part of it.
The standard cells take the remaining 49.0 mW, of which 10.6 mW is in the
clock trees, and the leakage is 5.9 mW. The static IR drop at 2.0 mW a macro
is 1.75% (12.3 mV) on ``VDD`` and 1.41% on ``VSS`` against the 2% budget,
also an estimate.

The sign-off command counts 12,112.1 um2 of standard cells and 12,219.0 um2
of register files in a core of 36,156.7 um2 (run r38).

Timed flat inside a test top, the views agree with the routed netlist within
1.66 ps on every port bit's setup and hold slack (section Flat timing in a
top, run r38).

Release 3.1
-----------

Release 3.1 keeps the latency, die, rows, pins, pin order and macro places
of release 3.0 on a new layout of the mended sources, built by the same flow.
Against 3.0 it changes the following for integration. The 3.0 figures are
from run r36 (release notes, section Release 3.0) and the 3.1 figures from
run r38.

The update handshake changes as the interface description gives it: a core
reset that the core enters before its acknowledge of an update falls keeps
the update, which the core carries out after its reset, and a write that changes ``TX_ENABLE`` from 0 to 1 and
sets ``UPDATE`` runs the update first. A host that rewrote its settings
after every core reset still may, and one that wrote ``TX_ENABLE`` and
``UPDATE`` together now gets the new settings in every case.

Nothing changes at the pins. ``make compare-views`` with the 3.0 views finds
the abstract's size, header and every pin identical, and the pin order
identical (260 signal pins in the same order and places). The abstract's
obstructions differ, because every shape of the block is new, so the top
must take the 3.1 ``colfax_dpd.lef``.

Every Liberty value that moved beyond 1% or 0.5 ps is allowed by its
interface's cause in the list of view changes that ``make compare-views``
reads, and none moved without one. The table gives the mean change of each
interface's ports at SS in wide mode. A positive change of a setup or hold
constraint asks more of the top, and a positive change of a clock-to-output
makes the output later.

=============  ==========================  ====================================  ============================================
Interface      Values that moved           Mean change, SS, wide                 Cause
=============  ==========================  ====================================  ============================================
west ports     setup and hold              setup -2.3 ps (band A) and +7.8 ps    registers placed anew behind leaf trees of
                                           (band B), hold +1.4 ps and -6.7 ps,   region 0 built and trimmed anew
                                           single bits from -33.5 to +39.0 ps
east ports     clock-to-output             latest +6.6 ps (band A), +3.8 ps      registers and the egress leaf cells placed
                                           (band B), -6.0 ps                     anew
                                           (``east_supply``)
register port  setup, hold,                setup +29.4 ps and hold -13.8 ps,     a register more for the enable, logic placed
               clock-to-output and input   single bits from -79.9 ps to          anew, ``clk_cfg`` tree built anew
               capacitance                 +123.6 ps, ``cfg_rdata`` -4.8 ps,
                                           ``cfg_ack`` +19.4 ps
scan ports     setup, clock-to-output      setup -3.5 ps, ``scan_out`` +5.1 ps   chains stitched anew, every tree's latency
                                                                                 in shift changed
reset pins     maximum-delay constraints   not sized by the comparison           synchronizers and their wires placed anew
clock pins     minimum periods and input   ``clk_wb`` 636.5 to 635.9 ps,         clock trees built anew
               capacitance                 ``clk_cfg`` 1069.3 to 1118.8 ps
=============  ==========================  ====================================  ============================================

The input capacitance of ``cfg_addr[10]`` fell from 4.6 to 1.6 fF at SS,
because the repair stage now moves an input port's only buffer beside its
pin where placement left it far away, as it had left this one. The shift
models carry setup and hold arcs for ``scan_en`` against ``scan_clk``, as in
3.0. In the wide and narrow modes ``scan_en`` is held at 0 as before
(section Resets and modes).

The clock latencies moved with the new trees. The table in section Clocks is
that of 3.1, and the 3.0 table is in ``doc/tables/clock_latency.rst`` of the
release 3.0 commit (91e8ae4).

=========================================  ===================  ===================
Figure                                     3.0 (run r36)        3.1 (run r38)
=========================================  ===================  ===================
insertion at SS, wide                      353.8 ps             351.8 ps
skew at SS, datapath with egress, wide     40.4 ps              44.7 ps
worst setup slack, wide, SS                +45.4 ps             +47.0 ps
worst hold slack, FF                       +10.6 ps             +11.7 ps
power at the workload, wide, TT            205.6 mW             205.4 mW
(estimate)
register files at the workload (estimate)  156.4 mW             156.4 mW
=========================================  ===================  ===================

The rules for the pins while both reset pins are low are unchanged from 3.0
(section Resets and modes).

Earlier releases
----------------

The release notes (``doc/release_notes.rst``) give each earlier release with
its commit, its figures, the runs that measured them and what it changed for
integration. A top that holds the views of release 2.0, 2.1 or 3.0 must
replace the abstract and every timing model with those of 3.1, while its
pins, pin order and outline stay as they are.
