Diadem-PCS integration
======================

``pcs_tile`` is integrated as one hard macro. The eight lane partitions stand
in a row along its south edge, facing the SerDes, and the top strip above them
faces the link layer and the configuration bus on the north edge. Port
behaviour and the register map are given in Diadem-PCS interface.

Outline
-------

===================  ==================================================
item                 routed tile
===================  ==================================================
macro                621.672 by 171.255 um (3.6:1), 106,464 um2
lane partition       69.899 by 99.435 um, lane 0 at the west end, 8 um channels
top strip            64.2 um high, across the whole width
routing layers       M1 to M7 in the macro, M1 to M6 inside a lane
===================  ==================================================

These sizes come from the release run (run record Release 1.0). M8 and above
are not used inside the macro.

Pins
----

=====  ==============================================================  =====
edge   pins, from west to east                                         count
=====  ==============================================================  =====
north  ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``,          73
       ``scan_out``
north  receive ports 0 to 7 (``lrx_valid<i>``, ``lrx_data<i>``)        1,048
north  ``core_clk`` and ``core_rst_n`` at the center                   2
north  transmit ports 0 to 7 (``ltx_valid<i>``, ``ltx_data<i>``,       280
       ``ltx_prim<i>``, ``ltx_ready<i>``)
north  AXI4-Lite port with ``cfg_clk`` and ``cfg_rst_n``               108
south  per lane, below the lane: ``sd_rx_data<i>``,                    512
       ``sd_tx_data<i>``, ``rx_clk<i>``, ``tx_clk<i>``,
       ``rx_rst_n<i>``, ``tx_rst_n<i>``
=====  ==============================================================  =====

The macro has 2,023 signal pins, all on M5. In each lane, ``rx_clk<i>``
enters below the receive quadrant on the west and ``tx_clk<i>`` below the
transmit quadrant on the east. ``make handoff`` writes every pin with its
edge, layer and position, in edge order (``pins/pcs_tile_pins.txt``), and
compares the groups with the order above (``pins/pin_order.txt``).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 22 24 10

   * - clock
     - pin
     - frequency
     - relation
     - insertion and skew in the macro
     - uncertainty (setup / hold)
   * - ``core_clk``
     - north, center
     - 1.0 GHz
     - from the chip, shared with the link layer
     - 230 to 239 ps to the lane pins, 420 to 447 ps to the lanes'
       registers and 399 to 468 ps to the top's (SS); 155 to 162, 268 to 292
       and 256 to 318 ps (FF); skew 69.0 ps (SS) and 62.2 ps (FF) over the
       nine blocks
     - 30 / 10 ps
   * - ``cfg_clk``
     - north, east end
     - 500 MHz
     - core_clk/2, edge-aligned, timed with core_clk
     - 394 to 452 ps at the port registers (SS), 243 to 276 ps (FF)
     - 60 / 10 ps
   * - ``rx_clk<i>``
     - south, lane i
     - 750 MHz, +100 to -2,400 ppm (spread spectrum)
     - recovered by the SerDes, asynchronous
     - 29 ps from the macro pin to the lane pin and 188 ps more to the
       latest register, skew 9.6 ps (SS)
     - 40 / 10 ps
   * - ``tx_clk<i>``
     - south, lane i
     - 750 MHz, +25 to -2,400 ppm (spread spectrum)
     - from the SerDes, asynchronous
     - 29 ps from the macro pin to the lane pin and 187 ps more to the
       latest register, skew 18.9 ps (SS)
     - 40 / 10 ps
   * - ``scan_clk``
     - north, west end
     - 100 MHz
     - shift mode only
     - replaces every clock at its domain root; 582 to 659 ps at the top's
       registers (SS)
     - 30 / 10 ps

The periods used at sign-off are 1.0 ns for core_clk, 2.0 ns for cfg_clk,
1.3332 ns for rx_clk (the +100 ppm end), 1.3333 ns for tx_clk (the +25 ppm
end) and 10 ns for scan_clk. The insertion figures are the project's clock-tree check on the
release run, with the lanes' own netlists and parasitics in the tile (run
record Release 1.0). The limits are 600 ps of core_clk insertion and 100 ps
of skew over the nine blocks, and 350 ps and 80 ps for rx_clk and tx_clk
from the lane pin.

The chip must provide core_clk from a balanced tree that also clocks the link
layer. The core_clk and cfg_clk ports are timed from the mean arrival of their
clock at the macro's port registers, and every port register is held within
30 ps of that mean. The chip tree must therefore be balanced to that point and
not to the core_clk pin. In the plan, the core_clk insertion is 250 ps of trunk
to each lane, 250 ps inside a lane and 500 ps to the top's registers, port
registers included. As built, the trunk to the lane pins is 230 to 239 ps at
SS.

The mean arrival that the port delays count from, and the register nearest
it, are written for each level, mode and corner to
``constraints/clock_arrival.txt`` in the hand-off. For the tile in func mode:

=========  =========  =========  =========
clock      SS (ps)    TT (ps)    FF (ps)
=========  =========  =========  =========
core_clk   395.9      305.7      256.3
cfg_clk    422.8      318.2      259.3
=========  =========  =========  =========

cfg_clk must be divided from core_clk outside the macro, with its rising edges
aligned with core_clk edges at the pins. The two clocks are timed together as
related clocks, and the macro has no synchronizer between them. cfg_clk may
arrive at its pin from 45 ps before to 64 ps after core_clk at the core_clk
pin, on top of the uncertainty in the table above. The bounds are the worst
paths between the two clocks on the release run (``reports/clock_alignment_*``
in the hand-off):

==========================  ===========  ===========  ===========
bound                       SS (ps)      TT (ps)      FF (ps)
==========================  ===========  ===========  ===========
cfg_clk early, at most      138.4        80.5         45.2
cfg_clk late, at most       63.9         87.8         63.9
==========================  ===========  ===========  ===========

The early bound is set by hold from cfg_clk into ``u_cfg_regs.strobe_seen``,
and the late bound by hold from core_clk into the AXI4-Lite read data (FF) and
by setup from cfg_clk into the lane statistics counters (SS).

rx_clk and tx_clk need no relation to any other clock. Every crossing from
them is synchronized inside the macro. A disabled lane has all three of its
clocks gated inside the macro, and the chip can keep every clock running.

Resets
------

Every reset input is active low and may be asserted asynchronously. It is
synchronized in the domain that uses it, and both assertion and release reach
the functional flops on a clock edge. Because the functional flops have
synchronous resets, a reset takes effect only while its clocks run.

================  ============  ====================================================
reset             synchronized  effect
================  ============  ====================================================
``cfg_rst_n``     cfg_clk       Resets the AXI4-Lite slave and drops outstanding
                                transfers. Registers and traffic are not affected.
``core_rst_n``    core_clk      Resets the core domain of the top and of every
                                lane. Every lane is disabled, counters and delay
                                registers clear (with ``LOCK_LOST`` in release
                                1.2), and a pending AXI4-Lite response is kept.
``rx_rst_n<i>``   rx_clk<i>     Resets lane i's receive path and its codeword
                                lock. Whole codewords already in the top are
                                still delivered.
``tx_rst_n<i>``   tx_clk<i>     Resets lane i's transmit path. ``ltx_ready<i>`` is
                                low and ``sd_tx_data<i>`` is zero.
================  ============  ====================================================

The specification asks for no particular release order, because a core reset
leaves every lane disabled and enabling a lane resets it again. The following
order is recommended for bring-up:

#. Start core_clk, cfg_clk and the SerDes clocks of the lanes in use, with
   every reset asserted.
#. Release ``core_rst_n`` and ``cfg_rst_n``. The AXI4-Lite port accepts
   requests once both are released.
#. Release ``rx_rst_n<i>`` and ``tx_rst_n<i>`` once the SerDes clocks of lane
   i are stable.
#. Set the lane's bit in ``LANE_ENABLE``. ``ltx_ready<i>`` rises at most 40
   core cycles after the write response, and the receive port delivers packets
   once codeword lock is held.

The link layer sends dwords in groups of four. After a core reset it must start
a new group. After a tx reset or a lane disable it carries on with its own
group count, and the macro discards the dwords that complete the interrupted
group.

Every reset input must be held asserted for at least 16 ns with its clocks
running, which covers eight cycles of the slowest clock that it resets
(Diadem-PCS specification). The reset inputs are timed by a 700 ps maximum
delay from the pin, and carry no port budget.

Port timing
-----------

==================================  =========  ======  ====  =====  ==================
ports                               clock      delay   min   max    measured from
==================================  =========  ======  ====  =====  ==================
``lrx_valid<i>``, ``lrx_data<i>``   core_clk   output  0     500    port register mean
``ltx_valid<i>``, ``ltx_data<i>``,  core_clk   input   0     450    port register mean
``ltx_prim<i>``
``ltx_ready<i>``                    core_clk   output  0     500    port register mean
``s_axi_*`` inputs                  cfg_clk    input   0     1,000  port register mean
``s_axi_*`` outputs                 cfg_clk    output  0     1,000  port register mean
``sd_rx_data<i>``                   rx_clk<i>  input   60    470    macro pin
``sd_tx_data<i>``                   tx_clk<i>  output  -60   470    macro pin
``scan_in``, ``scan_out`` 0 to 31   chain's    both    0     250    port register mean
``scan_in``, ``scan_out`` 32, 33    core_clk   both    0     500    port register mean
``scan_in``, ``scan_out`` 34        cfg_clk    both    0     1,000  port register mean
==================================  =========  ======  ====  =====  ==================

Delays are in picoseconds. An input delay gives the time after the clock edge
at which the chip's logic may change the input (minimum) and at which the input
is valid at the latest (maximum). An output delay gives the setup time that the chip's logic needs
before the next edge (maximum) and, negated, the hold time it needs after the
edge (minimum). For example, ``sd_rx_data<i>`` may change 60 ps after rx_clk at
the pin and is valid 470 ps after it, while ``sd_tx_data<i>`` must be valid
470 ps before the next tx_clk edge at the pin and stay valid for 60 ps after
it.

