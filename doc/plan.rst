Colfax-DPD specification
========================

Colfax-DPD is the envelope-tracking predistortion actuator of one transmit
chain. Two complex sample streams, band A and band B, enter on the west edge.
The block computes a supply level from the sum of both band magnitudes, sends
it to the supply modulator as a 12-bit drive, and multiplies each band's
samples, tap by tap, by gains that are looked up from that supply level and
from the band's own magnitude. Both predistorted streams leave on the east
edge. The block is hardened as one level, ``colfax_dpd``, in ASAP7 at
1474.56 MHz (SS, 0.63 V, 100 C).

The register map and every port are in the interface description
(``doc/interface.rst``). This document fixes the arithmetic, the timing of
each output, the clocking, the resets and the physical plan.

Parameters
----------

=============  =====================  ==========================================
Name           Value                  Meaning
=============  =====================  ==========================================
``TAPS``       5 (2 to 5)             memory taps per band
``LATENCY``    32 + ``TAPS`` (37)     west valid to east valid, zero programmed delay
gain macros    4 x ``TAPS`` per band  40 at ``TAPS`` = 5
other macros   4                      shaping table, three alignment delay lines
=============  =====================  ==========================================

``TAPS`` was set from the first synthesis, which gave 57,700 cells at four
taps and 70,076 at five. Five taps come nearest the planned 82,000 cells, and
make 44 macros. The runs record gives the counts.

Number formats
--------------

Samples are 16-bit two's complement, I in bits 31:16 and Q in bits 15:0 of a
32-bit word. A magnitude is 16-bit unsigned. The supply level is 16-bit
unsigned and the supply drive is its upper 12 bits. Gains are 16-bit two's
complement with 14 fractional bits (Q2.14, range -2 to just under 2).

In the formulas below ``>>>`` is an arithmetic shift right (rounding toward
minus infinity), ``sat16(v)`` limits ``v`` to -32768..32767, and ``usat16(v)``
limits ``v`` to 0..65535.

Data path
---------

Every cycle of the datapath clock is one sample slot per band. There are no
stalls. A slot whose valid is low, or that arrives while the core is not
transmitting, is a zero sample: its data is replaced by zero at the west
registers, and it adds nothing to the envelope or to any tap.

Magnitude
~~~~~~~~~

The magnitude of ``x = I + jQ`` is computed by a CORDIC in vectoring mode
with a quadrant fold and ten iterations, on 20-bit signed intermediates that
carry two guard bits::

    X0 = |I| << 2
    Y0 = Q << 2
    for i in 0..9:
        if Y >= 0:  X, Y = X + (Y >>> i), Y - (X >>> i)
        else:       X, Y = X - (Y >>> i), Y + (X >>> i)
    m = usat16((X9 + 2) >>> 2)

The CORDIC gain (about 1.6468) is kept, so ``m`` is about 1.647 times the
true magnitude. A sample on an axis at full scale (32767) gives 53,959. Only
samples beyond a radius of about 39,795 saturate, which no sample on an axis
reaches. Both updates of one iteration use the values from before it.

A band whose enable is clear contributes magnitude zero and valid low to the
envelope, whatever its pipeline holds.

Envelope and shaping table
~~~~~~~~~~~~~~~~~~~~~~~~~~

The envelope is the 17-bit sum ``e = mA + mB``. It indexes the 512-point
shaping table with its upper nine bits, ``k = e[16:8]``. The table holds four
16-bit points a 64-bit word: point ``k`` is in word ``k[8:2]``, bits
``16*k[1:0]+15`` down to ``16*k[1:0]``. There is no interpolation.

Each slot carries a transmit flag, set at the west registers when the slot is
accepted while the core transmits. The flag travels with the slot's
magnitudes and envelope to the limiter. For a slot whose flag is set, the
point read is the limiter's target ``T``. For a slot whose flag is clear, the
target is zero. When transmission stops, the slots already accepted therefore
still set the level from their own envelopes, and each band output takes its
gains from the level that leaves the east edge with it (section Gain taps).

Slew limiter
~~~~~~~~~~~~

The limiter holds the 16-bit level ``L`` and updates it every cycle from the
target ``T`` and the programmed rise and fall steps::

    up   = L + rise              (17 bits)
    down = L - fall              (18 bits, signed)
    L'   = up    if T > up
           down  if T < down
           T     otherwise

No saturation is needed, because ``up`` is only taken below ``T`` and
``down`` only above it. A step of zero holds the level in that direction,
except that for a slot whose transmit flag is clear a fall step of zero
counts as one. The level therefore always falls to zero after transmission
stops, at least one step a cycle. The level is cleared by a core reset and by
an update.

Supply valid
~~~~~~~~~~~~

The supply valid ``sv`` that accompanies level ``L(n)`` is high when either
enabled band's valid at the envelope was high in slot ``n`` or in any of the
``TAPS - 1`` slots before it, or when ``L(n)`` differs from the target
``T(n)`` that produced it. It therefore stays high through short gaps, over
each band's memory tail, and while the level is still ramping after the last
sample.

Alignment delay lines
~~~~~~~~~~~~~~~~~~~~~

Three delay lines, each one ``fakeregfile_64x64``, delay the supply level
(with its valid) and each band's sample, magnitude and valid by a programmed
0 to 31 slots. A line writes one word every cycle at a free-running pointer
``w`` and reads the word written ``D + 1`` cycles earlier, at ``w - D - 1``.
It therefore never reads the word that it is writing on the same edge, which
the macro does not define. The line's latency is ``D + 3`` cycles: the write
edge, the read edge and the read register.

After a flush the line's output is zero with valid low until the first word
written after the flush is read. A flush happens at every core reset and at
every update.

========  =============================================  ===========
Line      Word                                           Write mask
========  =============================================  ===========
band      sample [31:0], magnitude [47:32], valid [48]   bits 48:0
supply    level [15:0], valid [16]                       bits 16:0
========  =============================================  ===========

Gain taps
~~~~~~~~~

Each band has ``TAPS`` taps. Tap ``m`` uses the band's delayed sample
``xd(n-m)`` and magnitude ``md(n-m)``, and the delayed supply level
``Ld(n)``, which is the level that leaves the east edge with output ``n``.
Its table is split into four banks (four macros) by ``Ld[15:14]``. The macro
address is ``{Ld[13], md[15:10]}`` and the interpolation fraction is
``f = md[9:0]``. All four banks are read in the same cycle and the bank is
selected before the read register.

A gain word holds, from bit 63 down, the base gain I, the base gain Q, the
step I and the step Q, each 16-bit two's complement. The interpolated gain
is::

    gI = baseI + ((stepI * f + 512) >>> 10)     (17-bit signed)
    gQ = baseQ + ((stepQ * f + 512) >>> 10)

The tap product is rounded to 20 bits before the sum::

    pI = (xI*gI - xQ*gQ + 8192) >>> 14
    pQ = (xI*gQ + xQ*gI + 8192) >>> 14

A tap whose enable is clear, or whose band is disabled, adds zero. Its
accumulate register still moves the partial sum east.

Band output
~~~~~~~~~~~

``y(n) = sat16(sum over m of pI_m)`` and likewise for Q. The east valid of a
band is high when any of the ``TAPS`` delayed valids ``vd(n)`` to
``vd(n-TAPS+1)`` that the output sums over is high, whatever the tap enables.
East band data is zero in every cycle in which its valid is low. A disabled
band's east valid stays low.

