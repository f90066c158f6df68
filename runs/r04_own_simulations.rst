r04: the project's own simulations
==================================

Three simulations cover what the sign-off command does not run. Each was
also run once on a planted fault, kept in ``tests/faults``, to show that it
fails.

Clock switching
---------------

Both glitch-free muxes switched 80 times, in each direction, at random
phase between ``clk_wb`` and ``clk_nb``, over six seeds, after a start with
both enables forced high under both resets in scan mode.

===========================  ==========================  ======================
Figure                       Limit                       Measured (commit 2fea7c9)
===========================  ==========================  ======================
shortest pulse on an output  339.084 ps (half wide)      339.1 ps
slowest switch               8 x 1017.253 = 8,138 ps     5,896 ps
datapath against egress      identical edges             identical edges
core held after both resets  32 cycles                   32 cycles
===========================  ==========================  ======================

With ``clock_switch_no_wait.patch`` (the wide enable rises without waiting
for the narrow one to fall) the shortest pulse was 71.6 ps and the script
failed.

Four-state reset
----------------

The block started with every register and macro word unknown, both resets
were held for 80 ns, and all outputs were sampled for 500 ns after the reset
sequence: 738 samples, none unknown (commit 47c570f). With
``core_never_reset.patch`` all 738 samples were unknown and the script
failed. Note that the simulator's ``if`` on an unknown condition takes the
``else`` branch, so this check finds a missing reset only where the unknown
reaches an output through data, as it does from a delay line's pointer.

Scan shift
----------

A random pattern was shifted through each of the twelve chains of the placed
netlist and checked at ``scan_out`` after exactly the chain's length, with
one inversion a flip-flop. At five taps (placement of commit c777ac3) the
chains hold 1,029 or 1,030 flip-flops, with four lockup latches in chain 7,
and all twelve passed in 1,286 scan cycles (13.4 s). On a netlist copy in
which chain 4 skips one flip-flop, 125 of 257 bits were wrong and the script
failed.
