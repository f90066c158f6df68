r09: a whole sign-off run passes
================================

The third whole run of the sign-off command judged the final layout of
commit e5dbb64 and ended ``SIGNOFF PASS`` in 34 minutes at eight jobs, with
``--record`` writing its figures to ``runs/signoff.csv``:

::

    PASS  crossings    10 of 10 items passed, 631 s
    PASS  electrical   19 of 19 items passed, 746 s
    PASS  slack        54 of 54 items passed, 758 s
    PASS  ir           2 of 2 items passed, 1468 s
    PASS  gatesim      24 of 24 items passed, 1663 s
    SIGNOFF PASS colfax_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Between r08 and this run the second whole run (commit ffa9ce9's constraints)
had left four misses, each mended at its cause:

===========================================  =========================================================================  ================
Miss in the second run                       Fix                                                                        Commit
===========================================  =========================================================================  ================
``scan_in`` crossing entry matched nothing   the entry went, as the ports now count from the datapath clock             902fe47
clock pins met the mux cells with no buffer  a buffer beside each clock pin; the tree builder skips the nets behind it  dafe9c6, f200b9f
hold -20.6 ps in mode shift at SS            the clk_cfg tree delayed to the datapath tree, and a shift hold round      95aa4eb, 6bbf000
static drop 2.05% on VDD                     M8 and M9 straps at half the pitch                                         e5dbb64
===========================================  =========================================================================  ================

=========================================  ==========  ==========
Figure                                     Second run  This run
=========================================  ==========  ==========
worst hold, every mode and corner          -26.0 ps    +1.6 ps
setup, wide, SS                            +19.1 ps    +22.3 ps
static drop, VDD                           2.05%       1.73%
ports with no buffer                       3           0
=========================================  ==========  ==========

The project's own checks on the same layout, rebuilt from the checkout
(``make own-checks``): the clock report (insertion at most 346.7 ps at SS,
skew 44.2 ps wide and 43.9 ps narrow), the SLVT share (12.2%), the
floorplan check (431 checks), the scan shift simulation (12 chains), the
clock-switching and four-state reset simulations and the equivalence check.

The hold margin at FF is thin (+1.6 ps, on paths that only mode shift
uses), and the register files' figures rest on a typical-only view, so the
figures through them are estimates.
