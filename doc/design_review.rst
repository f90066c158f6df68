Design review
=============

The plan was read against the requirements by reviewers who had no part in
it. They worked concrete cases by hand, and nothing was simulated or laid out
for the review itself. Every fault below was fixed in the specification
before the RTL was written. The last column names the test or run that must
show the fix, and says whether it has been run.

First review
------------

==  ==========================================  ========  =========================================================  ==========================================
#   Failing case                                Severity  Fix                                                        Covered by
==  ==========================================  ========  =========================================================  ==========================================
1   Clearing transmit enable needed an update,  serious   Transmit enable is synchronized straight into the core     bench run ``transmit``
    which was refused while transmitting, so              and accepted at any time. Updates and rate changes wait
    transmit could never be turned off                    for the core's transmit status to show off.
2   A disabled tap's clock gate froze the       serious   The accumulate adder and partial-sum register stay on      bench run ``enables``
    partial sum of every later output                     the band clock, and a disabled tap adds zero.
3   The latency table summed to 30 where the    moderate  The macro read takes two edges after its address           bench latency figures on all three outputs
    text said 31, and the gain read was                   register. The specification states one total.
    counted as one cycle
4   A low valid inside a burst dropped the      moderate  A low valid is a zero sample. A band's east valid is high  bench run ``gaps``
    output that still held the previous                   when any valid in its tap window was high.
    samples' taps, and burst ends lost the
    memory tail
5   A one-sided reset of an update toggle       serious   A four-phase level handshake. Each side's reset reaches    bench runs ``reset_*``
    created or lost an update                             the other through a status synchronizer.
6   Holding ``scan_en`` at 1 in the flow left   serious   The flow times one constraint set with ``scan_en`` free,   sign-off slack, shift, r09
    every gated register without a clock, so              and only the sign-off modes hold it.
    shift hold was never repaired
7   A register-port reset set the rate back to  moderate  A one-domain reset never changes the rate. The rate        bench run ``reset_cfg``
    wide under narrow traffic                             select reloads from the current rate.
8   Scan exit could leave both clock enables    moderate  The controller's reset clears both enables, never sets     clock-switching simulation, run r04    
    set, giving a 40 ps pulse                             one. ``scan_mode`` changes only under both resets.
9   Two CORDIC iterations need about 680 ps     serious   One iteration a stage, twelve magnitude stages.            placed timing, magnitude paths
    against about 490 ps available
10  The insertion delay of 380 ps had no        serious   One level of clock gates, LVT or SLVT clock cells, a       clock report, run r09
    budget, and a stock tree reached 480 ps               trunk to the middle, macros on the register tree.
11  The south macro row covered the middle of   moderate  A gap in the south row at mid-edge for the clock pins      floorplan check, layout picture
    the south edge, leaving no room for the               and the switch and scan mux cells.
    clock cells at the clock pins
12  The stated core gave 60.6% utilization      minor     The core is sized from the first synthesis.                floorplan check
    against 62%
13  The gain tables were indexed by the supply  serious   The supply delay line's output indexes the gains and       bench run ``delays``
    level before its programmed delay                     feeds the east drive through a fixed delay. Each band's
                                                          delay line moves ahead of its taps.
==  ==========================================  ========  =========================================================  ==========================================

Second review
-------------

==  ==========================================  ========  =========================================================  ==========================================
#   Failing case                                Severity  Fix                                                        Covered by
==  ==========================================  ========  =========================================================  ==========================================
14  With both resets low the datapath clock     serious   The switch controller holds the core in reset for 32       bench run ``reset_both`` from a random
    stops, so synchronous core resets are                 ``clk_wb`` cycles after the clock starts.                  start state
    never sampled, and the core can start
    from its power-up state
15  At zero delay a delay line read the word    serious   A line reads the word written ``D + 1`` cycles earlier,    bench latency figures; the macro model
    it was writing on the same edge, which                so it never reads the word being written. The latency      returns unknown data on a collision
    the macro does not define                             grew by one cycle.