The east supply drive is ``Ld(n)[15:4]`` and its valid is the delayed supply
valid. The drive is not zeroed when its valid is low: the modulator is given
the slew-limited level in every cycle.

Latency
~~~~~~~

With every programmed delay at zero, a sample presented with valid in west
cycle 0 leaves on all three east outputs in cycle ``32 + TAPS``, 37 at
``TAPS`` = 5. The count does not depend on the rate. Each programmed delay
adds its value to the outputs that it delays: ``D_A`` to band A, ``D_B`` to
band B, and ``D_S`` to the supply drive, and the gains of each band follow the
supply level that leaves with that band's output.

=================================================  ==========  ================
Stage                                              Cycles      Register at edge
=================================================  ==========  ================
west input registers                               1           1
magnitude (fold, ten iterations, rounding)         12          13
band delay line (zero delay)                       3           16
envelope sum                                       1           14
shaping table (macro edge, read register)          2           16
slew limiter                                       1           17
supply delay line (zero delay)                     3           20
tap (spine to complex multiply, listed below)      10          30
partial sum, one register a tap                    ``TAPS``    30 + ``TAPS``
saturation                                         1           31 + ``TAPS``
east output registers (egress clock)               1           32 + ``TAPS``
=================================================  ==========  ================

A tap's ten cycles are its spine register, the gain address register, the
macro's read edge, the read register after the bank mux, three cycles of
interpolation and three of complex multiply.

The band samples and magnitudes wait in the sample chain from edge 16 to
edge 21, where they meet the supply spine at tap 0. The supply drive passes
from the supply delay line to the east register through ``11 + TAPS``
flip-flops. The latency rose by two cycles over the first estimate: one for
the delay lines' read of the previous word, one for tap 0's accumulate
register.

Throughput
~~~~~~~~~~

One sample per band per cycle: 1474.56 MS/s per band in wide mode and
983.04 MS/s in narrow mode.

Transmit, updates and rate
--------------------------

Transmit enable is one register bit synchronized straight into the core and
accepted at any time. The core transmits while the synchronized enable is
set, the core has been configured by an update since its last reset, and no
rate switch is in progress. A write that sets or clears ``TX_ENABLE`` reaches
the west registers at the fourth datapath edge after the ``clk_cfg`` edge
that samples it, or at the fifth where its synchronizer resolves late, and
the other conditions of transmission still apply. A write that changes
``TX_ENABLE`` from 0 to 1 and starts an update raises the enable one
``clk_cfg`` cycle after the request, so the core always sees the request
first, and the four edges then count from that cycle. While it is not transmitting, west valids are
ignored, and the slots accepted then carry a clear transmit flag. When
transmission stops the core drains. It reports transmit off 128 cycles after
the last cycle in which it transmitted or in which the limiter's level was
not zero. The 128 cycles cover the longest sample in flight (``LATENCY`` + 31
cycles), so by then the east drive is zero with its valid low, and an update
that clears the level and flushes the lines changes nothing at the east
edge.

The band and tap enables, slew steps, alignment delays and rate select are
written to shadow registers and moved into the core by an update. An update
is a four-phase handshake: the register port raises the request, the core
acts while the request is high and its acknowledge is low, raises its
acknowledge, and the register port lowers the request and waits for the
acknowledge to fall. The shadows are held from the request until the
acknowledge has fallen, ``RATE`` apart (see below). The core acts only while
it reports transmit off. It
then loads the settings, flushes the delay lines, clears the slew limiter's
level, marks itself configured, and, where the rate select differs from the
current rate, switches the clocks. It raises its acknowledge after the switch
has completed, so transmit enable has no effect until then. An update
requested while transmit is on waits until transmit is off.

Once the core has stopped transmitting, an update in flight keeps it off. An
update is in flight from the cycle in which the core sees its request until
its acknowledge falls. Transmit enable set again during the drain, or at any
time after the last transmitting cycle and before that fall, therefore has no
effect until the update has completed, and the core then transmits with the
new settings. The update starts when the core reports transmit off, as
always. ``UPDATE`` reads 0 at most two ``clk_cfg`` edges after the
acknowledge falls (three where the synchronizer resolves late, still within
two periods), while the first sample taken after it needs ``LATENCY``
cycles (25.1 ns wide) to reach the east edge, so no east valid rises while
``UPDATE`` still reads 1. While the core is out of reset with its clocks
running and reports transmit off, ``UPDATE`` reads 0 within ten ``clk_cfg``
cycles of the edge that samples the write, a rate switch included.

A core reset does not end an update in flight. An acknowledge that is
already high stays high through the reset, so the shadows stay held, and in
the first cycle after the reset the core loads them again and marks itself
configured, without a rate switch. A request that the core has not yet
acknowledged is carried out after the reset as usual. Only the port's reset
withdraws an update. Seen in the core while the core is in reset, it lowers
a held acknowledge and cancels the reload, so after both resets, or a port
reset during a core reset, the core comes out unconfigured.

The rate changes only through an update, only while the core is off, and
only after the core has seen the request low once since its last reset. A
request that was already pending when the core left reset is carried out
without its rate select.

A rate switch starts at the datapath clock edge at which the core acts on an
update whose rate select differs from the current rate, and sets the core's
rate request to the new rate. A core reset sampled at or before that edge
prevents the switch. Once started, a switch always completes: a core reset
does not change the rate request, so the clocks end at the requested rate in
whichever cycle of the switch the reset falls. The update request is kept,
and after its reset the core carries it out without its rate select and
acknowledges it. Only the switch controller's own reset returns the rate
request to wide, while the controller holds the core in reset.

While either side is in reset, the rate select ``RATE`` follows the current
rate, even while an update in flight holds the other shadows, and a write to
it is acknowledged and has no effect. The register port
sees the core's reset through its status synchronizer, so this lasts until
two ``clk_cfg`` edges after the core has left reset (three where the
synchronizer resolves late). The port also reads the
core hold through a synchronizer of its own, so it sees the core in reset while
the datapath clock is stopped. ``STATUS.CORE_RESET`` shows the same view.
There is no reload after the reset, so a write accepted after both sides are
out of reset is kept. A reset of one domain alone never changes the rate.

Clocks
------

================  ==================================  ============  ==========================================
Clock             Source                              Period        Reaches
================  ==================================  ============  ==========================================
``clk_wb``        pin                                 678.168 ps    datapath and egress trees in wide mode
``clk_nb``        pin                                 1017.253 ps   the same trees in narrow mode
datapath clock    switch mux, then scan mux           as selected   core registers, table read ports, delay lines
egress clock      second switch mux, then scan mux    as selected   east output registers
``clk_cfg``       pin, scan mux                       10 ns         register port, table write ports
``scan_clk``      pin                                 10 ns         every register while ``scan_mode`` is set
================  ==================================  ============  ==========================================

The switch controller drives two glitch-free muxes (``clock_mux``). Each mux
gates ``clk_wb`` and ``clk_nb`` with integrated clock gates, whose enables
``en_wb`` and ``en_nb`` come from flip-flops clocked by the raw source
clocks, and ORs the gated clocks. Both muxes share the two enables, so their
outputs change on the same source edges and stay one clock for timing. To
switch, the controller lowers the old source's enable in that source's domain
and raises the new one in its own domain only after the old enable has been
seen low there through a two-flip-flop synchronizer. No output pulse is
shorter than the shorter half period of either source, and a switch completes
within eight ``clk_nb`` cycles of the request.

