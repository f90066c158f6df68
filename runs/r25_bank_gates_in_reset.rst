r25: bank gates in a core reset, a trial layout that was stopped
================================================================

The table clock check judges every gain-register capture once the core has
left its first reset, but no bench run resets the core again while a tap is
disabled. The bench's own sequences can be joined in one run, and
``+test=enables,reset_core`` does that: ``enables`` leaves taps disabled and
``reset_core`` then resets the core. ``make table-clocks-reset`` runs the
check on the twelve bench runs and on this one. On the RTL of release 2.0 the
bench passes the joined run, and the check fails it::

    enables,reset_core: ERROR 6841.254 ns g_tap_a[3].u_tap.u_bank0.u_macro: selected without a read edge
    ...
    judged: 119217 gain_word captures, 112 table writes
    TABLE CLOCKS FAIL 77 errors
    table clocks: FAIL enables,reset_core: 77 errors

The errors fall in three core resets, on the seven taps that the run had
disabled. A core reset opens the tap gate, but a bank read gate takes the tap
and band enable without the reset term, so the disabled tap's gain register
takes a word in each reset cycle from a bank that had no read edge. The words
are never used, since a disabled tap adds zero and the core transmits only
after an update. The specification's table of gates gave the bank gates the
tap gate's enable, which the RTL did not follow; the table now gives the
enable that the RTL has, and section Clock gates of the table macros
describes the case.

Trial
-----

The bank gates were given the tap gate's enable (``tap_on | rst_core``,
through a second enable input of ``gain_tap``). With it the joined run and
all twelve bench runs passed the table clock check, the bench passed in both
simulators, and a planted fault that took the reset term away again failed
the joined run with the same 77 errors. The reset-list reader refused the
new input, since it carries the core reset into the taps' generate loop; it
was taught to refuse only a port that reaches a reset branch, and gave the
same list.

The change moves the whole layout, since synthesis maps the design anew.
Two layouts were built from it, and both missed the clock targets of the
datapath tree in wide mode at SS (the own clock report):

=============================  ==========  ==========  ================  ================
Layout                         Setup, SS   Hold, FF    Insertion (max)   Skew
=============================  ==========  ==========  ================  ================
release 2.0 (run r20)          +25.5 ps    +11.8 ps    370.0 ps          55.9 ps
trial 1                        +27.0 ps    +11.0 ps    384.6 ps          61.2 ps
trial 2, a buffer a tap group  +23.6 ps    +11.1 ps    388.0 ps          77.8 ps
limit                          +25 ps      6 ps        380 ps            60 ps
=============================  ==========  ==========  ================  ================

Setup and hold are the flow's own figures on extracted wires. In trial 1 the
tree builder had put the tap gates of A3, A4, B3 and B4 on one leaf buffer,
which drove 23 pins with a 60.6 ps slew once their bank gates had been moved
onto the tap gates' net; the latest sinks were tap B4's ``read_address``
flip-flops, 15 ps later than the latest sink of release 2.0. In release 2.0
most taps had a leaf of their own, of five or six pins. Trial 2 gave every
further tap group on a shared leaf a copy of the leaf's buffer: every tap
then had a net of five to eight pins, but the latest sink moved into the tree
below tap A2's gate and the earliest sinks came earlier, so the skew grew to
77.8 ps, and setup fell below the +25 ps goal. The next step would be to
balance the trees below the tap gates against each other, which is more than
a small change, so the trial was stopped there.

What stays
----------

The RTL, the flow and the layout stay those of release 2.0. ``make
table-clocks-reset`` stays failing as a listed miss, and is not one of the
own checks of ``make signoff``. The change and the per-group buffer copy of
the tree script were not committed to the main line.

Later
-----

Release 2.1 makes the change as an ECO on the 2.0 layout, with the clock
trees untouched (run r27). ``make table-clocks-reset`` was removed; the
joined run, with tap A0 disabled, is part of the 2.1 bench list and of
``make eco21-table-clocks``.