16  Zeroing ``east_supply`` when its valid was  moderate  The drive is never zeroed, and its valid stays high over   bench run ``gaps``
    low stepped the drive to zero while the               the band tails, short gaps and the ramp.
    band tails were still sent
17  A disabled band's gated registers missed    serious   Gates are held open during a core reset, and a disabled    bench run ``enables``
    the reset, and their stale magnitude                  band's magnitude and valid are forced to zero in
    entered the envelope                                  ungated logic at the envelope.
18  A waiting rate change could switch the      serious   The rate changes only inside an update, which the core     bench run ``transmit``
    clocks after transmission had restarted               carries out only while off and acknowledges after the
                                                          switch. Transmit enable has no effect until then.
19  A core reset alone applied a waiting rate   moderate  A request pending when the core leaves reset is carried    bench run ``reset_core``
    change                                                out without its rate, and the rate select reloads from
                                                          the current rate.
==  ==========================================  ========  =========================================================  ==========================================

Fixes 15 and 2 added two cycles to the latency, which is now
``32 + TAPS`` (37 at ``TAPS`` = 5), within the bound of 40.

Third review
------------

The specification as built was read once more against the requirements, by
hand, after the RTL freeze. Each case below was turned into a directed test
or simulation and run on the frozen RTL before the fix. The fixes are RTL
changes after the freeze.

==  ==========================================  ========  =========================================================  ==========================================
#   Failing case                                Severity  Fix                                                        Covered by
==  ==========================================  ========  =========================================================  ==========================================
20  Stopping transmit zeroed the limiter's      serious   A transmit flag travels with each slot to the limiter,     bench run ``transmit``, sequence
    target at once, so the 16 slots still in              and only a slot whose flag is clear has a zero target.     ``stop_in_flight``; failed on the
    the magnitude and envelope stages left                                                                           frozen RTL (r12)
    at full amplitude with a zero supply drive
    and the lowest row of gains
21  A reset-pin overlap shorter than one        serious   Both pins low is detected on ``clk_cfg`` and stretched to  clock-switching simulation, pin
    ``clk_nb`` period reset only the wide half            8 cycles, and reaches both controller halves from there.   overlaps; bench run ``reset_both``,
    of the switch controller, which then                                                                             sequence ``pin_overlap``; both failed
    waited for ever, so the core stayed in                                                                           on the frozen RTL (r11, r12)
    reset
22  A ``RATE`` write just after reset was       moderate  ``RATE`` follows the current rate while either side is in  bench run ``rates``, sequence
    overwritten by the reload when the port               reset, a write then has no effect, and nothing reloads     ``rate_at_release``; failed on the
    saw the core leave reset                              afterwards.                                                frozen RTL (r12)
23  An update right after transmit off          moderate  Off is reported 128 cycles after the level has reached     bench run ``transmit``, sequence
    stepped the drive to zero in the middle               zero, and with a clear flag the level falls by at least    ``update_after_ramp``; failed on the
    of a slow ramp                                        one a cycle.                                               frozen RTL (r12)
24  A core reset during a rate switch ended at  moderate  A started switch always completes. A core reset keeps the  bench run ``rates``, sequence
    a rate that depended on the cycle it fell             core's rate request, and only the controller's reset       ``switch_interrupted``; passed on the
    in                                                    returns it to wide.                                        frozen RTL, see r12
25  Scan exit with both pins released within    moderate  The pins stay low 80 ns after scan exit, and the           clock-switching simulation, scan
    one source-clock period could leave both              controller's reset is detected on ``clk_cfg``, not on      exits; failed on the frozen RTL at
    enables set                                           the source clocks.                                         the stretch check (r11)
==  ==========================================  ========  =========================================================  ==========================================

After the fixes every test in the last column passes, in the bench runs and
own simulations of the whole sign-off run r14.