The scan muxes (``scan_clock_mux``) select ``scan_clk`` while ``scan_mode``
is set, for the datapath, egress and ``clk_cfg`` trees and for the
controller's own ``clk_wb`` and ``clk_nb`` flip-flops.

The clock gates (``clock_gate``) sit on one level of the tree: one per band,
covering the band's magnitude, sample chain and saturation registers, and
one per tap, covering the tap's address, read, interpolation and multiply
registers. A tap gate's enable is the tap enable and the band enable
together. Each gate is held open during a core reset, so the reset reaches
every gated register. The accumulate registers and the envelope are on the
ungated datapath clock. Release 2.0 adds a read gate to every gain macro and
a write gate to every gain and shaping macro (section Release 2.0).

Modes
~~~~~

==========  ====================================================  ================================================
Mode        Case analysis                                         Clocks timed
==========  ====================================================  ================================================
``wide``    ``scan_mode`` 0, ``scan_en`` 0, ``en_nb`` gates off   ``clk_wb`` through both muxes, ``clk_nb`` at its
                                                                  controller flip-flops, ``clk_cfg``
``narrow``  ``scan_mode`` 0, ``scan_en`` 0, ``en_wb`` gates off   ``clk_nb`` through both muxes, ``clk_wb`` at its
                                                                  controller flip-flops, ``clk_cfg``
``shift``   ``scan_mode`` 1, ``scan_en`` free                     ``scan_clk`` on every tree
==========  ====================================================  ================================================

Case analysis is set only on the gate that is off, because the timer passes
no rising edge through a clock gate whose enable is held at 1.

The functional modes hold ``scan_en`` at 0. Mode ``shift`` leaves it free,
so its paths to the scan-enable pins of the flip-flops and to the test-enable
pins of the clock gates are timed for setup and hold against ``scan_clk``, and
the capture cycles between shifts are timed at ``scan_clk`` as well. The flow
times one constraint set, mode ``wide`` with ``scan_en`` free, so that shift
paths through the clock gates are repaired. There the setup of ``scan_en`` is
held to one scan period, and its hold is timed against the datapath clock's
mean arrival, which stands for ``scan_clk`` on the same trees. The repair
rounds after routing and the final stage time ``narrow`` and ``shift`` beside
it, and the final stage does so on extracted wires.

Resets
------

Two reset pins, both active low. ``rst_core_n`` resets the datapath and
egress domains and ``rst_cfg_n`` the register port and the shadows. Each is
synchronized into every domain that it resets by two flip-flops and used
there as a synchronous reset.

The switch controller's reset is one event for both of its halves. Both pins
low is detected on the ``clk_cfg`` tree through a two-flip-flop synchronizer
and stretched to 8 ``clk_cfg`` cycles after the pins are last seen low. The
stretched reset reaches the ``clk_wb`` and ``clk_nb`` halves through their own
reset synchronizers and lasts long enough for both to sample it, so either
both halves are reset or neither is. An overlap of the two pins that no
``clk_cfg`` edge samples is a reset of each domain alone. ``clk_cfg`` must run
whenever either reset pin is low, and ``clk_wb`` and ``clk_nb`` while the
controller's reset lasts, so that both halves sample it.

================  =============================================================================================
Reset             Effect
================  =============================================================================================
``rst_core_n``    West valids are ignored and east valids are low. Core settings return to their reset values,
                  the core is unconfigured and reports transmit off, the delay lines are flushed and the limiter
                  level is zero. Transmission resumes only after the next update, or after the reload of an
                  update in flight (section Transmit, updates and rate). The rate does not change.
``rst_cfg_n``     ``cfg_ack`` stays low from the third ``clk_cfg`` edge after the pin falls, or the fourth where
                  its synchronizer resolves late. Registers return to
                  their reset values, so transmit enable clears and the core drains and stops. An update request
                  in flight is withdrawn at that edge, the edge from which ``cfg_ack`` stays low. The
                  shadows return to their reset values once the core's acknowledge has been seen low, and the
                  rate select takes the current rate then. No request is taken until the shadows are restored.
both              As both rows. During its reset the switch controller runs ``clk_wb`` on both trees, so the
                  core and egress resets act while the pins are low. After its reset it holds the core in reset
                  for 32 ``clk_wb`` cycles. The core's rate request is wide from then on.
================  =============================================================================================

A reset pin must stay low for at least 8 ``clk_cfg`` cycles (80 ns). That
covers the two-flip-flop synchronizers in every domain, the status
synchronizers between the domains and the withdrawal of an update request.

The port's reset passes its own synchronizer, so a request is still taken at
the first and the second ``clk_cfg`` edge after ``rst_cfg_n`` falls (and at
the third where the synchronizer resolves late), and acknowledged as usual. A shadow write taken then is undone by the restore that
the reset starts. An ``UPDATE`` taken then reaches the core before the port's
reset status does. The core carries it out with the shadows as they stood if
it reports transmit off, a rate switch included, and ``CONFIGURED`` shows it.
If the core is transmitting or still draining, the port's reset withdraws the
request, as it
withdraws any request that it finds pending. The core's settings are loaded
only as a whole, so either outcome leaves a consistent core, and a host must
in any case write every shadow and update again after a port reset.

After the port's reset is released, the first edge restores the shadows, or
the restore waits until a withdrawn update's acknowledge has been low for
three cycles. No request is taken while the restore is pending, so
``cfg_ack`` is held off rather than given for a write that the port would
drop. A request held high from the pin's release is normally taken at the
fourth ``clk_cfg`` edge after the pin rises.

While both pins are low the switch controller's ``clk_wb`` half takes the
clock once it has seen the narrow enable low for 16 ``clk_wb`` cycles. The
narrow half holds its own enable low during its reset, and the 16 cycles
outlast any rise of that enable from before the narrow half's reset, so the
enables never overlap. Both trees then run and the core and egress reset
synchronizers act, so the east valids are low and ``east_supply`` is zero
within 50 ns of the later pin falling, well inside the 80 ns minimum:

=================================================  ===============
Step after the later pin falls                     Latest end
=================================================  ===============
both pins low seen on ``clk_cfg`` (two edges)      20.0 ns
controller reset register set (one edge)           30.0 ns
narrow half reset (two ``clk_nb`` edges)           32.0 ns
narrow enable low (one ``clk_nb`` edge)            33.1 ns
narrow enable seen low in the wide half (two       34.4 ns
``clk_wb`` edges)
16 ``clk_wb`` cycles seen low, wide enable set     46.0 ns
first gated edge, core and egress reset            47.3 ns
synchronizers (two edges)
east registers reset (one edge)                    48.0 ns
=================================================  ===============

Clock insertion (about 0.4 ns) and clock to output come on top. A controller
that already runs ``clk_wb`` keeps it running, and the core resets within
three datapath cycles of the pin. In a four-state simulation from an unknown
controller state the wide enable stays unknown during the reset, because it
holds its own value while it waits, and it resolves when the reset ends. The
core hold covers the clock's restart after the reset, and scan exit, where
the chains may leave any state in the controller.

Each side's reset reaches the other through a status synchronizer, so no
reset creates an update request, and only the port's reset withdraws one.

