r11: reset-pin overlaps, scan exit and lost resets on the frozen RTL
====================================================================

The clock-switching simulation and the four-state reset check were extended
for third-review cases 21 and 25 and for the lost reset that r10 left open,
then run at commit 61ad84c, whose RTL is still the frozen RTL.

Clock-switching simulation
--------------------------

The simulation now drives the whole block through its pins, so the switch
controller's reset is judged as ``rst_core_n``, ``rst_cfg_n`` and ``clk_cfg``
give it. Each of six seeds runs three parts:

* twelve scan exits, each from controller registers forced to random values
  as scan mode ends (the first with both enables set), with both pins
  released exactly 80 ns after ``scan_mode`` falls
* the 80 forced switches of run r04
* 24 overlaps of the two pins, alternately from narrow and from wide rate,
  each pin low for 80 to 90 ns, with an overlap of 0 to 2.03 ns (two
  ``clk_nb`` periods) at random phase, and every third overlap placed across
  a ``clk_cfg`` edge

After a scan exit, short pulses are accepted only in the first four
``clk_cfg`` cycles and only while the core is in reset. From then on both
enables must be clear, the datapath clock must stay stopped until the pins
rise, and it must restart on ``clk_wb`` no earlier than 70 ns after the pins
were last seen low on ``clk_cfg`` (the stretch of eight cycles, less one for
the sampling edge) and no later than 12 ``clk_cfg`` and 9 ``clk_wb`` cycles
after both-low ends, with 32 to 34 cycles of core hold. An overlap that a
``clk_cfg`` edge sampled must give that same restart and end wide. Any other
overlap must leave the datapath clock running and the rate unchanged. Every
overlap must end with the core out of reset, which is also read from
``STATUS``. A core still in reset is tried with ``rst_core_n`` alone and then
with ``rst_cfg_n`` alone. No pulse shorter than 339.084 ps and no moment with
both enables set is accepted outside the scan-exit window.

Every seed failed. Over the six seeds 56 overlaps were sampled by ``clk_cfg``
and 88 were not.

==========================================================  =========  ===========================================================
Check                                                       Failures   Cause
==========================================================  =========  ===========================================================
core still in reset after an overlap                        10 of 144  narrow, one or two ``clk_wb`` edges and no ``clk_nb`` edge
                                                                       in the overlap; neither pin alone freed it in any of the 10
both enables set, pulses down to 0.8 ps                     5          wide, only the ``clk_wb`` half reset, or both halves at
                                                                       different times; the ``clk_nb`` half takes the clock and
                                                                       the rate ends narrow
rate changed with no ``clk_cfg`` edge in the overlap        16         each half reset by its own source clock
clock stopped with no ``clk_cfg`` edge in the overlap       29         the same
sampled overlap, clock neither stopped nor restarted        16         the controller is reset only through the source clocks
restart inside the stretched reset                          77         the controller leaves reset two or three source cycles
                                                                       after the pins rise (72 scan exits, 5 overlaps)
==========================================================  =========  ===========================================================

Lines from the logs:

::

    seed 2: ERROR: 4586.984 ns: overlap 2 (narrow, rst_core_n first, 0.535 ns, 1 clk_cfg, 1 clk_wb, 0 clk_nb edges): core still in reset (core hold 1, en_wb 0, en_nb 1, rate request 1)
    overlap 2 (narrow, rst_core_n first, 0.535 ns, 1 clk_cfg, 1 clk_wb, 0 clk_nb edges): neither pin alone left it
    seed 2: ERROR: 3874.542 ns: both enables set
    seed 2: ERROR: 3876.069 ns: datapath clock pulse of 0.9 ps
    seed 2: ERROR: 3774.000 ns: overlap 0 (narrow, rst_core_n first, 1.204 ns, 0 clk_cfg, 2 clk_wb, 1 clk_nb edges): rate ended wide, expected narrow
    seed 1: ERROR: 118.340 ns: scan exit 0: the datapath clock restarted at 118.340 ns, 10.150 ns after the pins were last seen low at 108.190 ns, inside the controller's stretched reset

The hang is case 21 as the review found it. The both-enables fault from wide
rate is a second effect of the same cause, in which the ``clk_nb`` half reads
the ``clk_wb`` half's reset as the end of its turn. It is not in the review
table.

Case 25 fails only on the stretch. Its hazard checks passed in all 72 scan
exits: both enables were clear four ``clk_cfg`` cycles after the exit, the
clock stayed stopped, restarted wide and held the core for 32 cycles, and
every short pulse (0 to 9 a seed) fell in the window with the core in reset.
The frozen controller samples the pins on the source clocks, which run
during the 80 ns, so both halves are reset within two source cycles. The
review's fault needs the pins released within one source period of the exit,
which the minimum of 80 ns now rules out.

Before these cases were run on the frozen RTL, the simulation was run on a
scratch copy whose controller detects both pins low on ``clk_cfg`` through
two flip-flops and stretches it to eight cycles, to show that it can pass.
All six seeds passed (restart 112.0 ns after the pins were last seen low,
hold 32 cycles, shortest pulse 339.1 ps). That copy is not the RTL fix and
was not kept. With ``clock_switch_no_wait.patch`` on the same copy the first
seed had both enables set and a 47.3 ps pulse, and the script failed.

The six seeds take 3.9 s together.

Four-state reset check
----------------------

A lost reset could pass the check, because an ``if`` on an unknown condition
takes its ``else`` branch and can leave the register at a plausible value
(run r10). The check now also compares registers with their reset values. The
list of the 67 registers that have a reset branch (8 in the switch
controller, 9 in the register port, 50 in the core), with clock, condition
and value, is written from the RTL by ``make reset-list`` and committed as
``tb/reset_registers.txt``. Each run compares the RTL's reset branches with
that list and names every difference. In the simulation a constant reset
value is checked after every edge at which its condition is true. Every
listed register is checked while its reset is due: the register port and
the controller from 30 and 40 ns until both pins rise at 80 ns, and the core
from the third edge of the restarted clock until the hold ends.

====================================  =====================================================  =======
RTL                                   Seen                                                   Verdict
====================================  =====================================================  =======
frozen RTL                            738 samples, none unknown, 0 registers off             PASS
``core_never_reset.patch``            738 of 738 samples unknown, 1,158 register misses      FAIL
``slew_level_no_reset.patch``         no unknown output, ``reset lost`` named, 1 miss        FAIL
====================================  =====================================================  =======

::

    reset lost: u_slew_limiter.level (16'd0 under 'rst || flush')
    register u_slew_limiter.level is xxxx at 2.555 ns after its reset edge, reset value 16'd0
    register u_band_output_a.valid is X at 84.072 ns while the core reset is due, reset value 1'b0

The level passed before because the edge that resets it is the first edge
of the core reset, when transmit-on is still unknown, and one edge later the
level has fallen to the zero target. The check also fails when the list is
missing, when a reset branch holds anything but plain assignments, or when a
reset reaches an instance in a generate loop. A run takes 1 to 2 s. The
sign-off command's faults check now plants both patches and passed all three
items.

Not covered
-----------

The chains are not stitched in the RTL, so a scan exit's random state is
forced on the controller's registers and not shifted in. The bench's reset
runs for case 21 and the gate-level netlist were not run here. An RTL change
that adds, removes or changes a reset fails the four-state check until the
list is rewritten with ``make reset-list`` after review.