Review of release 1.0
---------------------

Release 1.0 was read once more by hand, against the requirements, the
specification, the interface and the RTL, by a reader with no part in it.
The reading covered the control: register port, settings crossing, transmit
and update, resets and the switch controller. It did not cover the datapath
arithmetic, the layout or the constraints. Each case below was settled in the
specification and the interface first, then turned into a directed test that
was run on the 1.0 sources before the fix. The fixes are made as the
functional ECO of release 1.1 (specification, section Release 1.1).

==  ==========================================  ========  =========================================================  ==========================================
#   Failing case                                Severity  Fix                                                        Covered by
==  ==========================================  ========  =========================================================  ==========================================
26  An update requested during the drain was    serious   Once the core has stopped transmitting, an update in       bench runs ``transmit`` and ``narrow``,
    overtaken by transmit enable set again:               flight keeps transmit off until its acknowledge has        sequences ``update_overtaken``,
    the core resumed with the old settings and            fallen, and the core then transmits with the new           ``update_overtaken_slow`` and
    ``UPDATE`` read 1 while transmit stayed on            settings.                                                  ``update_overtaken_narrow``; failed on
                                                                                                                     1.0 at both rates and with a slow fall
                                                                                                                     step (r16)
27  The first request after the register port   serious   No request is taken while the port restores its shadows,   bench run ``reset_cfg``, sequence
    left reset was acknowledged and its shadow            so the acknowledge is held off until the request can       ``first_request``; failed on 1.0 after
    write or ``UPDATE`` dropped                           take effect.                                               ``rst_cfg_n`` and after both pins,
                                                                                                                     passed after ``rst_core_n`` alone (r16)
28  Both pins low stopped both clock trees, so  serious   During its reset the switch controller runs ``clk_wb``     clock-switching simulation, both pins
    the core and east registers kept their                once it has seen the narrow enable low for 16 cycles, so   low from power-up and after random
    state, valids high from a random start,               the core and egress resets act within 50 ns.               deposits; bench run ``reset_both``,
    until about 100 ns after the pins rose                                                                           sequence ``both_low``; both failed on
                                                                                                                     1.0 (r16)
29  The interface said that ``cfg_ack`` stays   moderate  The interface and the specification state both edges,      bench run ``reset_cfg``, sequence
    low while ``rst_cfg_n`` is low, but the               and what a shadow write or an ``UPDATE`` taken at them     ``request_at_fall``; passes on 1.0 and
    port's reset synchronizer lets it take a              does. The outcome is consistent, so the RTL is             1.1, since the RTL is unchanged; a
    request at the first and second edges                 unchanged.                                                 check of the 1.0 statement failed on
    after the pin falls                                                                                              1.0 at those edges (r16)
==  ==========================================  ========  =========================================================  ==========================================

Fourth review
-------------

The fourth review read the constraints of release 1.1 and the plan of release
2.0. Nothing was simulated, timed or laid out for it. The fixes are in the
specification, section Release 2.0, and that of case 30 also in section Modes
and in the constraints of mode ``shift``. Every test in the last column
passes on the 2.0 layout in the whole sign-off run r20.

