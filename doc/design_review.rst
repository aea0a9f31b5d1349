Diadem-PCS design review
========================

The plan of Diadem-PCS was reviewed twice before design work began. Both
reviews worked concrete cases through the plan on paper, and nothing was
simulated or built at the time. Every finding below was fixed in the plan,
which is now the specification, and no requirement was eased to close one.

The last column names the testbench test or check that covers the fix and its
result in the release run (run record Release 1.0). A test named there ran in
the whole sign-off runs of both levels: at RTL (``bench``), and at gate level
on the synthesized and on the final netlist from four initial states
(``gatesim``). Every one of the twelve tests passed in all three forms at both
levels. The findings that rest on layout name the check and its figure.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 34 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, and result
   * - 1
     - On an idle line, packet lock can settle at a wrong bit offset that
       codeword lock never leaves. About 37 of the 149 wrong offsets carry
       valid headers (``01`` or ``10``) in every packet, and slipping from a
       random start reaches one of them first about 97% of the time. A swap of
       the pair tag cannot move the bit offset.
     - serious
     - After packet lock, 16 nonzero syndromes in a row mean that both pair
       phases have failed. Packet lock is then dropped and the offset slips by
       one bit. With codeword lock, 16 nonzero syndromes in a row drop both
       locks.
     - ``bringup_idle``: passes
   * - 2
     - With bank reads issued at grant, the staged codeword is overwritten at
       line rate. Codeword n is staged in cycles 5 to 7 but released in cycles
       20 and 21, and codeword n+1, granted in cycle 17, overwrites it.
     - serious
     - The two reads of a codeword are issued in the lane's slots at fixed
       offsets just before release, and a read always wins its slot. A write
       that meets a read waits in a one-entry buffer for at most two slots.
       Each lane stages one codeword.
     - ``workload`` (all lanes at line rate) and ``ppm_fast``: pass, with
       1,198.3 packets and 4,800 dwords per 1,000 cycles and no buffer
       overflow
   * - 3
     - The 500 ps output budget of the link ports was read against the full
       core_clk insertion. Insertion (550 ps) and clock-to-Q (72 ps) alone
       exceed the 470 ps left in the cycle, and the path to the pin missed by
       about 200 ps.
     - serious
     - Port budgets count from the mean clock arrival at the port registers,
       and every port register must be within 30 ps of that mean. The core_clk
       insertion is split as 250 ps of tile trunk, 250 ps inside a lane and
       500 ps to the top's registers.
     - Tile sign-off timing of the port budgets, and its port register skew
       (``clocks:port_skew``): pass; the project's clock-tree check of
       core_clk skew over the nine blocks at SS and FF: passes
   * - 4
     - The top strip was too low for the wires crossing its center. About 864
       wires cross the cut beside the decoder, and with a 35 um strip and an
       SRAM bank on the cut, M4 and M6 would be 83% to over 100% used.
     - serious
     - The strip height is set by the worst cut at about 55% track use with no
       SRAM on it, which gives about 50 um. The banks stand clear of the center
       cut and the die is near 566 by 144 um.
     - Tile global route: 0 overflow, at most 22.9% of M4's tracks used.
       The strip came out at 64.2 um and the die at 621.7 by 171.3 um,
       since the top grew past its plan
   * - 5
     - A lane disabled by closing its clock gates, with synchronous resets
       behind them, freezes its outputs and is never reset.
     - serious
     - Disabling a lane is a reset. Each gate's enable is the lane enable or
       that domain's reset. The resets are asserted before the gates close and
       held for 8 cycles of each clock after they open. The top masks the
       lane's valid and ready with its own copy of the enable.
     - ``lane_enable``: passes
   * - 6
     - A transmit reset between the two packets of a codeword misframes the
       lane. With one packet per buffer entry, packet B lands in slot 0 after
       the reset is released.
     - serious
     - A transmit buffer entry holds a whole codeword and is written in one
       cycle. A tx reset flushes the whole transmit path.
     - ``reset_tx``: passes
   * - 7
     - Error counters on cfg_clk miss events that last one core cycle, about
       half of them.
     - moderate
     - The counters run on core_clk and are read synchronously from cfg_clk.
     - ``line_errors`` and ``axi_collide``: pass
   * - 8
     - The receive latency could not be observed by the testbench and was not
       constant to the cycle.
     - moderate
     - Each lane has a minimum and a maximum receive delay register (buffer
       read to port), read over AXI4-Lite. The constant delay is claimed for
       the FEC part only. The SerDes-to-port delay follows the rx_clk phase,
       and the specification states its range (25.3 to 26.4 ns).
     - Every testbench run: ``bench_rx_latency_cycles`` 22, SerDes to port
       25.334 to 26.336 ns; the hand-off's receive latency report gives 22
       cycles on every lane at each far-end offset
   * - 9
     - The plan allowed 17,000 top instances, while the listed units need about
       20,000 before repeaters and hold buffers.
     - moderate
     - The top is estimated again unit by unit at the first synthesis. Nothing
       is padded and no function is cut.
     - Cell report of the first synthesis (run record First synthesis): the
       top has 50,534 cells at synthesis, and the specification's size
       section gives the estimate by unit
   * - 10
     - The rx insertion target of 150 ps contradicted the 350 ps of the clock
       table and would not have removed the hold fix. The 60 ps input hold
       needs about 118 ps of data delay even at 150 ps.
     - moderate
     - The rx and tx insertion is 200 to 350 ps. The 30 SerDes receive inputs
       get delay cells of about the insertion, checked at the fast corner.
       Setup has about 1.1 ns of room at the slow corner.
     - Lane sign-off hold at FF, which times the ``sd_rx_data`` inputs with
       the rest: passes
   * - 11
     - If the link layer stops after an odd number of packets, the lone packet
       can wait in the packer without bound.
     - minor
     - When the transmit buffer is empty and the packer holds a complete
       packet and no dword of the next, the packet is paired with an idle
       packet and sent.
     - ``odd_stop``: passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 34 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, and result
   * - 12
     - A tx reset or a lane disable inside a group of four misaligns every
       later transmit packet. The packer starts counting again while the link
       layer carries on mid-group, and primitives then go out as data.
     - serious
     - The top counts the dwords accepted at each tile port modulo four and
       keeps the count through a tx reset or a disable. Once the lane's
       transmit path is flushed, the relay is flushed too and the dwords that
       complete the interrupted group are discarded.
     - ``reset_tx`` and ``lane_enable``: pass
   * - 13
     - The uncorrectable test compared the root count with the degree of
       Lambda and passed some corrupt codewords as good. A four-symbol error
       with S_0 = s and S_1 = S_2 = S_3 = 0 gives degree 0 and no roots. About
       2.6e-5 of three-symbol errors give degree 1 and one root with a
       register length of 2.
     - serious
     - A codeword is uncorrectable when the root count differs from the
       Berlekamp-Massey register length, or that length exceeds 2. Both
       syndrome patterns are directed tests.
     - ``line_errors`` and the reference model's tests (``make ci``): pass
   * - 14
     - The asynchronous assertion of a reset reached the data inputs of
       running flops with synchronous reset. A reset falling just before a
       core_clk edge could reset some flops and not others, and the lane's
       ready could go metastable.
     - serious
     - The output of every reset synchronizer passes two more flops without
       asynchronous clear before it reaches a functional flop or a clock-gate
       enable. Assertion is then synchronous as well as release.
     - Sign-off crossing check of the reset scheme (synchronizer structure)
       at both levels, the four reset tests and the project's four-state
       reset simulation: pass. RTL simulation cannot show the hazard itself.
   * - 15
     - A core reset on its own withdrew a pending AXI4-Lite response, with
       RVALID falling before the handshake.
     - serious
     - A core reset lowers only AWREADY, WREADY and ARREADY. RVALID and BVALID
       stay high with their payload until accepted, and a request that the
       reset interrupted is answered with SLVERR.
     - ``reset_core``: passes
   * - 16
     - Nothing kept an unlocked lane from delivering noise as good packets.
       Random syndromes give about 31,000 false corrections a second, a
       quarter of them with two valid headers.
     - serious
     - A lane sends packets and syndromes only while codeword lock is held,
       starting at a codeword boundary.
     - ``bringup_idle`` (a lane enabled with random SerDes data delivers
       nothing): passes

