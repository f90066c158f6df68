Colfax-DPD interface
====================

This document gives every port of ``colfax_dpd``, the register-port protocol,
the register map and the outcome of every pair of requests that can meet on
one register, table word or the clock switch. The arithmetic and the timing
of the outputs are in the specification (``doc/plan.rst``).

Ports
-----

===========================  =====  ======  ==============  =================================================
Port                         Dir    Width   Clock           Meaning
===========================  =====  ======  ==============  =================================================
``west_a_data``              in     32      datapath        band A sample, I in 31:16, Q in 15:0
``west_a_valid``             in     1       datapath        band A sample present
``west_b_data``              in     32      datapath        band B sample
``west_b_valid``             in     1       datapath        band B sample present
``east_a_data``              out    32      egress          band A output, zero while its valid is low
``east_a_valid``             out    1       egress          band A output present
``east_b_data``              out    32      egress          band B output, zero while its valid is low
``east_b_valid``             out    1       egress          band B output present
``east_supply``              out    12      egress          supply-modulator drive, upper 12 bits of the level
``east_supply_valid``        out    1       egress          supply drive accompanies a sample or a ramp
``cfg_req``                  in     1       ``clk_cfg``     register request, held until acknowledged
``cfg_write``                in     1       ``clk_cfg``     1 for a write
``cfg_addr``                 in     16      ``clk_cfg``     word address
``cfg_wdata``                in     32      ``clk_cfg``     write data
``cfg_ack``                  out    1       ``clk_cfg``     one-cycle acknowledge
``cfg_rdata``                out    32      ``clk_cfg``     read data, valid with the acknowledge, else zero
``clk_wb``                   in     1       --              1474.56 MHz wide-mode clock
``clk_nb``                   in     1       --              983.04 MHz narrow-mode clock
``clk_cfg``                  in     1       --              100 MHz register clock
``scan_clk``                 in     1       --              100 MHz scan shift clock
``rst_core_n``               in     1       asynchronous    datapath and egress reset, active low
``rst_cfg_n``                in     1       asynchronous    register-port reset, active low
``scan_mode``                in     1       static          selects ``scan_clk`` on every tree
``scan_en``                  in     1       ``scan_clk``    shift enable
``scan_in``                  in     12      ``scan_clk``    chain inputs
``scan_out``                 out    12      ``scan_clk``    chain outputs, low until the chains are stitched
===========================  =====  ======  ==============  =================================================

The west ports are sampled on the rising edge of the datapath clock, and the
east ports change after the rising edge of the egress clock. Both run at
1474.56 MHz in wide mode and 983.04 MHz in narrow mode, and are the same
clock for timing. There is no backpressure on either side.

Register-port protocol
----------------------

The register port runs on ``clk_cfg``. A request is sampled on a rising edge
at which ``cfg_req`` is high and the port is idle. ``cfg_ack`` is then high
for exactly the next cycle, with ``cfg_rdata`` holding the read data (zero
for a write). The port ignores ``cfg_req`` on the edge that ends the
acknowledge cycle, and is idle again after it. A master that holds
``cfg_req`` high after seeing the acknowledge starts its next request on the
following edge, so the port completes one request every two cycles.