The handed-off constraints (``constraints/pcs_tile_MODE_CORNER.sdc``) hold
these budgets with the clock arrival added, so that they need no script of
the sign-off tool's. Each is read back in a session of its own and gives the
same port slacks as the session that wrote it (``constraints/readback.txt``).

Sign-off assumes that every input is driven by a ``BUFx2_ASAP7_75t_L`` and that
every output drives 5 fF. A weaker driver or a heavier load must be timed at
chip level. The reset inputs have no port budget, because they are
asynchronous. The scan rows hold in functional mode, where the tester keeps
the scan pins still. The lanes' chains get 250 ps, because the chains of the
east lanes cross the die to the west-end scan pins. In shift mode every port
has 3,000 ps against scan_clk.

Power
-----

The macro's grid is a set of M7 straps over the whole die, joined to the M6
straps of the lanes. The chip feeds it from M8 straps on a 40 um pitch, and
the feed points are where these cross the M7 straps: sign-off takes the supply
at the macro's 58 VDD and 59 VSS pin shapes on M7. The IR-drop limit of 3% a
rail counts from the feed points, shared as 2% for the macro grid and 1%
inside a lane. Static drop on the release run:

=====  =============  ==============  ==========
rail   tile           lane            summed
=====  =============  ==============  ==========
VDD    1.89%          0.25%           2.14%
VSS    1.34%          0.27%           1.61%
=====  =============  ==============  ==========

The worst VDD point is the clock trunk buffer ``trunk_sram_7`` beside the
SRAM strip, and the worst VSS point an SRAM of bank 3. The tile's sign-off
run puts the macro at 166.6 mW at TT on the workload test, with each lane at
the 12.17 mW of its own run. Each of the twelve SRAMs (four banks of three) is
taken as 0.5 mW, because its model has no power figure, so the power and
every IR-drop figure above are estimates. Glitch power is left out, because
the activity comes from a run without cell delays. The decoder's clock is
gated while it is idle.

Scan
----

The macro has 35 scan chains, shifted at 100 MHz on scan_clk.

===========  ===================  ============
chain        block                clock domain
===========  ===================  ============
4i           lane i               core
4i+1         lane i               core
4i+2         lane i               rx
4i+3         lane i               tx
32, 33       top                  core
34           top                  cfg
===========  ===================  ============

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. In shift mode
``scan_mode`` and ``scan_en`` are 1, scan_clk replaces every clock at its
domain root and the clock gates are open. In functional mode both must be held
at 0. The reset synchronizers are not in the chains and are held inactive
while ``scan_mode`` is 1. A lockup latch stands wherever a chain passes from
one clock tree to another inside the macro.

The sign-off modes are functional and shift only, and capture with scan_clk
is not timed. Chain lengths in the routed macro: in each lane 1,387 and 1,386
flops (core), 1,436 (rx) and 355 (tx); in the top 4,698 and 4,698 (core) and
72 (cfg). The chains of a lane reach the top's scan pins through no flop of
the top. ``make signoff`` shifts every chain of both final netlists and
writes each level's chain order, with every element's inversion from its scan
input, to ``build/LEVEL/scan_chains.txt``. The top's file shows each lane as
one element, and the lane's file gives its inside.

Hand-off views
--------------

``make handoff`` (run by ``make signoff``) collects the views into
``build/handoff/`` with a manifest of every file, its size, level, commit and
run:

===============================  =====================================================
item                             contents
===============================  =====================================================
``pcs_tile/``, ``pcs_lane/``     GDS, LEF abstract, Liberty at the slow, typical and
                                 fast corners, final netlist, SPEF for SS, TT and FF
``constraints/``                 SDC per level, mode (func, shift) and corner, with
                                 the clock arrival that they assume and their readback
``pins/``                        the tile's pins in edge order, and their order against
                                 the specification
``reports/``                     Gray buses of all eight lanes from the flat design,
                                 receive latency and elastic buffers per lane and
                                 far-end offset, and the cfg_clk alignment bounds
===============================  =====================================================

The Liberty views are written one corner a session from an SDC without input
drivers, because with several corners loaded the fast view would get the slow
corner's clock-to-output, and a driver on the clock port would be counted into
every arc. The kit has one set of extraction rules, so the three SPEF files
of a level are the same extraction, each named for the timing corner that it
serves.

Status
------

Release 1.0 was built from an empty build folder by one ``make signoff``
(run record Release 1.0). Both levels end ``SIGNOFF PASS``, and the project's
own checks pass, flat timing of the tile with its eight lanes included.
Setup at SS has little margin on the transmit port paths (+3.2 ps from
``ltx_valid3`` to ``u_tx_relay3``), and hold at FF +2.7 ps. The SerDes-to-port
receive delay is 25.3 to 26.4 ns (Diadem-PCS specification).
