r19: the first layouts of release 2.0
=====================================

Release 2.0 adds 40 read gates and 41 write gates in front of the table
macros' clocks (specification, section Release 2.0). These are the first two
flows from synthesis of the 2.0 sources, each to the final GDS, on the
outline of release 1.1.

Sources
-------

The first commit of 2.0 (790756c) applied the RTL, bench and check patches of
release 1.1 to the sources. Every merged file equalled, byte for byte, the
patched copy that the last 1.1 build had made (``design.json`` once that
copy's path prefix was removed), the sign-off lock check passed again, and
the twelve bench runs passed in Verilator (11.9 s in all) and in the
simulator. The RTL of the new gates (1a7717a) then passed the bench, the
four-state reset and clock-switching simulations and the sign-off command's
function groups (coverage 99.5% of lines and 99.4% of branches; mutants 28 of
30 and 15 of 20). Its commit message puts the read-edge saving at 59 mW,
counting one edge of each clock cycle; the macros' Liberty charges both
edges, and the specification's derivation (104.8 mW) counts both.

Floorplan
---------

With the die fixed at 275.40 x 137.70 um, the floorplan of the 2.0 netlist
has the DIEAREA, the 3,203 rows, all 262 pins and the 44 macro placements of
the 1.1 final DEF, and the release floorplan check against the committed 1.1
view passes (262 pins, 44 macros). The starting utilization is now reported:
62.12% for the 2.0 netlist (62.74% with the tap cells), against 62.00% for
1.1. Synthesis gives 70,996 cells, 920 more than the 1.1 sources in the same
flow: 81 are the new gates, and most of the rest come from a different
mapping of the tap multipliers.

Clock structure
---------------

Left to the tree builder, the read gates took a branch of their own, three
buffers deep, beside the tap gate's, so a gain macro and the
``read_address`` flip-flops that feed it shared little of their clock path.
Placement now fixes each tap gate with its four read gates in the first row
outside the macros' logic-side halo, at the middle of the tap's four read
clock pins, and each write gate beside its macro's ``wclk`` pin. After the
tree is built, the clock stage moves the read gates onto the net of their
tap gate, removes the branch that the builder made for them, and delays each
read clock below its gate until it leads the mean of the tap's registers by
at most half the skew bound. In both runs the stage reported ``10 of 10
taps have their tap gate and read gates on one buffer``, with 129 delay
buffers below the 40 read gates.

Run 1 (commit 6815f96)
----------------------

The layout routed with no router violation. The sign-off command's timing
groups (``--only slack,electrical,clocks``) passed on it: setup +31.2 ps in
wide at SS, +240.9 ps in narrow and +527.5 ps in shift; hold +33.6 ps at SS,
+19.6 ps at TT and +11.2 ps at FF in every mode. The project's clock report
failed::

    clock_report: ss     clk_wb   datapath          ...   367.9   skew 44.2
    clock_report: ss     clk_wb   datapath+egress   ...           skew 72.7

The egress tree came out 37 ps behind the datapath tree on extracted wires,
about 20 ps more than the tree stage's estimate, which delays the egress
root to half the skew bound ahead of the datapath mean.

Run 2 (commit af89b82)
----------------------

The egress root is now delayed with no lead, and the clock report counts
every macro clock pin (88: 47 read clocks on the datapath tree, 41 write
clocks on the ``clk_cfg`` tree). The report passes in both modes::

    clock_report: ss     clk_cfg  cfg                 306     41     278.9     295.1     303.2      24.3
    clock_report: ss     clk_wb   datapath          12058     47     325.1     347.9     370.0      45.0
    clock_report: ss     clk_wb   datapath+egress   12140     47     314.1     347.7     370.0      55.9
    clock_report: ss     clk_nb   datapath+egress   12140     47     317.7     351.2     373.4      55.7
    clock_report: PASS wide, insertion at most 380 ps, skew at most 60 ps, all 88 macro clock pins counted

Global routing ended with no overflow, detailed routing with no violation,
and the flow gate found no unplaced cell, unconnected supply pin or unrouted
net. The repair rounds in modes shift and narrow first read hold misses in
shift (-68.5 ps at SS in run 1), on capture paths between the ``clk_cfg``
and datapath trees that mode shift now times because ``scan_en`` is free
there; two rounds repaired them.

=====================  ==============  ==============
Figure (flow timing)   Run 1           Run 2
=====================  ==============  ==============
setup, wide, SS        +28.3 ps        +25.5 ps
hold, FF               +12.0 ps        +11.8 ps
setup, shift, SS       +527.3 ps       +521.3 ps
setup, narrow, SS      +199.5 ps       +206.7 ps
cells at placement     83,661          83,661
cells at the end       90,748          90,641
clock buffers          536             536
skew, datapath+egress  72.7 ps         55.9 ps
=====================  ==============  ==============

Run 2 read at sign-off's timing groups: setup +28.5 ps in wide at SS,
+224.1 ps in narrow and +522.5 ps in shift; hold +33.4 ps at SS, +19.2 ps at
TT and +10.8 ps at FF. Its SLVT share is 17.6% and ``make equiv`` proved its
final netlist equal to the RTL in 46 s.

In mode shift, ``scan_en`` has +4,240.8 ps of setup and +128.1 ps, +81.3 ps
and +52.9 ps of hold at SS, TT and FF (sign-off timing of run r20 on this
layout). Its buffer tree has 592 buffers in 14 levels. The flow's
constraints time its hold too (+47.6 ps at FF), so no repair was needed.

Between the 10 taps' ``read_address`` flip-flops and the 280 read-address
pins of the gain macros stand 366 cells, 276 of them buffers, 1 to 5 per path
(169 paths with 3), and 352 of them in the rows of the pin channels. Release
1.1 had 288 such cells. The worst hold on a gain read address is +15.4 ps at
FF (``g_tap_a[3].u_tap.u_bank2``, ``raddr_in[2]``, run r20), and no gain macro path is among the worst hold paths, which are the
delay lines' as in 1.1::

    hold/wide/FF  +10.8 ps  u_delay_a.data_out[31] to u_delay_a.data_out[19]/SI (capture clock 33 ps late)
    hold/wide/FF  +11.8 ps  u_delay_a.write_pointer[1] to u_delay_a.u_ram.u_macro/raddr_in[1]

The worst setup path in wide at SS is the CORDIC step of band A's magnitude
(``u_magnitude_a.g_step[5].g_y.y_next[0]`` to ``g_step[6].g_y.y_next[19]``,
+28.5 ps, 25 cells), followed by the ``west_b_valid`` port budget
(+32.6 ps). The margins are thin: 4.1 ps of skew and 6.6 ps of insertion in
narrow, and 3.5 ps of setup above the goal of +25 ps.

The whole sign-off of run 2 is run r20.
