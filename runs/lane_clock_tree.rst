Lane clock tree and global route
================================

The lane's placed database was taken through the new ``cts`` and ``grt``
stages (``flow/scripts/stage.sh pcs_lane cts`` and ``grt``, four threads) at
commit ``58a9168``. The placement underneath predates the split of the reset
constraints into their own file, so a rebuild from the committed files will
give slightly different figures.

Clock trees
-----------

The first tree put two BUFx12 buffers, each with a single load, between every
clock mux and its root clock gate, and then padded the ungated registers with
delay buffers to match, which took core_clk to 307 ps of insertion. A larger
cluster size and diameter changed nothing (310 ps). The post-tree hook now
removes the two buffers of each domain before the constraints are read again
and timing is repaired.

::

  slow corner: core_clk insertion 204.0 to 257.6 ps, skew 53.6 ps
  slow corner: rx_clk insertion 213.9 to 261.9 ps, skew 48.1 ps
  slow corner: tx_clk insertion 208.6 to 259.6 ps, skew 51.0 ps
  fast corner: core_clk insertion 114.7 to 148.8 ps, skew 34.0 ps

rx and tx meet 80 ps of skew and 350 ps of insertion. core_clk is 8 ps over
the plan's 250 ps share inside the lane (19 ps with global-route parasitics);
the specification's limit is 600 ps over the trunk and the lane together.

Timing
------

====================================  ========  ===================  ===================
mode and parasitics                   corner    setup worst / TNS    hold worst / TNS
====================================  ========  ===================  ===================
func, placement, after the tree       slow      +23.3 / 0 ps         +18.3 / 0 ps
func, placement, after the tree       fast      +172.2 / 0 ps        +7.9 / 0 ps
func, global route                    slow      +15.6 / 0 ps         +17.6 / 0 ps
func, global route                    fast      +169.5 / 0 ps        +9.0 / 0 ps
shift, placement                      slow      +621.7 / 0 ps        -3.2 / -6.2 ps
shift, placement                      fast      +657.4 / 0 ps        -12.7 / -55.9 ps
====================================  ========  ===================  ===================

831 hold buffers went in after the tree and 91 more at global route. The
shift-mode misses are on functional crossings that this mode times as ordinary
scan_clk paths (a Gray pointer bit into its first synchronizer stage, a reset
into a release stage). The flow repairs hold in the functional mode only, so
this is open.

Global route
------------

Overflow 0. Usage 23.8% overall: M2 41.6%, M3 47.1%, M4 7.2%, M5 8.0%, M6 0%.
The antenna check found no violation.

Detailed route
--------------

Not completed. A trial on the global-route database, capped at three
iterations, ended its first iteration after 16 minutes with 6,879
violations (mostly M2 end-of-line keep-outs, rechecks and shorts, and M3) and
was stopped in the second at 3,472. No DRC figure exists yet.
