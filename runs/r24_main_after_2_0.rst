r24: make signoff of the main line after release 2.0
====================================================

The main line at commit 8f7c443 adds to release 2.0 the bench runs over
seeds (run r22), the flat top check (run r23) and three faults, and changes
no RTL, constraint of the block or flow script. It was cloned afresh with
``build/`` linked to an empty folder, and ``make signoff`` was run there.
It rebuilt the layout from synthesis, made the views, ran the whole
sign-off command and then every own check, the view checks, the flat top
and the clock tables, and ended with exit 0 after 70 minutes at eight jobs.

The clone's final DEF, final netlist and abstract are identical, byte for
byte, to those of run r20, so every figure of the 2.0 table stands (setup
in wide +28.5 ps at SS, hold +10.8 ps at FF, power 204.3 mW, an estimate).
The sign-off command's verdict lines, in short::

    PASS  bench        18 of 18 items passed, 263 s
    PASS  slack        54 of 54 items passed, 834 s
    PASS  power        6 of 6 items passed, 1852 s
    PASS  drc          3 of 3 items passed, 2290 s
    PASS  mutants      2 of 2 items passed, 2321 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       15 of 15 items passed, 361 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS colfax_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks that followed::

    check_floorplan: PASS, 1247 checks passed, 0 failed, starting utilization 62.12%, 44 macros, 12384 scan flip-flops
    floorplan against 1.1: PASS, 262 pins, 44 macros, outline 275.400 x 137.700 um
    clock_report: PASS wide, insertion at most 380 ps, skew at most 60 ps, all 88 macro clock pins counted
    clock_report: PASS narrow, insertion at most 380 ps, skew at most 60 ps, all 88 macro clock pins counted
    slvt_share: PASS SLVT share 17.6% is at most 35%
    scan shift simulation: PASS
    clock-switching simulation: PASS
    four-state reset simulation: PASS
    table clocks: PASS
    bench seeds: PASS 732 runs over seeds 0 to 60
    equivalence: pass in 35 s, colfax_dpd.v against the RTL
    flow gate: PASS
    check_views: PASS
    flat top: PASS

The faults group now holds 15 planted faults, among them
``read_gate_ignores_tap_enable``, ``transmit_flag_early_seeds`` and
``flat_top_wrong_corner_view``, each of which made its check fail as
expected. The release bars were not run on this commit, and ``make
bench-seeds``, which runs the bench as it stands over the seeds, was not
part of the run, since it fails by the bench's own fault (run r22).
