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

These sizes come from the routed tile and its whole sign-off run (run record
Tile closure). The strip follows the top's cell count, so it can
still move if the top changes.
M8 and above are not used inside the macro.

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

The macro has 2,023 signal pins. In each lane, ``rx_clk<i>`` enters below the
receive quadrant on the west and ``tx_clk<i>`` below the transmit quadrant on
the east. Pin layers and exact positions will be fixed at the first floorplan.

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
     - at most 600 ps, 100 ps skew over the eight lanes and the top
     - 30 / 10 ps
   * - ``cfg_clk``
     - north, east end
     - 500 MHz
     - core_clk/2, edge-aligned, timed with core_clk
     - not yet budgeted
     - 60 / 10 ps
   * - ``rx_clk<i>``
     - south, lane i
     - 750 MHz, +100 to -2,400 ppm (spread spectrum)
     - recovered by the SerDes, asynchronous
     - 200 to 350 ps from the pin, 80 ps skew
     - 40 / 10 ps
   * - ``tx_clk<i>``
     - south, lane i
     - 750 MHz
     - from the SerDes, asynchronous
     - 200 to 350 ps from the pin, 80 ps skew
     - 40 / 10 ps
   * - ``scan_clk``
     - north, west end
     - 100 MHz
     - shift mode only
     - replaces every clock at its domain root
     - 30 / 10 ps

The periods used at signoff are 1.0 ns for core_clk, 2.0 ns for cfg_clk,
1.3332 ns for rx_clk (the +100 ppm end), 1.3333 ns for tx_clk and 10 ns for
scan_clk.

The chip must provide core_clk from a balanced tree that also clocks the link
layer. The core_clk and cfg_clk ports are timed from the mean arrival of their
clock at the macro's port registers, and every port register is held within
30 ps of that mean. The chip tree must therefore be balanced to that point and
not to the core_clk pin. In the plan, the core_clk insertion is 250 ps of trunk
to each lane, 250 ps inside a lane and 500 ps to the top's registers, port
registers included.

cfg_clk must be divided from core_clk outside the macro, with its rising edges
aligned with core_clk edges at the pins. The two clocks are timed together as
related clocks, and the macro has no synchronizer between them.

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
                                registers clear, and a pending AXI4-Lite response
                                is kept.
``rx_rst_n<i>``   rx_clk<i>     Resets lane i's receive path and its codeword
                                lock. Codewords already in the top are still
                                delivered.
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

The minimum reset pulse width has not been specified yet. Until it is, each
reset must be held with its clocks running long enough for the assertion to
pass its synchronizer and, for ``core_rst_n``, the registers that carry it to
the lanes.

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

Signoff assumes that every input is driven by a ``BUFx2_ASAP7_75t_L`` and that
every output drives 5 fF. A weaker driver or a heavier load must be timed at
chip level. The reset inputs have no port budget, because they are
asynchronous. The scan rows hold in functional mode, where the tester keeps
the scan pins still. The lanes' chains get 250 ps, because the chains of the
east lanes cross the die to the west-end scan pins. In shift mode every port
has 3,000 ps against scan_clk.

Power
-----

The macro's grid is a set of M7 straps over the whole die, joined to the M6
straps of the lanes. The chip feeds it from M8 straps on a 40 um pitch, and the
feed points are where these cross the M7 straps. The IR-drop limit of 3%
counts from the feed points and is shared as 2% for the macro grid and 1%
inside a lane.

Each of the twelve SRAMs (four banks of three) is taken as 0.5 mW. The tile's
sign-off run puts the macro at 166.62 mW, with each lane at the 12.17 mW of its
own run (run record Tile closure); glitch power is left out. The
decoder's clock is gated while it is idle.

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

The signoff modes are functional and shift only, and capture with scan_clk is
not timed. Chain lengths in the routed macro: in each lane 1,387 and 1,386
flops (core), 1,436 (rx) and 355 (tx); in the top 4,698 and 4,698 (core) and
72 (cfg). The chains of a lane reach the top's scan pins through no flop of
the top. The flow writes each level's chain order, with every element's
inversion from its scan input, to ``build/LEVEL/scan_chains.txt``; the top's
file shows each lane as one element, and the lane's file gives its inside.

Hand-off views
--------------

The flow produces the following views of the macro:

===========  =================================================
view         use
===========  =================================================
GDS          layout for chip assembly
LEF          abstract with outline, pins and routing blockages
Liberty      timing model for chip-level timing
netlist      gate-level Verilog for chip simulation and checks
SPEF         parasitics of the macro for chip-level timing
SDC          constraints per mode (func and shift)
===========  =================================================

Status
------

Both levels are routed, and the views above are built from the routed
results. The lane's whole sign-off run passes. The tile's whole run does not
pass yet: one functional path from the transmit port ltx_valid5 misses setup
at SS by 17.9 ps (run record Tile closure). The tile's power is 166.62 mW
with each lane at 12.17 mW, and its static IR drop is 1.89% on VDD and 1.34%
on VSS, with the supply taken at the macro's M7 pins. Every reset input must be held
for at least 16 ns, and the SerDes-to-port receive delay is 25.3 to 26.4 ns
(both in Diadem-PCS specification). Still open for integration:

* the cfg_clk insertion and the tolerance on its alignment with core_clk at
  the pins
* the sign-off misses above