A write takes effect at the edge that samples it. ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` must be stable while ``cfg_req`` is high.
The port's reset passes a two-flip-flop synchronizer, so a request is still
taken at the first and at the second ``clk_cfg`` edge after ``rst_cfg_n``
falls, and at the third where the synchronizer resolves late. From the third
edge (then the fourth), while the pin is low, and after its release
until the port has restored its shadows, ``cfg_ack`` stays low and no request
is taken.

Register map
------------

Addresses are word addresses. Reserved bits read as zero and ignore writes.
An address that names nothing reads as zero, ignores writes and is
acknowledged.

===========  ===========  ======  ================  ===========================================
Address      Name         Access  Reset             Fields
===========  ===========  ======  ================  ===========================================
``0x0000``   ``ID``       RO      ``0xCFD0_01NN``   31:16 block code, 15:8 version 1, 7:0 ``TAPS``
``0x0001``   ``CONTROL``  RW      ``0x0000_0000``   0 ``TX_ENABLE``, 1 ``UPDATE``
``0x0002``   ``STATUS``   RO      --                see below
``0x0003``   ``ENABLE``   RW      all enables set   0 band A, 1 band B, 8+m tap m of band A,
                                                    16+m tap m of band B
``0x0004``   ``SLEW``     RW      ``0xFFFF_FFFF``   15:0 rise step, 31:16 fall step
``0x0005``   ``DELAY``    RW      ``0x0000_0000``   4:0 band A, 12:8 band B, 20:16 supply
``0x0006``   ``RATE``     RW      current rate      0 ``NARROW`` (1 selects ``clk_nb``), follows the
                                                    current rate while either side is in reset
===========  ===========  ======  ================  ===========================================

At ``TAPS`` = 5 the ``ID`` reads ``0xCFD0_0105`` and ``ENABLE`` resets to
``0x001F_1F03``. Tap enable bits at or above ``TAPS`` are reserved.

``CONTROL.TX_ENABLE`` is passed straight to the core, except that a write
that changes it from 0 to 1 and starts an update raises it one ``clk_cfg``
cycle after the request. Writing 1 to
``CONTROL.UPDATE`` requests an update. The bit reads as 1 until the update's
handshake has completed, and writing 0 to it has no effect.

``UPDATE_BUSY`` equals ``CONTROL.UPDATE`` at every read. The other four
``STATUS`` fields each pass a two-flip-flop synchronizer:

=====  ==================  ======================================================
Bit    Name                Meaning
=====  ==================  ======================================================
0      ``TX_ACTIVE``       the core is transmitting or still draining
1      ``UPDATE_BUSY``     an update request is in flight
2      ``RATE_NARROW``     the clocks run at the narrow rate
3      ``CORE_RESET``      the core is in reset
4      ``CONFIGURED``      the core has completed an update since its last reset, or has
                           reloaded one that was in flight at that reset
=====  ==================  ======================================================

``ENABLE``, ``SLEW``, ``DELAY`` and ``RATE`` are shadow registers. The core
takes their values at an update and never otherwise.

Tables
~~~~~~

========================================================  =====================
Address                                                   Table
========================================================  =====================
``0x1000 + 2w + h``                                       shaping table word w
``0x4000 + 0x2000 b + 0x400 m + 0x100 k + 2w + h``        gain table of band b
                                                          (0 A, 1 B), tap m,
                                                          bank k, word w
========================================================  =====================

``w`` is 0 to 127 and ``h`` selects the half. Tables are write-only and read
as zero. A write to ``h`` = 0 stores the low half (bits 31:0 of the word) in
one staging register shared by all tables. A write to ``h`` = 1 writes the
whole word, its data as bits 63:32 and the staging register as bits 31:0, to
the macro on the next ``clk_cfg`` edge, with every mask bit set. The staging
register is not cleared by the write, and is cleared by ``rst_cfg_n``. The
tables keep their contents through every reset.

Bank ``k`` of a tap holds the supply levels whose bits 15:14 equal ``k``.
Within a bank, word ``w`` holds the gain for supply bit 13 equal to ``w[6]``
and magnitude bits 15:10 equal to ``w[5:0]``. The shaping word ``w`` holds
points ``4w`` to ``4w + 3``, point ``4w`` in bits 15:0.

Requests that meet
------------------

========================================================  =====================================================
Case                                                      Outcome
========================================================  =====================================================
a shadow register written while ``UPDATE_BUSY`` is set    the write is acknowledged and has no effect
``UPDATE`` written with 1 while ``UPDATE_BUSY`` is set    no effect, the update in flight is not repeated
update requested while transmit is on                     the update waits until the core reports transmit off
``TX_ENABLE`` set while an update is in flight            the core stays off until the update, including any rate
                                                          switch, has completed and its acknowledge has fallen,
                                                          and then transmits with the new settings
``TX_ENABLE`` and ``UPDATE`` set in one write while       the update runs first, as in the row for ``TX_ENABLE``
transmit is off                                           set while an update is in flight
``TX_ENABLE`` cleared, ``UPDATE`` written, and            once the core has stopped transmitting, the update keeps
``TX_ENABLE`` set again before the core reports off       it off; the update starts when the core reports off, and
                                                          transmission resumes as in the row above; no east valid
                                                          rises while ``UPDATE`` reads 1
``TX_ENABLE`` cleared and set again before the core       the core resumes transmitting; no update or rate switch
reports off                                               can start, because neither runs unless transmit is off
table word written while the datapath reads it            the macro does not define a read of the word on the
                                                          edge that writes it, so that read can return any data;
                                                          a host rewrites a word only while ``TX_ENABLE`` is 0
                                                          and ``TX_ACTIVE``, read after the write that cleared
                                                          it, reads 0, when no read reaches an east output
high half written with no low half since reset            the low half is zero
``RATE`` written while transmit is on                     nothing until an update, which then waits for transmit
                                                          off and switches before acknowledging
``rst_core_n`` alone during an update, where the core     the request is kept; the core carries it out after its
enters reset (within three datapath edges of the pin)     reset, without the rate select if it was already high
before its acknowledge falls
``rst_core_n`` alone, where the core enters reset at or   the update has completed; the core comes out
after the datapath edge at which its acknowledge falls    unconfigured and ``UPDATE`` reads 0, so
                                                          ``CONFIGURED`` reads 0 until the next update
``rst_cfg_n`` alone during an update                      the request is withdrawn; an update that the core had
                                                          already started completes
``rst_core_n`` alone while a rate change waits            the rate does not change; ``RATE`` follows the current
                                                          rate while the port sees the core in reset
``RATE`` written while either side is in reset, up to     acknowledged with no effect; ``RATE`` reads the current
two ``clk_cfg`` edges after the core leaves reset (three   rate, also while an update holds the other shadows,
where the synchronizer resolves late)                     and a later write is kept
``rst_core_n`` alone during a rate switch                 the switch completes at the requested rate; after its
                                                          reset the core carries out the kept request without its
                                                          rate select and acknowledges it
both pins low for less than one ``clk_cfg`` period        the controller is reset as a whole or not at all; if not,
                                                          each domain is reset alone
``TX_ENABLE`` cleared while samples are in flight         slots accepted before the clear still set the level from
                                                          their own envelopes, and each band output takes its
                                                          gains from the level that leaves the east edge with it;
                                                          the level then falls to zero
update requested while the level is still falling         the update waits for transmit off, reported 128 cycles
                                                          after the level has reached zero
a request at the first or the second ``clk_cfg``          taken and acknowledged as usual; a shadow write is undone
edge after ``rst_cfg_n`` falls                            by the restore; an ``UPDATE`` is carried out with the
                                                          shadows as they stood if the core reports transmit off,
                                                          and is withdrawn by the port's reset otherwise
a request held high from the release of ``rst_cfg_n``     not taken until the shadows are restored, so
                                                          ``cfg_ack`` is held off; the restore takes the first edge
                                                          after the release, or waits until a withdrawn update's
                                                          acknowledge has been low for three cycles; the request
                                                          is then taken and takes full effect, normally at the
                                                          fourth ``clk_cfg`` edge after the pin rises
a request held high from the release of ``rst_core_n``    taken at once, since the port is not in reset; an
alone                                                     ``UPDATE`` is carried out when the core leaves reset
a west sample in the first cycle after ``rst_core_n``     ignored: the core is unconfigured until an update, or
rises                                                     until it reloads one that was in flight at the reset,
                                                          and an update keeps it off until its acknowledge falls
========================================================  =====================================================

Resets
------

Each reset pin must be held low for at least 8 ``clk_cfg`` cycles (80 ns),
alone or together. ``clk_cfg`` must run while either is low, and ``clk_wb``
and ``clk_nb`` while both are low and until 12 ``clk_cfg`` cycles after both
have risen. The selected source must also run while either reset pin is low
and while ``UPDATE`` reads 1, and both sources must run while ``UPDATE`` reads
1 for an update whose ``RATE`` differs from the current rate. Otherwise
either source may stop and restart, and the logic that it clocks holds its
state meanwhile. The register port releases its reset two ``clk_cfg`` edges after
``rst_cfg_n`` rises (three where its synchronizer resolves late) and takes
requests once it has restored its shadows. After ``rst_core_n`` rises alone,
the core leaves reset three datapath clock edges later (four where late) and
reports ``CONFIGURED`` low until the next update, unless it reloads an update
that was in flight at the reset.

While both pins are low, the switch controller runs ``clk_wb`` on the
datapath and egress clocks, so the core and egress resets act: the east
valids are low and ``east_supply`` is zero within 50 ns of the later pin
falling, and stay so until the core leaves reset. After both pins rise, the
switch controller's reset ends within 12 ``clk_cfg`` cycles, and the
controller then holds the core in reset for 32 ``clk_wb`` cycles.

``scan_mode`` may change only while both reset pins are low, and both must
stay low for at least 80 ns after it falls.