==  ==========================================  ========  =========================================================  ==========================================
#   Failing case                                Severity  Fix                                                        Covered by
==  ==========================================  ========  =========================================================  ==========================================
30  ``scan_en`` was held by case analysis in    moderate  Mode ``shift`` leaves ``scan_en`` free and times it for    sign-off slack of mode ``shift`` at SS, TT
    every sign-off mode, so its paths to the              setup and hold against ``scan_clk``, the capture cycles    and FF, passing in r20 (hold on ``scan_en``
    scan-enable pins of the flip-flops and the            included. The flow's hold false path on ``scan_en`` is     +128.1, +81.3 and +52.9 ps, run r20)
    test-enable pins of the clock gates were              removed.
    never timed for hold, and the flow excused
    its hold with a reason that holds only for
    setup
31  The planned saving of 120 mW assumed that   serious   The saving is derived from the 1.1 instance power report,  the derivation in the specification,
    every gain read clock runs for the whole              the write clocks are gated as well (11.0 mW), and the      section Release 2.0, and the 2.0 sign-off
    workload, but the workload clears tap                 goal is the derived figure plus 5%, at most 225 mW.        power against its goal: 204.3 mW against
    enables for part of the run, so the bank                                                                         216.7 mW, register files 156.4 mW against
    gates save about 105 mW and the 220 mW                                                                           164.3 mW (r20)
    target kept no margin
32  The leakage target was set against the      serious   Leakage recovery is dropped from release 2.0.              the leakage by cell class in the
    6.0 mW that the power report gives, but                                                                          specification, section Release 2.0, from
    5.7 mW of it is the register files' own                                                                          run r18
    and the standard cells leak 0.35 mW, so a
    threshold swap saves almost nothing and
    spends setup margin
33  With each gain macro behind its own bank    moderate  Each tap gate and its four bank gates hang under one       hold at FF on the gain read addresses in
    gate and its address flip-flops behind the            clock buffer and are placed together near their macros.    the 2.0 sign-off run, with the worst hold
    tap gate, the read-address hold condition             Hold buffers on the gain read addresses are budgeted.      paths in its run record: worst gain read
    of the delay lines would reach 280 pins                                                                          address +15.4 ps at FF, not among the
    instead of 18                                                                                                    worst paths (r20)
34  The floorplan sizes the die from the        moderate  The die, core, rows, pins and macro places are taken from  ``make check-release-floorplan``, which
    synthesized area, which moves by about a              release 1.1.                                               compares the outline, pins, pin order and
    row with every new synthesis and would                                                                           macros of the 2.0 layout with a committed
    move every pin and macro                                                                                         view of 1.1's: passes, 262 pins and 44
                                                                                                                     macros (r20)
==  ==========================================  ========  =========================================================  ==========================================

Fifth review
------------

The fifth review read the plan of release 2.1 with the specification's
section on the clock gates of the table macros, the gain tap, top, clock
switch, clock mux and clock gate RTL, and the run records of the seed runs,
the 2.0 sign-off and the core-reset trial. Nothing was simulated, timed or
laid out for it. It found the bank gate on the tap gate's enable sound at
both rates and in reset, and no failing case in its timing, the clock tree,
the power or the change bounds. The faults were in the verification plan.
The fixes are in the specification, sections Release 2.1 and Proof of the
clock switch.

==  ==========================================  ========  =========================================================  ==========================================
#   Failing case                                Severity  Fix                                                        Covered by
==  ==========================================  ========  =========================================================  ==========================================
35  A bench run that joins the ``enables`` and  serious   The joined run, with tap A0 disabled, comes with the 2.1   2.1 table clock check passes all runs
    ``reset_core`` sequences, put in the main             bench patch and is judged on the 2.1 RTL; the 2.0 level    judged; on the 2.0 RTL the joined run
    line's bench list, makes the 2.0 level                keeps its twelve runs. Control mutant 94 shuts the tap     fails it with 88 captures without a read
    fail its own table clock check in every               gate and its four bank gates together in 2.1 and changes   edge (fault ``eco21_without_rtl_change``);
    sign-off, and cannot catch control mutant             no port, since no register behind a tap gate has a reset.  mutant 94 by hand: no port change (r26,
    94 in 2.1                                                                                                        r27)
36  A clock-switch proof with free clocks       serious   The proof assumes the clocks that the specification        ``make clock-switch-proof``: passes, and
    fails on the correct controller: with only            requires (all three run, the ``clk_nb`` period one to two  fails on ``clock_switch_no_wait`` (r28)
    ``clk_wb`` running in the controller's                times that of ``clk_wb``, ``clk_cfg`` slower), and states
    reset the narrow half is never reset and              overlap freedom after a completed reset and, from scan
    both enables rise                                     exit, only after the narrow half's first reset from the
                                                          pins.
37  "Each source's enable changes only while    moderate  The property is put on each gate's latched enable and on   ``make clock-switch-proof``, whole-pulse
    that source is low" is false here:                    whole high phases of the mux outputs; the enables' setup   property on both muxes (r28); sign-off
    ``en_wb_q`` is a rising-edge flip-flop                and hold at the gates stay with the clock-gating checks    gating slack of modes ``wide`` and
    feeding an integrated clock gate, and it              of modes ``wide`` and ``narrow``.                          ``narrow`` (r28)
    falls while ``clk_wb`` is high in a switch
38  The planted clock-switch fault of 1.1       moderate  A miter of the two versions from one state at the end of   ``make clock-switch-proof``: miter passes
    fails no property and is equal to the                 the controller's reset; the record states that the fault   from the reset's end and fails from any
    design from no arbitrary state: it changes            acts only inside that reset.                               state (r28)
    the mux outputs for about 12 ns inside the
    controller's reset only
==  ==========================================  ========  =========================================================  ==========================================

Sixth review
------------

The sixth review read the requirements and the plan of release 3.0, with the
2.1 floorplan dimensions and clock report, and ran nothing. It found the
rows, pin counts, power headroom, channel room for five gates a tap, the
second-netlist run and the order of lock and patches sound. The fixes are in
the specification, section Clock distribution.

==  ==========================================  ========  =========================================================  ==========================================
#   Failing case                                Severity  Fix                                                        Covered by
==  ==========================================  ========  =========================================================  ==========================================
39  A band gate's registers span every region,  serious   One band gate a region that holds the band's registers,    clock report per region, class and gate
    so one band gate can't hang at the gate               the original and copies on the same enable and             (``make check-clocks``, rows
    level under one region driver: its gated              ``scan_en``, each at its registers; its leaf tree is a     ``band_copy``); equivalence of the final
    subtree would reach about 95 um further               stage of its own, trimmed to the common latency            netlist with the copies (``make equiv``)
    than a tap gate's                                                                                                (r34, r36)
40  A copied top tree matches neither the       serious   One common latency for every leaf tree of every tree,      clock report of egress and ``clk_cfg``
    egress nor the ``clk_cfg`` tree to the                branch cells with dummy loads in the copied tops,          against the datapath in wide, narrow and
    datapath, nor the regions to one another:             designed stage cells at the gate level of every tree, and  shift (``make check-clocks``, r34, r36);
    the 2.1 egress tree came out 37 ps early              a trim of each leaf tree's measured residue below its      the second netlist's clock report (r34,
                                                          region driver, counted in the record                       r36)
41  The expected setup gain from common path    moderate  The specification budgets the OCV of paths that part at    sign-off slack in wide at SS; the record
    pessimism removal does not reach the worst            the trunk, the region driver or a gate, and lists the      names where the worst path's gain came
    path, whose registers share one band gate             paths that cross a region edge                             from (r34)
42  The read-clock lead has no designed stage   moderate  A designed stage below each bank gate, sized by a measure  lead per bank and tap in the clock stage's
    and no line in the skew budget                        of the tap's registers less a named lead of 15 ps, which   log; hold of the read addresses at FF at
                                                          stands in the insertion and skew budgets                   sign-off (r34, r36)
43  The 47 macro clock pins were counted as     moderate  40 gated and 7 ungated pins; each delay line's clock pins  lead per delay line in the clock stage's
    gated, and the delay lines, which carry               and its registers share one driver at the macro, with a    log; every macro clock pin counted by the
    the worst hold, had no lead                           stage for the same lead                                    clock report; hold at FF (r34, r36)
==  ==========================================  ========  =========================================================  ==========================================

Seventh review
--------------

The seventh review read the requirements and the plan of release 3.1, with
the interface description, worked the update handshake, the resets and the
new statements edge by edge, and ran nothing. It found the reload after a
core reset sound in every phase of the handshake, a second core reset in the
first cycle after one, the order of one write's enable and request in every
state of the core, a port reset during the enable's delay, and the bounds
that keep east valids low while ``UPDATE`` reads 1. The fixes are in the
specification, sections Transmit, updates and rate, Resets and Crossings,
and in the interface description.

==  ==========================================  ========  =========================================================  ==========================================
#   Failing case                                Severity  Fix                                                        Covered by
==  ==========================================  ========  =========================================================  ==========================================
44  Both pins low while an update's             serious   The port's reset, seen in the core while the core is in    bench sequences of both pins, or a port
    acknowledge is high: nothing in the plan              reset, lowers a held acknowledge and cancels the reload,   reset inside a long core reset, while the
    lowers the held acknowledge, so the core              so the core comes out unconfigured                         acknowledge is held (Case G), and the
    comes out configured with the shadows of                                                                         fault ``held_ack_survives_port_reset``;
    the withdrawn update, and a scan exit or a                                                                       four-state check (r38)
    four-state start leaves it unknown
45  A core that reloads an update after its     moderate  The reset rows, ``CONFIGURED`` and the row of a west       bench sequences of a core reset in each
    reset reports ``CONFIGURED`` with no                  sample after ``rst_core_n`` name the reload, and the       phase of the handshake, and the sweep of
    update since the reset, against four                  shadows cross qualified by the request or the held         ``make update-handshake`` (r38)
    statements, and the shadows cross with the            acknowledge
    request already low
46  ``UPDATE`` within ten ``clk_cfg`` cycles    moderate  The bound holds while the core is out of reset with its    ``make update-handshake`` checks the bound
    while off is false during a core reset,               clocks running and reports transmit off                    for one write of ``TX_ENABLE`` and
    the controller's hold or with a stopped                                                                          ``UPDATE`` (r38); not tested in a reset
    clock
47  The clock-stop rule leaves a port reset     moderate  The selected source runs while either pin is low and       not tested
    with a held acknowledge waiting for a                 while ``UPDATE`` reads 1, both sources while an update
    stopped clock, and a switch's start unseen            with a new ``RATE`` is in flight
    by the port
48  Rewriting a table word while ``TX_ACTIVE``  moderate  A word is rewritten only while ``TX_ENABLE`` is 0 and      not tested
    reads 0 is unsafe after a write of                    ``TX_ACTIVE``, read after the write that cleared it,
    ``TX_ENABLE`` and ``UPDATE``, which starts            reads 0
    transmission a little later
49  An ``UPDATE`` taken just after              moderate  The update is carried out if the core reports transmit     not tested
    ``rst_cfg_n`` falls is not carried out                off, and withdrawn while it transmits or drains
    while the core drains, against "if the
    core is not transmitting"
50  Edge counts of the port reset, the rate     moderate  Each count gives the edge one later where the              ``make update-handshake`` with either
    select and the releases assume that no                synchronizer resolves late; the times stand                synchronizer of one write late (r38); not
    synchronizer resolves late                                                                                       tested for the resets
51  ``RATE`` both held as a shadow and          moderate  ``RATE`` follows the current rate while either side is in  not tested during the reset
    following the current rate during a core              reset, even while the other shadows are held
    reset with an update in flight
52  "No reset creates or drops a request"       minor     No reset creates a request, and only the port's reset      statement only
    against the port's reset withdrawing one              withdraws one
53  The enable's delay was missing from         minor     ``CONTROL.TX_ENABLE`` names the exception, for a change    one write of ``TX_ENABLE`` and ``UPDATE``
    ``CONTROL.TX_ENABLE``, and an enable                  from 0 to 1 only, and the four edges count from the        in the bench and in ``make
    already set must not dip                              delayed cycle                                              update-handshake`` (r38)
==  ==========================================  ========  =========================================================  ==========================================