Proof of the clock switch
~~~~~~~~~~~~~~~~~~~~~~~~~

The controller and both glitch-free muxes are proved at RTL by
``make clock-switch-proof`` (PDR on the model checker). The integrated clock
gate is modelled as a latch that is open while its clock is low and an AND
after it, and the other kit cells as their logic functions. Time is one
global step. ``clk_wb`` has a half period of one or two steps and ``clk_nb``
of two, so the ``clk_nb`` period is one to two times that of ``clk_wb`` at
any phase between them, and ``clk_cfg`` is slower than both. Reset pins,
rate request and ``scan_clk`` are free in every step. The proof assumes what
this section requires of the clocks: all three run, asynchronously, with
those ratios.

=====================================================  ==================================================
Property                                               Start
=====================================================  ==================================================
the two enables, and the two latched enables of each   any state with ``scan_mode`` 0, checked once a
mux, are never both set                                controller reset that the pins started has ended
every high phase of a mux output is one whole high     as above
phase of one source
a started switch (the old enable falls outside the     as above; the bound found is four edges
reset) passes both muxes within eight ``clk_nb``
edges
no overlap from the narrow half's first reset that     any state at scan exit, both pins low until eight
the pins started                                       ``clk_cfg`` edges have sampled them
the reset ends with ``en_wb_q`` set, ``en_nb_q``       as above, ``clk_cfg`` half period at least five
clear, ``nb_wait_rise`` set, the wide wait flag and    steps
own counts clear, the core hold set and its count
clear
``clk_wb`` runs both trees before the pins may rise    as above, ``clk_cfg`` half period at least ten steps
=====================================================  ==================================================

The last two need ``clk_cfg`` well below the sources, not only slower: the
end state fails with a ``clk_cfg`` half period of three steps and ``clk_wb``
before the pins rise fails at eight, because the stretched reset then ends
before the wide half's count of 16 narrow-enable-low cycles. At the
specified periods the ratio is about twenty. A reset shorter than that count
leaves ``en_wb_q`` clear, and the core hold after it lasts less than 32
cycles. A 1 that the chains leave in the narrow half's reset synchronizer
pulses ``rst_nb`` before the controller's reset arrives, and a stale
``wb_seen`` can then raise both enables, so overlap is excluded only from the
first narrow-half reset that the pins started, which the short pulses allowed
above cover. The setup and hold of the enables at the gates are the
clock-gating checks of modes ``wide`` and ``narrow``. The proof leaves out
metastability, every delay (clock to output, gates, insertion and skew),
scan shift itself and the core, whose rate request is free.

The proof fails on a wide half that takes the clock without waiting for the
narrow enable to fall (the whole-pulse and overlap properties). Three other
versions of the controller are compared with it by miters of both mux
outputs and ``rate_narrow``:

====================================  =========================================================================
Version                               Outcome
====================================  =========================================================================
the wide half keeps its enable in     fails no property; equal from one state at the end of the controller's
its reset while the narrow enable is  reset, so it acts only inside that reset, where both versions meet the
seen (planted in release 1.1)         rows of section Resets; not equal from every state
``core_hold_q`` read as 0 in the      fails the overlap and whole-pulse properties when the core asks for
wide enable's next state (control     narrow during the hold, since the next controller reset resumes its count
mutant 90)                            from where the hold stopped it; equal from the reset's end while the core's
                                      request stays wide during the hold
bit 2 of the stretch count read       fails no property; equal from every state in which both counts have the
inverted (control mutant 97)          same number of steps left, a load of 7 among them
====================================  =========================================================================

``scan_mode`` may change only while both reset pins are low, and both must
stay low for at least 80 ns after it falls, so that the controller's reset is
detected on ``clk_cfg`` whatever the chains left in the controller. Until
that reset arrives, within four ``clk_cfg`` cycles of scan exit, the enables
hold the values that the chains shifted in, and the datapath clock may carry
short pulses. The core is in reset then. The controller runs ``clk_wb`` again
during its reset, so the core and egress resets act before the pins rise, and
the core is held in reset for 32 ``clk_wb`` cycles after the controller's
reset, so no register keeps a state from that time.

Crossings
---------

================================================================  ===============================
Crossing                                                          Scheme
================================================================  ===============================
transmit enable, update request, register-port reset to core      two-flip-flop synchronizer
acknowledge, transmit status, rate, core reset to ``clk_cfg``     two-flip-flop synchronizer
rate request and each source's enable to the controller domains   two-flip-flop synchronizer
controller reset from ``clk_cfg`` to the controller domains        reset synchronizer
core hold to the core's rate request                              two-flip-flop synchronizer
shadow settings into the core                                     qualified by the update request
                                                                  or the held acknowledge
reset pins into each domain                                       reset synchronizer
table macros, written on ``clk_cfg``, read on the datapath clock  inside the macro
================================================================  ===============================

The datapath and egress clocks are one clock for timing. There are no
multicycle paths and no false paths inside a clock.

Test
----

Full scan in 12 chains, ``scan_in[11:0]`` to ``scan_out[11:0]``, with
``scan_en`` and ``scan_mode``. Every flip-flop is a scan flip-flop (ASAP7
``SDFH*``, whose output is inverted, so a chain inverts at every stage),
including the switch controller's. Chains are balanced within one flip-flop,
stitched by location after the first global placement, and get a lockup
latch wherever a chain passes from one clock tree to another. No chain ends
on the first stage of a synchronizer. The scan outputs are tied low in the
RTL until stitching.

Floorplan
---------

The die is twice as wide as it is tall. Releases 1.0 and 1.1 sized it from
the synthesized area for 62% starting utilization of standard cells and
macros over the core. From release 2.0 on, the die, core, rows, pins and
macro places are fixed at those of release 1.1 (section Release 2.0), and
the starting utilization is reported.

=====================  ==========================================================================
Region                 Contents
=====================  ==========================================================================
north macro row        shaping table and band A's delay line at the west end, then band A's tap
                       macros in tap order
south macro row        band B's and the supply's delay lines at the west end, then band B's tap
                       macros in tap order, with a gap at mid-edge for the clock pins and cells
west logic             input registers, magnitudes, envelope, slew limiter, register port
middle logic           supply spine on the centre line, band A's taps north of it, band B's south
east logic             last tap sums, saturation, supply drive delay, east output registers
=====================  ==========================================================================

Macros are flush with the north and south core edges. The ``fakeregfile``
pins are all on one long edge on M4, so the macros of a tap stand in facing
pairs across a pin channel, two pairs per tap. Each row is oriented to put
the clock and enable pins on the side that faces the logic band. Signals use
M2 to M7. M8 and M9 carry power, and the block's supply pins are the M9
straps.

Each interface is one group of pins, every bus in index order at a fixed
pitch. Band A stands on the northern half of the west and east edges and band
B on the southern half, with the supply drive between them on the east edge.
The whole register port stands on the north edge, above the west logic. The
clock pins stand together in the gap of the south macro row, with the resets
and scan beside them.

Timing budgets
--------------

