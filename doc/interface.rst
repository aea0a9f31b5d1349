Diadem-PCS interface
====================

This document gives every port of ``pcs_tile`` and every register behind its
AXI4-Lite port. Lane numbers i run from 0 to 7.

Ports
-----

Link receive ports
~~~~~~~~~~~~~~~~~~

========================  =====  =========  ============================================================
port                      dir    clock      meaning
========================  =====  =========  ============================================================
``lrx_valid<i>``          out    core_clk   one corrected packet in ``lrx_data<i>`` this cycle
``lrx_data<i>[129:0]``    out    core_clk   packet vector: header in 129:128, dwords 0 to 3 below
========================  =====  =========  ============================================================

The port has no ready. A codeword's two packets leave on consecutive cycles,
packet A first. An uncorrectable codeword's packets carry header ``11``.
Payloads are descrambled. Both outputs are registered and are low while lane i
is disabled or the core domain is in reset. During a receive reset of lane i
the whole codewords already in the top are delivered and nothing follows
them. A transmit reset does not affect the receive port. A codeword is never
split at the port: once packet A has left, packet B follows on the next cycle,
even if a core reset or a disable arrives in between.

Link transmit ports
~~~~~~~~~~~~~~~~~~~

========================  =====  =========  ============================================================
port                      dir    clock      meaning
========================  =====  =========  ============================================================
``ltx_valid<i>``          in     core_clk   a dword is offered
``ltx_data<i>[31:0]``     in     core_clk   the dword
``ltx_prim<i>``           in     core_clk   the dword is a primitive
``ltx_ready<i>``          out    core_clk   registered; a dword transfers when valid and ready are high
========================  =====  =========  ============================================================

Dwords are taken in groups of four, the first of each group giving the packet's
type. ``ltx_valid<i>`` may fall before a transfer. ``ltx_ready<i>`` is low
while the core domain or lane i's transmit path is in reset, or lane i is
disabled. After a tx reset or a disable, the dwords that complete an
interrupted group are accepted and discarded.

SerDes ports
~~~~~~~~~~~~

==========================  =====  ==========  ===================================================
port                        dir    clock       meaning
==========================  =====  ==========  ===================================================
``sd_rx_data<i>[29:0]``     in     rx_clk<i>   received word, bit 29 first in time
``sd_tx_data<i>[29:0]``     out    tx_clk<i>   transmitted word, bit 29 first in time; registered
``rx_clk<i>``               in                 recovered clock, 750 MHz, +100 to -2,400 ppm
``tx_clk<i>``               in                 transmit clock, 750 MHz, +25 to -2,400 ppm
``rx_rst_n<i>``             in     async       lane i receive reset, active low
``tx_rst_n<i>``             in     async       lane i transmit reset, active low
==========================  =====  ==========  ===================================================

Every reset input must be held asserted for at least 16 ns.

``sd_tx_data<i>`` is zero while lane i's tx domain is in reset. After release
it sends idle codewords until data arrives, always starting at a codeword
boundary.

Clock, reset and scan ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ====================================================================
port                dir    meaning
==================  =====  ====================================================================
``core_clk``        in     1.0 GHz core clock
``core_rst_n``      in     core reset, active low, asserted asynchronously
``cfg_clk``         in     core_clk/2, edge-aligned with core_clk
``cfg_rst_n``       in     AXI4-Lite interface reset, active low, asserted asynchronously
``scan_clk``        in     shift clock, 100 MHz
``scan_mode``       in     1 in scan shift; selects scan_clk at every clock root
``scan_en``         in     1 in scan shift; shifts the chains and opens the clock gates
``scan_in[34:0]``   in     chain inputs: 4i+k is lane i chain k, 32 and 33 the top core chains,
                           34 the top cfg chain
``scan_out[34:0]``  out    chain outputs, numbered as ``scan_in``
==================  =====  ====================================================================

Lane chains 0 and 1 are in the core domain, chain 2 in rx and chain 3 in tx.
In functional mode ``scan_mode`` and ``scan_en`` must be 0.

