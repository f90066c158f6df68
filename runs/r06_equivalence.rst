r06: equivalence of the netlist with the RTL
============================================

``make equiv`` proves the flow's last netlist equal to the RTL. Synthesis now
keeps its inner stages beside the netlist (commit 5c4ddd3), and the netlist it
writes is unchanged, byte for byte. The reference is written from the RTL with
``scan_out`` left out, the netlist copy loses the same port, and ``scan_en``
is held at 0, so the scan chains and their lockup latches take no part. Tap
and fill cells are dropped, and the 44 macros are compared at their pins.

The first job paired the registers one to one. It ended without an answer
after 208 s, because synthesis removes 134 register bits that nothing reads
(the five low bits of each tap's ramp words, the last CORDIC steps' spare bits
and a few envelope and supply-delay bits), and the reference still has them.
The job now lets registers go unpaired, as the checker's own recipe does, and
proves that every start state of the netlist behaves as some start state of
the RTL. The placed netlist then passed:

::

    equivalence: pass in 31 s, 5_place.v against the RTL

To see the check fail, one XOR2 of the placed netlist (``_079940_``) was
changed to an XNOR2 in a copy. The check found a difference at
``east_b_data[0]``, 223 clock frames from the start:

::

    equivalence: FAIL, exit 1 after 251 s, see .../build/equiv/bad/equiv/run.log

The checker's own lines for these runs are in ``tools/equiv_runs.rst``. All
runs used three threads.

============================  ==============  ==================  ========
Netlist                       Registers       Result              Time (s)
============================  ==============  ==================  ========
placed, five taps             paired          no answer           208
placed, five taps             unpaired        equivalent          31
final, five taps              unpaired        equivalent          40
placed, one XOR made XNOR     unpaired        not equivalent      251
============================  ==============  ==================  ========

The final netlist was the one in the shared build folder at the time, written
shortly before commit 5b18385 from the same synthesized netlist. Glitches on
clocks and resets and the clock-domain crossings are not checked here, because
the four clock inputs are listed together. The scan mode and the scan path are
left to the scan shift simulation.