================================  ===============================================
Item                              Figure
================================  ===============================================
wide period, setup, hold margin   678.168 ps, 20 ps, 8 ps
narrow period, setup, hold        1017.253 ps, 30 ps, 8 ps
shift period, setup, hold         10 ns, 30 ps, 8 ps
hold slack kept for the top       6 ps in every mode, at SS and FF
west input delay                  40% of the period (271.3 ps wide, 406.9 ps narrow)
east output delay                 340 ps wide, 510 ps narrow
register port and scan ports      4.5 ns in and out
insertion delay, pin to sink      360 ps at most (380 ps up to release 2.1)
skew per domain                   45 ps at most, datapath against egress included (60 ps up to 2.1)
clock slew, every clock pin       116 ps at most, every mode and corner (from release 3.0)
SLVT share of cells               35% at most
static IR drop                    2% per rail, 2.0 mW per macro
================================  ===============================================

The hold slack kept for the top covers flat timing of a top with the
block's netlist and wires read in, which has read hold inside a block 4 to
6 ps worse than the block timed alone. It is counted beyond the 8 ps hold
margin, in the sign-off command's own timing of the block.

The insertion, skew and OCV budgets of the clock trees are derived in
section Clock distribution.

Of a wide cycle, after 5% OCV, 20 ps uncertainty and a scan flip-flop's clock
to output and setup, about 490 ps remain for logic and wire. One 20-bit add
whose direction depends on the previous sign fits, two do not, so the CORDIC
takes one iteration a stage. The slew limiter computes both sums and both
comparisons in parallel and selects among them in its one cycle. A gain
read leaves about 350 ps after the macro's 218 ps clock to data (240 ps with
the 10% derate for its typical-only view) for the bank mux, wire and setup.

Clock distribution
------------------

From release 3.0 the clock trees are designed from the floorplan and built by
script. A fixed top tree carries each clock from its scan mux to one driver
in each region of the logic band. Below a region driver every sink stands
behind exactly one gate-level cell, a clock gate or a stage cell of the same
place in the tree, and the tree builder builds only the leaf trees below the
gate-level cells. The figures below are at SS, as the mean of the early and
late arrival, in mode wide.

Regions
~~~~~~~

The regions follow the tap columns. Region 0 runs from the west core edge to
the first tap column and holds the west logic: the input registers,
magnitudes, envelope, register port, slew limiter and the three delay lines.
Regions 1 to 5 are the five tap columns, each from the west edge of its
westmost macro in either row to the next column's, and region 5 also holds the
east logic (last sums, saturation and the east output registers). The edges
are found by query from the macro rows and lie at x = 2.16, 25.82, 73.14,
120.47, 174.66, 223.95 and 273.24 um. A tap's gate, its four bank read gates and
most of its registers share one region: the placement puts the tap gate
beside its read gates at the middle of its column, and the clock stage moves
it to the centre of its registers, within its column's region.

A band's magnitude registers (about 1,240 a band, CORDIC and sample chain) lie
at x below 60 um. With four equal regions of 68 um they all fell in region 0,
under one band gate, and that leaf tree, 20 to 30 ps later than a tap's, set
the common latency of every tree (run r33). Split at the first tap column,
about 550 of them stand in region 0 and the rest in region 1.

The paths that cross a region edge are the accumulate step from one tap
column to the next (four edges a band), the sample chain and the supply spine
between neighbouring regions, and the west logic's outputs to the taps.

Top tree
~~~~~~~~

================================  =============  =================================================================
Cell or net                       Cell           Place
================================  =============  =================================================================
trunk ``clktop_<tree>_0``         BUFx16f, LVT   mouth of the clock gap, above its scan mux, one row above the
                                                 south macro row
branch                            BUFx16f, LVT   beside the trunk, one a region
``clktop_<tree>_branch_1_<k>``
region driver                     BUFx16f, LVT   middle of its region in x, middle of the band in y (68.85 um,
``clkregion_<tree>_<k>``                         between the macro rows at 35.76 and 101.94 um)
branch net                        M6 to M7       from a branch cell to its region driver, routed lengths matched
                                                 within 2 um
================================  =============  =================================================================

The coordinates are computed by query from the core area and the macro rows,
and the cells are placed at the nearest free sites and fixed. The top nets
take a non-default rule of twice the width and spacing on M6 and M7 and are
kept on those layers. The mux cells of both switches and the scan muxes stand
in the clock gap at its north end, where the pin buffers drive the long way up
the gap and each scan mux drives only the short wire to its trunk.

Every path from a scan mux to a region driver has the same three cells, the
same loads and a branch net of matched length, each branch a net of its own so
that its length can be matched. The egress tree's top is a copy of the
datapath top with only the branch to region 5, which holds its registers, and
a branch cell without a branch, as a dummy load, for each of the other five,
so that its trunk drives the same six inputs. The ``clk_cfg`` tree copies the
branches to every region in which it has sinks.

Gate level and band gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Each region driver drives only gate-level cells: the tap gate of its column
with its four bank read gates, one band gate for each band that has registers
in the region, one stage cell (BUFx4) for the region's ungated registers and
ungated macro clock pins, and in region 0 one driver (BUFx4) at each delay
line. A band's registers run the whole width, so the band gate
``u_gate_band_<a|b>`` serves the region where it stands, and the flow adds a
copy ``clkgate_band_<a|b>_r<k>`` on the same enable and ``scan_en`` for each
further region that holds registers of the band. The final netlist is proved
equal to the RTL with the copies in place. The ``clk_cfg`` tree has the same
gate level: the 41 table write gates hang on its region drivers, each with a
BUFx12f at its macro pin (25 fF), and the register port's registers stand
behind a BUFx4 stage cell.