AXI4-Lite port
~~~~~~~~~~~~~~

The port is an AXI4-Lite slave on cfg_clk with 12-bit byte addresses and
32-bit data: ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

* The slave has one write and one read in progress at most. The write address
  and data channels are accepted independently, in either order. The write
  takes effect once both have been accepted, and its response follows.
* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low while
  ``cfg_rst_n`` or the core domain is in reset.
* Once asserted, ``s_axi_rvalid`` and ``s_axi_bvalid`` stay high with their
  payload until accepted, through a core reset too. Only ``cfg_rst_n`` clears
  them.
* A read or write interrupted by a core reset is answered with SLVERR
  (``2'b10``). An interrupted read returns zero and an interrupted write has no
  effect.
* An access to an unmapped address, or one whose bits 1:0 are not zero, is
  answered with DECERR (``2'b11``). A read returns zero and a write has no
  effect.
* A write with ``s_axi_wstrb`` all zero has no effect and is answered OKAY.
* A write to a read-only register has no effect and is answered OKAY.

Edges are counted in core_clk cycles from edge H, the cfg_clk edge on which the
later of a write's AW and W handshakes takes place. For every register in both
releases, the write strobe reaches the core side on edge H+2, the register is
written or cleared on edge H+3, and ``s_axi_bvalid`` rises on edge H+6. A
read's data is captured on the first cfg_clk edge after its AR handshake, and
shows the value that the register had before that edge. A read captured on
edge H+2 therefore shows the value from before a write, and a read captured on
H+4 or later shows the write.

Registers
---------

Map
~~~

===================  =====================  ======  =============================================
address              name                   access  content
===================  =====================  ======  =============================================
``0x000``            ``ID``                 RO      ``32'h50435331``
``0x004``            ``LANE_ENABLE``        RW      bit i enables lane i; reset 0
``0x008``            ``LOCK_STATUS``        RO      bits 7:0 packet lock, bits 15:8 codeword lock
``0x100 + 0x20*i``   ``CORRECTED<i>``       WC      codewords with one or two symbols corrected
``0x104 + 0x20*i``   ``UNCORRECTABLE<i>``   WC      codewords delivered as uncorrectable
``0x108 + 0x20*i``   ``HEADER_ERRORS<i>``   WC      packets of correctable codewords delivered
                                                    with an invalid header
``0x10C + 0x20*i``   ``LOCK_LOSSES<i>``     WC      codeword lock losses
``0x110 + 0x20*i``   ``PRIM_MISMATCH<i>``   WC      transmit packets whose primitive flags differ
``0x114 + 0x20*i``   ``RX_DELAY<i>``        WC      bits 4:0 minimum, bits 12:8 maximum receive
                                                    delay in core cycles
===================  =====================  ======  =============================================

Every other address is unmapped. Unused register bits read zero.

``LANE_ENABLE`` is written when ``s_axi_wstrb[0]`` is set. A write with any
strobe bit set to a WC register clears it. A read does not clear it.
``LOCK_STATUS`` bits are low for a disabled lane.

Release 1.2 adds one register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The map above is release 1.1's, in which ``0x00C`` is unmapped and answers
DECERR. Release 1.2 maps it, and every other address stays as above:

===================  =====================  ======  =============================================
address              name                   access  content
===================  =====================  ======  =============================================
``0x00C``            ``LOCK_LOST``          RW1C    bit i: a codeword lock loss counted by
                                                    ``LOCK_LOSSES<i>`` since the bit was last
                                                    cleared; bits 31:8 read zero
===================  =====================  ======  =============================================

Bit i is set by every codeword lock loss that ``LOCK_LOSSES<i>`` counts, on
the core_clk edge on which the counter takes it, including a loss that finds
the counter at ``16'hFFFF``. Lock dropped by a
lane's receive reset or by a disable is not a counted loss and sets no bit.
The register lets the link layer find the lanes that lost lock with one read,
and clear them by lane.

* A write with ``s_axi_wstrb[0]`` set clears each bit i for which
  ``s_axi_wdata[i]`` is 1. The other bits keep their values.
* A write with ``s_axi_wstrb[0]`` clear has no effect and is answered OKAY.
  ``s_axi_wdata[31:8]`` and ``s_axi_wstrb[3:1]`` are ignored.
* The bits keep their values while a lane is disabled and can be cleared then.
  A disabled lane takes no lock loss.
* A clear of ``LOCK_LOSSES<i>`` leaves ``LOCK_LOST`` unchanged, and a clear of
  ``LOCK_LOST`` leaves the counters unchanged.
* ``LOCK_LOST`` is reset to zero by the core reset. A reset of ``cfg_rst_n``
  alone, and a lane's receive or transmit reset, leave it unchanged. A write
  whose strobe reached the core side before a cfg reset takes effect, although
  its response is lost, so firmware reads the register again after a cfg reset.

A clear has the edges of every write (see `AXI4-Lite port`_). A loss taken on
edge E is in the register from edge E on.

* A loss taken on edge H+1 or earlier is removed by a clear of its bit.
* A loss taken on edge H+2 or H+3 leaves its bit set, as the counters count an
  event that meets a clear.

A clear removes every loss of its bits taken up to edge H+1, including one
taken after an earlier read. Firmware that writes back only the bits that it
read as 1 never clears a bit that it read as 0.

Requests that meet on ``LOCK_LOST``:

==============================================  ==================================================
requests                                        outcome
==============================================  ==================================================
lock loss on edge H+2 or H+3 of a clear         bit is set
lock loss on the capture edge of a read         read shows the value before the loss
write and read captured on edge H+2             read shows the value before the write
clear of one bit, loss on another               cleared bit is 0, the other bit is set
==============================================  ==================================================

Counters
~~~~~~~~

The counters are 16 bits wide, count on core_clk where the events are, and
stop at ``16'hFFFF``. Their reset value is zero.

* A clear has the edges of every write (see `AXI4-Lite port`_). It removes the
  increments taken up to edge H+1. An increment on H+2 or later is counted
  after it, and ``RX_DELAY<i>`` keeps the delays of codewords on H+2 or later.
* A read returns the counter's value at the core_clk edge that captures the
  read data. An increment at that edge is seen by the next read.

``RX_DELAY<i>`` resets to a minimum of 31 and a maximum of 0. After each
codeword delivered on lane i, the minimum and maximum are updated with the
delay from the lane's elastic-buffer read of packet B to packet A in the port
register. A clear returns both fields to their reset values before the
delays of codewords on H+2 or later are taken. In normal operation both read
22.

Lane enable and disable
~~~~~~~~~~~~~~~~~~~~~~~

To enable lane i, set bit i of ``LANE_ENABLE``. The lane's clocks are ungated,
its three domains are held in reset for 8 cycles of each clock, and the
receive side then starts lock acquisition. ``ltx_ready<i>`` rises at most 40
core cycles after the write response. The receive port delivers the first
packet after codeword lock.

To disable lane i, clear bit i. From edge H+7, one core cycle after
``s_axi_bvalid`` rises, ``ltx_ready<i>`` is low and no packet A is loaded into
``lrx_data<i>``. The top then ignores the lane's outputs, and the lane is reset
and its clocks gated. Codewords of the lane that are still in the top are
dropped. Other lanes are not disturbed.

Order of requests that meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ==================================================
requests                                        outcome
==============================================  ==================================================
counter increment on H+2 or later of a clear    increment is counted after the clear
counter increment and read                      read shows the value before the increment
write and read of one register                  read shows the value before the write
AW and W on different cycles                    write when both have arrived; order is free
two lanes on one bank                           fixed slots: even cycles lane 2k, odd lane 2k+1
read and write of one lane in one bank slot     read wins; write waits at most two slots
eight lanes at the decoder                      round robin; a request waits at most seven cycles
==============================================  ==================================================