Finding 16 is rated serious because packets built from noise reach the link
layer as good data.

Release 1.2 review
------------------

Release 1.2 adds the ``LOCK_LOST`` register (Diadem-PCS interface, Release
1.2 adds one register) as a functional change on release 1.1's routed tile.
The change was reviewed before its layout work from the requirements, the
specification and the RTL and interface change alone. The review worked the
cases through the RTL cycle by cycle and showed each finding in a unit
simulation of ``cfg_regs`` and the eight ``lane_stats`` blocks. The
cases that showed no fault are listed below the table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 34 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, and result
   * - 17
     - ``axi_collide`` still read ``0x00C`` among its unmapped addresses and
       expected DECERR, so the bench failed on the change, and no run read
       ``LOCK_LOST``. A change in which the bit was never set passed four
       runs.
     - serious
     - The unmapped list takes ``0x00E`` in place of ``0x00C``. Seven runs
       gained ``LOCK_LOST`` cases written from the interface text, every run
       compares the register at its end, and a register bench covers the
       saturated counter.
     - All twelve runs and the register bench (run record Release 1.2)
   * - 18
     - The text said that a clear never removes a loss that a read on or before
       the write's edge did not show. A read captured at edge 426, a loss at
       428 and a clear whose strobe rose at 438 left the bit clear, with the
       loss shown by no read.
     - moderate
     - The text now says that a clear removes every loss of its bits up to one
       core cycle after the write takes effect, and that firmware that writes
       back only the bits that it read as 1 never clears a bit that it read as
       0.
     - ``axi_collide`` (read and clear on one edge across a loss) and the
       register bench's sweep of the loss over 16 core cycles
   * - 19
     - The text gave no edge on which a write takes effect or a read is
       captured. With AW and W accepted on edge H the clear lands on H+3,
       while a reader of the AXI4-Lite section would expect losses on H and
       H+1 to survive.
     - moderate
     - The text counts edges from the later handshake: strobe on H+2, clear
       on H+3, response on H+6, read data on the first cfg_clk edge after the
       AR handshake. The order of requests gives each case by edge.
     - Register bench edge sweep, on both cfg_clk phases
   * - 20
     - A write whose strobe had reached the core side before a cfg reset took
       effect, and its response was lost. The cfg reset row reads as if
       outstanding transfers had no effect.
     - minor
     - The text states it, as for ``LANE_ENABLE`` in release 1.1, and asks
       firmware to read the register again after a cfg reset.
     - Shown in the review's unit simulation only; no bench run cuts a clear
       with the cfg reset
   * - 21
     - The map said bit i shows that lane i lost codeword lock. A receive
       reset or a disable of a locked lane drops lock without a counted loss
       and sets no bit.
     - minor
     - The map now says a loss counted by ``LOCK_LOSSES<i>``, and the text
       says that lock dropped by a receive reset or a disable sets no bit.
     - ``reset_rx`` and ``lane_enable``
   * - 22
     - The core reset rows of the specification and of the integration notes
       did not name the new register.
     - minor
     - Both rows name ``LOCK_LOST`` as release 1.2's.
     - ``reset_core``

The cases that showed no fault: a loss on each core edge around a clear; the
read in the cycle of a loss; a write and a read of ``0x00C`` on one edge;
strobes of ``4'hE`` and ``4'h0``; reads and writes of the neighbouring
addresses (``0x008``, ``0x00D`` to ``0x010``, ``0x01C``, ``0x20C``, ``0x80C``);
a loss at a saturated counter; a disabled lane and its clock gate, since
``lane_stats`` and ``cfg_regs`` run on the ungated core clock; each reset alone
(core, cfg, a lane's receive and transmit resets) and an access in the first
cycle after each; a core reset that cuts a write; and the scan effect of eight
more flops on a top core chain. The testbench was written from the interface
text by its own author, who found one more gap: the text did not say that the
bit and the counter take a loss on the same edge, which it now says.