Every clock gate and stage cell of the gate level stands at the centre of the
sinks that it serves, found by query and taken to the nearest free site
within ten rows: the band gates and their copies at their region's registers,
the tap gates at their registers (kept inside their column's region), the
stage cells at their sinks, and each delay line's driver at the line's clock
pins. A leaf tree then starts from the middle of its sinks. At the tap columns' macros, where the placement puts the
tap gates beside their read gates, tap B0's gate stood 25 um from the root of
its leaf tree, and its leaf tree came out 10 to 18 ps later than the others
(run r36).

Leaf trees and the common latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder builds a leaf tree below every gate-level cell, with BUFx8,
BUFx12 and BUFx16f (LVT), at most 64 sinks a leaf buffer and a slew aim of
60 ps at the registers. Every clock net below the top trees is routed on M4
to M6, the layers whose wire values the clock stage's estimates take. The
builder puts a root cell at the top of each leaf tree. Where that cell drives
a single cell of the tree, as it did at half of the tap gates, it adds about
22 ps and nothing else, so the clock stage takes it out and the gate-level
cell drives the next level; the delay lines' leaf trees keep theirs, since
their clock pins' lead is sized on it. The builder has no latency target, and
a leaf tree's latency grows with its sinks, from about 70 ps for 60 sinks to
about 120 to 140 ps for a tap's 761 registers, below the region driver.

The tap gates' leaf trees are the largest, and the common latency target is
the mean of their ten mean latencies, each measured from the output of its
region driver. The top trees are matched by design (equal cells and loads,
branch nets routed to one length), and their placement estimates know nothing
of the length that the router adds to the shorter branches, so every leaf
tree is measured and matched below its region driver: measured from the clock
pin, region 3's trees were trimmed 12 to 16 ps too much (run r34). A leaf tree
of at most 100 sinks gets a designed stage of one BUFx2 ahead of its
gate-level cell. Every other leaf tree is then measured once, on placement
estimates, which read the leaf trees within about 4 ps of the routed layout
below the region drivers (run r36), and one that falls short of the common
latency by a whole trim step (a BUFx2, 18 ps) or more gets a trim cell ahead
of its gate-level cell for each whole step, so that no trimmed leaf tree lands
after the common latency. The run record lists their count and the ps they
correct. The tap gates' leaf trees take no trim cells, since a trim cell ahead
of a tap gate would also delay its bank read gates. The egress and
``clk_cfg`` leaves are trimmed to the same target below their region drivers,
so that in mode ``shift``, where ``scan_clk`` drives every tree, the trees
match below the scan muxes. The switch controller's own registers, which have
no region driver, get a stage of a BUFx4 and six BUFx2 and are trimmed to the
common latency from the clock pin, on the region drivers' mean arrival.

Macro clocks and the read-clock lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 47 macro clock pins of the datapath tree, the 40 gain read clocks pass
a bank read gate and the shaping table's read clock and the six delay-line
clocks are ungated. A bank read gate hangs on the region net beside its tap
gate. Below it a designed stage of a first cell and a BUFx12f drives the one
macro pin (25 fF). The stage is first built with a BUFx6f as its first cell
and measured once against the mean of its tap's registers; the delay that it
lacks for the lead is then made of whole trim cells (BUFx2, 18 ps) and a first
cell chosen from BUFx6f, BUFx3, BUFx2 and BUFx4, which add 0, 2, 5 and 9 ps
ahead of the BUFx12f at SS, so that each read clock lands within about 5 ps of
the aim instead of half a trim step. Each delay line's two clock pins and its
registers share the line's driver, and a BUFx16f drives the two pins, since
the line's leaf tree is small and its leaf stage cell stands ahead of the
shared driver.

The read-clock lead is 15 ps: the macro clocks arrive 15 ps before their
address flip-flops. A macro asks for 50 ps of hold on its address pins, and
a flip-flop's clock to output is about 25 ps at FF, so each ps of lead saves
a ps of hold padding on the 280 gain read-address pins and the 18 delay-line
address pins. The lead must stay below half the skew goal (22.5 ps), since it
is skew between the macro pins and the registers. The clock stage aims at
12 ps on its estimates, which the routed layout reads 2 to 4 ps larger
(run r36).

Budgets
~~~~~~~

=================================================  ========================  ==============
Insertion stage, datapath clock                    Budget                    Running total
=================================================  ========================  ==============
pin, pin buffer and switch mux                     75 ps                     75 ps
scan mux                                           30 ps                     105 ps
top tree: trunk, branch cell, branch, region       100 ps                    205 ps
driver
gate level: region net and gate or stage cell      35 ps                     240 ps
leaf tree to the common latency, trims included    120 ps                    360 ps
bank-gate stage (read clocks)                      leaf less the 15 ps lead
=================================================  ========================  ==============

==================================================  =========
Skew item, datapath with egress                     Budget
==================================================  =========
top tree: matched branches and equal cells          6 ps
leaf trees against the common latency (a trim       15 ps
step below it, the taps' spread above it)
gated against ungated branches                      5 ps
egress against datapath                             4 ps
read-clock lead                                     15 ps
total                                               45 ps
==================================================  =========

A path whose launch and capture clocks part at the trunk output keeps the
OCV of everything below it: 5% late and 5% early on about 240 ps, 24 ps of
setup. A path within one region parts at the region driver and keeps about
16 ps, and one under one gate keeps about 12 ps. The paths that cross a
region edge are those listed under Regions, and the sign-off command times
them with this pessimism. The worst setup path of release 2.1, a CORDIC step
of band A's magnitude, has both registers under band A's gate, so its common
path ends at the gate output or below it in 2.1 and 3.0 alike, and a gain
there comes from its leaf tree and the path itself.

The clock slew limit is 116 ps at every pin of every clock tree (buffers,
gates, muxes and clock pins), in every mode and at SS, TT and FF: release
2.1's worst at SS was 116.4 ps at the clock inputs of tap A0's gates. The
constraints set it with ``set_max_transition -clock_path``.

Release 1.1
-----------

This section records how release 1.1 (commit 4557a6d) was built. Its function
has since been merged into the sources, and the ECO stage described below has
left the main line. Releases 1.0 and 1.1 rebuild from their release commits,
2ff8665 and 4557a6d, which keep the patches, the ECO stage and its sign-off
configuration.

Release 1.1 mends four faults that a reading of release 1.0 against this
specification and the interface found (the design review's review of
release 1.0). It was built as a functional ECO on the routed 1.0 layout, so
that the abstract, pin order, clock latencies and timing models that
integration holds stayed valid. At the release the 1.0 RTL, testbench and
flow stayed as they were, and the make flow still rebuilt the 1.0 layout. The
changes to RTL, testbench and model were patches in ``eco/release_1_1``,
which make applied to a copy of the sources.

========================================  ==================================================================
Change                                    Reason
========================================  ==================================================================
an update in flight keeps transmit off    transmit enable set again during the drain restarted the core with
once the core has stopped transmitting    the old settings, and ``UPDATE`` stayed 1 while transmit was on
no request is taken while the register    the first request after the port's reset was acknowledged and its
port restores its shadows                 shadow write or ``UPDATE`` dropped
the controller runs ``clk_wb`` during     both pins low stopped both trees, so the core and east registers
its reset                                 were never reset while the pins were low
requests at the two edges after           the interface said that ``cfg_ack`` stays low while the pin is low,
``rst_cfg_n`` falls are specified         which the synchronized port reset does not give (document only)
========================================  ==================================================================

ECO plan
~~~~~~~~

The logic change reuses registers that 1.0 already has, so no flip-flop,
scan chain or clock-tree sink changes:

* The synchronized transmit enable reaches the core's transmit logic through
  a gate that clears it while an update is in flight (update request seen or
  acknowledge high) and the core is not transmitting.
* The register port's request input reaches its decode through a gate that
  clears it while the restore register is set.
* The switch controller's wide enable and its five-bit hold count get a
  second next state while the wide half is in reset: the count times the
  narrow enable's low phase, and the enable rises when the count reaches 16.
  Outside the reset both keep the 1.0 function, which gives zero in the
  reset, so the new term is joined to it by an OR.

The ECO stage reads the 1.0 final database, adds and connects the new gates
by name, places them near their loads without moving any other cell (filler
cells are taken out only where a new gate needs the room), routes the touched
nets incrementally, extracts, and repairs only paths that the change touched.
Each new gate takes the threshold voltage of the filler cells that it
replaces and covers them exactly, so that the implant shapes stay as they
were. The touched nets are routed inside the obstructions of the 1.0
abstract: on M2 to M7 the router sees a keepout wherever that abstract leaves
the layer open, grown by one spacing (36 nm on M2 and M3, 48 nm on M4 and
M5, 64 nm on M6 and M7, which covers the end-of-line and corner rules, so
that the 1.0 wires beside it stay legal). The abstract's obstructions are the
block's shapes closed over the gaps between them, so new metal inside them
leaves them as they were. A net that only gains loads keeps its 1.0 wiring,
and the router adds the new branches to it, so that no 1.0 metal that the
abstract's outline rests on goes away. The keepout is removed before the
layout is written.
The frozen-layout check compares the result with the 1.0 layout and keeps the
pins, pin order, outline, clock tree and placement. Its bounds were set
before the first ECO run:

==================  ==========  ======================================================
Figure              Bound       Basis
==================  ==========  ======================================================
``cells_added``     100         about 30 logic gates, hold buffers and filler pieces
``cells_removed``   60          filler cells under the new gates only
``cells_moved``     0           no existing cell moves
``nets_rerouted``   300         the touched nets and the router's neighbours
==================  ==========  ======================================================

The ECO netlist is proved equal to a synthesis of the patched RTL. Every
target of the specification still holds on the 1.1 layout, and the clock
tree's insertion delay and skew stay within 2 ps of 1.0's.

Release 2.0
-----------

Release 2.0 is the next base layout, synthesized, placed and routed from the
sources. It keeps the function, latency, registers, outline, pins and
pin order of release 1.1, and it stops the clocks of the table macros in
every cycle that does not use them. The register files have a typical-only
Liberty view and no power model of their own, so every power figure in this
section is an estimate.

Clock gates of the table macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ==============================================  ========  ===============  ==========================================
Gate               Instance                                        Count     Clock input      Enable
=================  ==============================================  ========  ===============  ==========================================
tap gate (1.1)     ``g_tap_a[t].u_gate``, ``g_tap_b[t].u_gate``    10        datapath tree    tap and band enable, open in a core reset
bank read gate     ``g_tap_a[t].u_tap.u_read_gate<b>``, likewise   40        datapath tree    2.0: tap and band enable; 2.1: the tap
                   for band B                                                                 gate's enable; each with bank ``b``
                                                                                              decoded from the tap's ``address_bank``
table write gate   ``u_write_gate`` in the ``table_ram`` wrapper   41        ``clk_cfg``      the macro's registered write strobe
                   of every gain and shaping macro                           tree
=================  ==============================================  ========  ===============  ==========================================

Every gate is a ``clock_gate`` wrapper. A bank's read gate takes its clock
from the ungated datapath tree at the level of the tap gates, so every branch
still has one gate level and the insertion budget is unchanged. The
decoded bank comes from the registered ``address_bank``, so the gate passes
exactly the edge at which that bank captures ``read_address``, and every
tap-clock edge outside a core reset reaches one bank of the four. The bank mux and ``read_bank``
are unchanged. A bank that is not selected keeps its last word, which the mux
does not pass. A write gate passes only the ``clk_cfg`` edge at which its
macro writes.

In release 2.0 the bank read gates are not open in a core reset, while the
tap gates are. A core reset that finds a tap disabled therefore clocks the tap's gain
register while none of its banks has a read edge, so in the reset the
register takes words from banks that were not clocked, and in this case a
tap-clock edge reaches no bank. The words are never used: a disabled tap
adds zero, and the core transmits only after an update, by which time an
enabled tap's gain register has taken words from clocked banks. The
table clock check shows the case in a run that joins the bench's sequences
``enables`` and ``reset_core`` with tap A0 among the disabled taps: on the
2.0 RTL it finds 88 gain-register captures without a read edge, in three
core resets on eight taps. Release 2.1 gives the bank read gates the tap
gate's enable (section Release 2.1).

The shaping table's read clock and the delay lines' read and write clocks
stay ungated, because every cycle reads and writes them. Every new gate takes
``scan_en`` as its test enable, so every macro clock runs while the chains
shift. ``scan_en`` is timed in mode ``shift`` as section Modes describes.

Each tap gate and its four bank read gates hang under one clock buffer and
are placed together near the tap's macros, so that a macro and its
``read_address`` flip-flops share most of their branch. The worst hold of
1.1 is +8.7 ps at FF on the delay lines' read addresses, where the macro
clock arrives about 30 ps after the clock of the flip-flops that drive the
address and the macro asks for 50 ps of hold (run r18, an estimate that rests
on the macros' typical-only view). If each gain macro's clock took a branch
of its own, the same condition would reach the 7 read-address pins of all 40
gain macros, 280 pins against the delay lines' 18. Hold buffers on the gain
read addresses are budgeted in the rows of the pin channels between the
facing macro pairs.

Fixed outline
~~~~~~~~~~~~~

The floorplan sets the die, core, rows, pin places and macro places of
release 1.1 (die 275.40 x 137.70 um, core 271.08 x 133.38 um) and no longer
sizes the die from the synthesized area. A new synthesis moves the area by
about one row, which would move every pin and macro. Utilization follows
from the synthesis and is reported: the floorplan of the 2.0 netlist starts
at 62.12% (62.00% for 1.1), and the final layout stands at 67.5% (run r19). The release floorplan
check (``make check-release-floorplan``) compares the outline, pins, pin
order and macro places of the 2.0 layout with a committed view of 1.1's.
The view is generated from the 1.1 final DEF and committed with its
generator. The sign-off command's frozen check would need that DEF as its
start, which only a rebuild of the 1.1 commit gives (the 1.0 flow and the 1.1
change, in a second clone), while the view is a short text file that is read
and compared in a second and is also checked in CI.

Power of release 1.1
~~~~~~~~~~~~~~~~~~~~

The derivation starts from the instance power report of the 1.1 sign-off run
in the release clone (run r18, whose figures equal those of run r17), on the
bench's workload run in mode ``wide`` at TT. The power window is the whole
run, 5925.1 ns. Of the 321.8 mW, the register files take 272.3 mW. Each
``fakeregfile`` draws 1.345 pJ on every rising and every falling edge of
``rclk`` and of ``wclk``, and leaks 128.9 uW. The report gives its address
and data buses no power, and the sign-off configuration adds a fixed 2.0 mW a
macro. A clock pin at the full ``clk_wb`` rate therefore takes 3.97 mW, and
one on ``clk_cfg`` takes 0.27 mW.

In 1.1 the four banks of a tap are all clocked on every edge of the tap
clock. The workload runs the tap clocks of band A and of tap B1 for 99.9% of
the ``clk_wb`` cycles, and those of taps B0, B2, B3 and B4, whose enables the
workload clears for part of the run, for 70.3%. The gain read clocks
therefore run for 88.1% of the cycles on average. Every table write port is
clocked by ``clk_cfg`` throughout, while bank 0 of each tap and the shaping
table are written in 0.68% of the ``clk_cfg`` cycles, bank 1 in 0.34% and
banks 2 and 3 never.

The standard cells take the other 49.6 mW: 10.1 mW in the clock trees,
26.7 mW in the registers and 12.8 mW in the rest of the logic. Their leakage
is 0.35 mW, 0.30 mW of it in SLVT cells. Of the 6.02 mW of leakage that the
report gives, 5.67 mW is therefore the register files' own.

Power goal
~~~~~~~~~~

With a read gate per bank, each tap-clock edge reaches one bank, so the gain
read clocks fall to a quarter and 0.75 x 139.78 = 104.83 mW is saved. The
write gates leave each write port only the edges at which it writes.

===================================  ============  ============  ============
Register-file class                  1.1 (mW)      Saving (mW)   2.0 (mW)
===================================  ============  ============  ============
gain banks, read clock               139.78        104.83        34.94
gain banks, write clock              10.75         10.72         0.03
gain banks, pins and read data       0.03          0             0.03
shaping table                        4.24          0.27          3.97
delay lines                          23.82         0             23.82
fixed charge, 44 x 2.0 mW            88.00         0             88.00
leakage, 44 x 128.9 uW               5.67          0             5.67
total                                272.28        115.82        156.46
===================================  ============  ============  ============

The new cells add about 0.38 mW: 0.15 mW for the 40 read gates clocked at
the ``clk_wb`` rate with the load of their clock pins, 0.01 mW for the 41
write gates on ``clk_cfg``, 0.18 mW for one clock buffer per tap group if
each is a new ``BUFx8``, and 0.04 mW for hold buffers on the 280 gain
read-address pins. The idle banks' clock pins and wires no longer switch
either, which saves about 0.5 mW more that is not counted.

The expected power at the workload is 321.84 - 115.82 + 0.38 = 206.4 mW,
and that of the register files 156.5 mW. Each goal is the expected figure
plus 5%: 216.7 mW at the workload, which is below the cap of 225 mW, and
164.3 mW for the register files.

Rise from release 1.0 to 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power at the workload rose from 315.6 mW in 1.0 (run r14) to 321.8 mW
in 1.1 (run r17), 5.36 mW of it in the register files, although no register
file changed. Run r18 signed off both layouts from one clone with the figures
of runs r14 and r17, and its two activity annotations give every one of the
260 ports the same toggle rate and duty, so the workload's stimulus did not
change.

The difference is the reset at the start of the run. The bench raises
``rst_cfg_n`` after 104 ns and ``rst_core_n`` after 116 ns in this run, and
the power window includes that time. In 1.0 the switch controller held both
clock enables low during its reset, so the wide gate of the datapath mux was
off for 170.8 ns. In 1.1 the controller runs ``clk_wb`` during its reset
(section Release 1.1), and the gate is off for 0.6 ns. The datapath and
egress trees therefore carry 251 more ``clk_wb`` cycles. The tap gates are
open during a core reset, so each of these cycles clocks 47 macro clock pins
(40 gain and one shaping read port, and the read and write ports of three
delay lines): 47 x 2.69 pJ x 251 / 5925.1 ns = 5.36 mW. The registers add
0.61 mW and the clock trees 0.30 mW, and the rest of the logic is unchanged,
which gives the 6.27 mW of the rise.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ==================================================================
Change                                     Reason
=========================================  ==================================================================
a read gate on every gain macro            three of the four banks of a tap were clocked for a word that the
                                           bank mux discards (104.8 mW)
a write gate on every gain and shaping     the write ports were clocked on every ``clk_cfg`` edge for writes
macro                                      in under 1% of the cycles (11.0 mW)
one clock buffer per tap group, placed     keeps the read-address hold of the gain macros at the delay lines'
with its gates                             condition
die, core, rows, pins and macro places     a new synthesis moves the area by about a row, which would move
fixed at 1.1's                             every pin and macro
``scan_en`` free in mode ``shift``         its paths to the scan-enable pins were never timed for hold
no leakage recovery                        standard cells leak 0.35 mW, so a threshold swap saves almost
                                           nothing and spends setup margin
=========================================  ==================================================================

Targets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Every target of the earlier sections still holds. Release 2.0 adds these:

=========================================  ==============================================================
Target                                     Limit
=========================================  ==============================================================
power at the workload, mode wide, TT       216.7 mW at most (estimate)
register-file power at the workload        164.3 mW at most (estimate)
setup, wide, SS                            slack of +25 ps at least
hold, every mode and corner                slack of 6 ps at least, mode ``shift`` with ``scan_en`` free
outline, pins, pin order                   equal to release 1.1's
=========================================  ==============================================================

Release 2.1
-----------

Release 2.1 mends the core-reset case of the bank read gates without a new
layout, so that integration keeps the 2.0 abstract, pins, pin order, clock
trees and timing models. Function, registers, latency, outline and macro
places are those of 2.0.

Each bank read gate takes the tap gate's own enable (tap and band enable, or
the core reset) with its decoded bank, so every edge of a tap clock reaches
exactly the one bank whose word it selects, in a core reset too, and the
gain register of a disabled tap takes only words read from a clocked bank.
The addend of a tap still uses the tap and band enable alone, so a disabled
tap adds zero as before. The bank decode is unchanged. In the 2.0 netlist
each bank gate's enable is an AND of the tap enable with the two decoded
bank bits, and the tap gate's enable is an OR of the tap enable with the
core reset, so the change moves one input of each of the 40 ANDs from the
tap enable to the net on its tap gate's enable pin, and adds no cell.

ECO plan of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

The change is made as release 1.1 was made on 1.0 (section ECO plan). The
2.0 RTL, testbench and flow stay as they are, and make rebuilds the 2.0
layout from them. The RTL change and the bench run that shows it are
patches in ``eco/release_2_1``, applied by make to a copy of the sources.
The change script finds each tap gate and its four bank gates by instance
name and the AND input that carries the tap enable by tracing the inputs of
the tap gate's OR and of the four ANDs through buffers to their common
source. It reconnects those inputs and routes the touched nets
incrementally inside the obstructions of the 2.0 abstract, with the keepout
of section ECO plan. A tap gate's enable net only gains loads, so it keeps
its 2.0 wiring and the router adds the new branches. The clock tree and the
placement are not touched.

==================  ==========  ======================================================
Figure              Bound       Basis
==================  ==========  ======================================================
``cells_added``     40          one gate a bank enable, should a rewire not serve
``cells_removed``   40          filler cells under such gates only
``cells_moved``     0           no existing cell moves
``nets_rerouted``   120         the ten tap enables, the ten tap-gate enables and the
                                router's neighbours
==================  ==========  ======================================================

The core reset already reaches the ten tap gates' enables, so the new paths
to the 40 bank-gate enables are the reset net one AND further. The bank
gates' clock pins sit at the level of the tap gates on the ungated tree, so
the enables are timed against an early clock. 2.0 gave them more than
200 ps of setup slack, and the reset term must keep at least 100 ps.

Targets of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

Every target of release 2.0 still holds. Release 2.1 adds these:

==========================================  ==============================================================
Target                                      Limit
==========================================  ==============================================================
change bounds                               the table above, against the 2.0 final layout
setup slack of the 40 bank-gate enables     100 ps at least, mode wide, SS
clock insertion and skew                    within 2 ps of 2.0's, every tree, mode and corner
pins, pin order, outline, clock tree,       equal to 2.0's
placement
abstract and pin order                      identical to 2.0's views
timing models                               every value within 1% or 0.5 ps of 2.0's, or listed with its
                                            cause
equivalence                                 the 2.1 netlist equals a synthesis of the patched RTL
==========================================  ==============================================================

Verification of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2.1 copy's bench list adds a run that joins the sequences ``enables``
and ``reset_core`` and clears tap A0's enable in every update of
``enables`` (plusarg ``+enables_off``). The bench allows twelve runs, so the
2.0 runs ``gaps`` and ``delays`` are joined in one run of the 2.1 list; in
it the delays part draws a different random stream from the 2.0 run. The
table clock check of 2.1 judges the twelve runs of the 2.1 list and the two
joined 2.0 runs apart, so every 2.0 run and the new one are judged. The 2.0
level keeps its own twelve runs.

Control mutant 94 holds ``rst_core`` at 0 in tap A0's gate enable. In 2.1
the tap gate and its four bank gates share that enable, so the mutant shuts
all five together in a core reset. No register behind a tap gate has a
reset and a disabled tap adds zero, so no port changes: over the joined run
every change of the east outputs, ``cfg_ack`` and ``cfg_rdata`` equals that
of 2.1, and tap A0's bank 0 has 11 fewer read edges.

