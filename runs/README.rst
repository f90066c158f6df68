Runs
====

Each row is a run that decided something. Slack is setup at SS in mode
``wide`` with 5% OCV (10% on the macros) and 20 ps uncertainty, from the
flow's own timing with ideal clocks before the clock tree. Area is standard
cells, macros apart. A dash means the stage did not produce the figure.

=====  ========  ===========================  ========  =========  ========  ========  =====  =======  ===========
Run    Commit    Stage reached                WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Cells    Area (um2)
=====  ========  ===========================  ========  =========  ========  ========  =====  =======  ===========
r01    93ab501   synthesis, four taps         -185.8    -41529     --        --        --     57,700   8,388
r01    d626c0c   synthesis, five taps         -167.6    -31385     --        --        --     70,076   10,146
r02    2db3535   placement, four taps         +5.3      0          +14.8     --        --     65,054   8,933
r02    3f75865   placement, four taps,        -19.1     -132.1     +14.7     --        --     --       --
                 chains stitched
r03    d626c0c   floorplan, five taps         --        --         --        --        --     --       --
                 (failed: 4.97 um channel)
r03    517850c   placement, five taps         -13.0     -33.6      +14.7     --        --     82,655   11,603
=====  ========  ===========================  ========  =========  ========  ========  =====  =======  ===========

Records
-------

.. toctree::

   r01_trial_synthesis
   r02_first_placement
   r03_five_taps
   r04_own_simulations
   r05_bench_and_mutants
   r06_equivalence
