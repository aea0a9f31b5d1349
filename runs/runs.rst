Runs
====

Each row is one run that decided something. Slack and hold are the worst at
the slow and fast corner respectively, with ideal clocks and estimated
parasitics before the clock tree. Area is standard-cell area.

=====================================  ==========  ===============  ========  ======  ==========  =====  ============  =========
run                                    level       stage reached    WNS (ps)  TNS     hold (ps)   ovfl   DRC           area um2
=====================================  ==========  ===============  ========  ======  ==========  =====  ============  =========
`First synthesis`_                     pcs_lane    synthesis        n/a       n/a     n/a         n/a    n/a           3,505
`First synthesis`_                     pcs_tile    synthesis        n/a       n/a     n/a         n/a    n/a           6,497
`First placement of both levels`_      pcs_lane    placement        0 (+96)   0       -21.6       n/a    not routed    3,939
`First placement of both levels`_      pcs_tile    placement        0 (+19)   0       +4.3        n/a    not routed    8,101
`Lane clock tree and global route`_    pcs_lane    global route     0 (+16)   0       +9.0        0      not routed    n/a
`Lane to GDS and sign-off`_            pcs_lane    GDS, ECO         0 (+40)   0       +2.2        0      0             3,927
`Tile clock trees`_                    pcs_tile    global route     -2.5      -2.5    -4.7        0      stopped       n/a
`Tile to GDS and sign-off`_            pcs_tile    GDS, ECO         0 (+12)   0       -7.8        0      0             7,876
`Tile closure`_                        pcs_tile    GDS, ECO         -17.9     -17.9   +2.2        0      0             8,275
`Release 1.0`_                         pcs_lane    GDS, ECO         0 (+40)   0       +2.2        0      0             3,927
`Release 1.0`_                         pcs_tile    GDS, ECO         0 (+3)    0       +2.7        0      0             8,275
`Release 1.0, repeated`_               pcs_lane    GDS, ECO         0 (+40)   0       +2.2        0      0             3,927
`Release 1.0, repeated`_               pcs_tile    GDS, ECO         0 (+3)    0       +2.0        0      stopped       n/a
`Release 1.1, development run`_        pcs_lane    GDS, ECO (A)     0 (+55)   0       +6.4        0      0             4,051
`Release 1.1, development run`_        pcs_lane    GDS (B)          0 (+55)   0       +0.3        0      0             4,053
`Release 1.1, development run`_        pcs_tile    GDS, ECO         0 (+14)   0       +2.8        0      0             8,462
`Release 1.1`_                         pcs_lane    GDS              0 (+55)   0       +0.3        0      0             4,053
`Release 1.1`_                         pcs_tile    GDS, ECO         0 (+4)    0       +5.3        0      0             8,541
`Release 1.1, second release run`_     pcs_lane    GDS              0 (+55)   0       +0.3        0      0             4,053
`Release 1.1, second release run`_     pcs_tile    GDS, ECO         0 (+4)    0       +5.3        0      0             8,541
`Release 1.1, third release run`_      pcs_lane    GDS              0 (+55)   0       +0.3        0      0             4,053
`Release 1.1, third release run`_      pcs_tile    GDS, ECO swaps   0 (+10)   0       +6.1        0      0             8,842
`Release 1.1, fourth release run`_     pcs_lane    GDS              0 (+55)   0       +0.3        0      0             4,053
`Release 1.1, fourth release run`_     pcs_tile    GDS, ECO swaps   0 (+10)   0       +6.1        0      0             8,842
=====================================  ==========  ===============  ========  ======  ==========  =====  ============  =========

The records are in this folder: `First synthesis`_, `First placement of both
levels`_, `Bench and mutants`_, `Lane clock tree and global route`_, `Coverage`_,
`Lane to GDS and sign-off`_, `Tile clock trees`_, `Tile to GDS and sign-off`_,
`Tile closure`_, `Release 1.0`_, `Release 1.0, repeated`_, `Release 1.1,
development run`_, whose lane rows are its lane A (routed twice) and lane B
(the committed flow, routed once), `Release 1.1`_, `Release 1.1, second
release run`_, `Release 1.1, third release run`_, whose tile row's ECO is
five threshold-voltage swaps and no second route, and `Release 1.1, fourth
release run`_, which rebuilt the third run's databases byte for byte in less
time. The repeated tile row gives the ECO's own figures on its re-extracted routes,
since that run's sign-off of the tile was stopped before its verdict.
The global-route rows have propagated clocks and global-route parasitics, and
the GDS rows are the sign-off command's own figures (extracted parasitics,
worst of every mode and corner).

.. _First synthesis: first_synthesis.rst
.. _First placement of both levels: first_placement.rst
.. _Bench and mutants: bench_and_mutants.rst
.. _Lane clock tree and global route: lane_clock_tree.rst
.. _Coverage: coverage.rst
.. _Lane to GDS and sign-off: lane_full_pass.rst
.. _Tile clock trees: tile_clock_tree.rst
.. _Tile to GDS and sign-off: tile_full_pass.rst
.. _Tile closure: tile_closure.rst
.. _Release 1.0, repeated: release_1_0_repeat.rst
.. _Release 1.0: release_1_0.rst
.. _Release 1.1, development run: release_1_1_development.rst
.. _Release 1.1: release_1_1.rst
.. _Release 1.1, second release run: release_1_1_second.rst
.. _Release 1.1, third release run: release_1_1_third.rst
.. _Release 1.1, fourth release run: release_1_1_fourth.rst
