Code coverage
=============

Line and branch coverage of the RTL by the tile testbench was measured with
``signoff run signoff/pcs_lane.toml --only coverage`` and the same for
``pcs_tile``, on the working tree on top of commit ``eca87f1``. The lane is
measured where it stands in the tile bench (``dut.u_lane0``). Both levels were
above the bar of 90% before any change to the bench. The bench was then
extended for the reachable points that no run reached, and the lane and tile
were run again with ``--only lock,design,bench,coverage,mutants``.

A read and a clear of one counter on the same cfg_clk edge could then still
lose an increment. After the fix in ``lane_stats`` (commit ``213a2a7``) and a
bench check for it in ``axi_collide``, both levels were run a third time with
``--only design,bench,coverage,mutants``, on the working tree on top of commit
``2524241``.

Results
-------

=====  ==========================  ===================  ====================
level  run                         lines                branches
=====  ==========================  ===================  ====================
lane   before the bench additions  100% (357 of 357)    98.81% (166 of 168)
lane   after the bench additions   100% (357 of 357)    98.81% (166 of 168)
lane   after the counter fix       100% (357 of 357)    98.81% (166 of 168)
tile   before the bench additions  99.36% (932 of 938)  97.37% (370 of 380)
tile   after the bench additions   100% (938 of 938)    99.47% (378 of 380)
tile   after the counter fix       100% (957 of 957)    99.48% (382 of 384)
=====  ==========================  ===================  ====================

The check's own lines in the last run::

  pcs_lane  lines     100 % (at least 90), 357 of 357 covered
  pcs_lane  branches  98.81 % (at least 90), 166 of 168 covered; not rtl/tx_elastic_buffer.sv:107 (else), rtl/tx_elastic_buffer.sv:96 (else)
  pcs_tile  lines     100 % (at least 90), 957 of 957 covered
  pcs_tile  branches  99.479 % (at least 90), 382 of 384 covered; not rtl/tx_elastic_buffer.sv:107 (else), rtl/tx_elastic_buffer.sv:96 (else)

The fix adds 19 lines and four branches to the tile, all of them reached.

Before the bench additions the tile missed the SLVERR answer to a read cut by a
core reset (``axi_lite_slave``), a clear of ``RX_DELAY`` (``lane_stats``) and
the register lengths of three and four at steps 2 and 3 of the decoder
(``berlekamp_massey_final``).

Bench additions
---------------

Every addition checks against the interface and specification, and all twelve
runs pass, in about 10 s together.

* ``line_errors`` injects, on every lane, syndrome sets with S_0 = S_1 = S_2 = 0
  and S_3 nonzero, with S_0 = S_1 = 0 and S_2 nonzero (with S_3 zero and
  nonzero), and a single error whose S_3 is changed. No pattern of one or two
  symbol errors gives these syndromes, and the register length exceeds two, so
  each codeword must arrive with both headers ``11`` and count in
  ``UNCORRECTABLE`` (Diadem-PCS specification, section Decoder).
* ``reset_core`` issues twelve reads of ``ID`` at 1 ns steps from 4 ns before to
  7 ns after the start of a core reset. Each answer must be OKAY with the ID or
  SLVERR with zero, and at least one read must be cut (Diadem-PCS interface,
  section AXI4-Lite port). Four of the twelve were cut.
* ``lane_enable`` writes ``RX_DELAY4`` without strobes while lanes 4 and 7 are
  disabled, which must leave 22 and 22, then clears ``RX_DELAY4`` with one
  strobe and ``RX_DELAY7`` with all four, which must read 31 and 0, while
  ``RX_DELAY5`` keeps 22 and 22.
* ``axi_collide`` reads and clears ``RX_DELAY`` of running lanes on one edge, at
  0 to 13 cycles after a codeword at the port. The read must return 22 and 22
  and the next read 31 and 0 or 22 and 22, and both outcomes must occur (11
  and 17 of 28).
* ``axi_collide`` also reads and clears ``CORRECTED1`` on one edge, 28 times,
  while every codeword on lane 1 but each sixteenth carries one symbol error.
  Each access starts 0 to 13 core cycles after packet A of a codeword leaves
  the port, once for a packet A loaded with a cfg_clk rising edge and once for
  one loaded between them. The values read, added to the value left after the
  last clear, must equal the number of corrected codewords (Diadem-PCS
  interface, section Counters). Every access must be accepted on one edge, and
  the run of corrected codewords must outlast the sweep. The sweep adds about
  1.1 µs to the run, which now ends at 10.0 µs.

Each new check was seen to fail once on a scratch copy, with the fault switched
on by a plusarg, or for the counter sweep at the port, with ``lane_stats`` as
it was before the fix.

==================================================  ===========  ==========================================================
fault                                               run          failure
==================================================  ===========  ==========================================================
length 0 instead of 3 at step 2 (S_0 = S_1 = 0)     line_errors  codewords delivered with valid headers instead of ``11``
no length change at step 3                          line_errors  codewords delivered with valid headers instead of ``11``
cut read answered as a normal read                  reset_core   no read cut by the core reset
``RX_DELAY`` clear ignored                          lane_enable  RX_DELAY4 after a clear reads 00001616, expected 0000001f
clear without strobes                               lane_enable  RX_DELAY4 after a write without strobes reads 0000001f
``lane_stats`` of commit ``6949017``                axi_collide  lane 1: read 64 and kept 3 of 69 corrected codewords across 28 clears
lane 1 disabled before the counter sweep            axi_collide  lane 1: no codeword at the port for the clear at offset 0
two runs of corrected codewords instead of six      axi_collide  corrected codewords ran out before the end of the port sweep
write data one cycle late in one access             axi_collide  read and clear at the port not accepted on one edge
==================================================  ===========  ==========================================================

A sixth fault, in which a codeword that meets an ``RX_DELAY`` clear in the same
cycle is dropped, passes every run. It moves the boundary between the two
outcomes of the ``axi_collide`` sweep by one cycle, and the interface fixes no
cycle for that boundary, so the bench cannot tell it from a clear that takes
effect one cycle later. This fault was not run again after the counter sweep
was added, which reads only ``CORRECTED1``.

Read and clear of a counter
---------------------------

A variant of the ``axi_collide`` clear sweep in a scratch copy of the bench,
with finer steps and the rx phase of lanes 1 and 3 moved by one core cycle,
failed on the RTL of commit ``6949017``::

  lane 1: read 1 and kept 0 of 2 corrected codewords across a clear
  lane 1: read 0 and kept 0 of 1 corrected codewords across a clear

When a read and a clear of one counter are accepted on the same cfg_clk edge,
the read data is captured on the next cfg_clk edge and the clear reaches the
counter one core cycle after that. An increment applied on the capture edge was
therefore neither returned nor kept, which the Diadem-PCS interface does not
allow (section Counters). The first ``axi_collide`` sweep steps 1.5 ns from the
SerDes sample and never put an increment on that edge, so it passed.

``lane_stats`` now keeps each cycle's increments for one more cycle and loads
them, with those of the current cycle, into a counter that is cleared. A clear
of ``RX_DELAY`` likewise takes the delays sampled in the current and previous
cycles as its new minimum and maximum.

With the ``lane_stats`` of commit ``6949017`` in a scratch copy of the project,
``signoff run signoff/pcs_tile.toml --only bench`` failed ``axi_collide`` alone,
with 32 of 33 items passed::

  port clear sweep: 64 and 3 of 69 corrected codewords read and kept, 28 on one edge
  6901.000 ns: error: lane 1: read 64 and kept 3 of 69 corrected codewords across 28 clears

On the working tree the same run passes::

  port clear sweep: 65 and 4 of 69 corrected codewords read and kept, 28 on one edge

A trace of the counter in a scratch copy of the working tree showed an
increment on the capture edge in two of the 28 accesses. One started at offset
0 after a packet A loaded between cfg_clk edges, the other at offset 13 after a
packet A loaded with a cfg_clk edge, where it meets the next codeword. The
previous RTL lost two increments in the same run.

Mutants
-------

=====  ==========================  ==================  ==================
level  run                         all                 control
=====  ==========================  ==================  ==================
lane   before the bench additions  27 of 30            17 of 20
lane   after the bench additions   28 of 30            17 of 20
lane   after the counter fix       28 of 30            17 of 20
tile   before the bench additions  26 of 30            18 of 20
tile   after the bench additions   26 of 30            18 of 20
tile   after the counter fix       26 of 30            18 of 20
=====  ==========================  ==================  ==================

The figures before the bench additions are those of the run record Bench and
mutants. The bars are 26 of 30 and 14 of 20. In the last runs two drawn mutants
of the tile were proved equivalent and redrawn, and one of the lane (a clock
gate's SE stuck at 0) was set aside by rule. Every mutant drawn in ``lane_stats``, ``cfg_regs`` and
``axi_lite_slave`` was caught. The tile's survivors lie in scan-mode logic, a RAM
write enable, the decoder's pipeline enable, the slip synchronizer of
lane 7 and ``write_return_seen``. The lane's lie in the receive buffer's write
address, the reset of the lane enable, the enable sequencer and ``write_hold``.

Not covered
-----------

The two branches left at both levels are the ``else`` arms of the reset
handshake in ``tx_elastic_buffer`` (lines 96 and 107). They are taken when one
side leaves reset before its reset has crossed to the other clock and come
back. The reset synchronizers stretch a reset pin pulse of 1 ns or 3 ns beyond
that round trip, and the lane enable sequencer holds its resets for eight
cycles, so with both clocks running the arms are never taken. A trace in a
scratch copy showed the write-side arm taken once tx_clk was stopped across a
transmit reset. The read-side arm needs core_clk stopped in the same way. The
specification's clocks run continuously and the bench never stops one. Because
a stopped clock is an input that reaches them, the arms are not excluded.
Mutant survivors on ``write_return_seen`` (tile) and ``write_hold`` (lane) fall
on the same handshake.

No ``[[coverage.exclude]]`` entry was added.

Open
----

The ``RX_DELAY`` half of the ``lane_stats`` fix has no bench check that fails
on the previous RTL. The register reads 22 and 22 before and after every
codeword, and a lane delivers a codeword every 13 or 14 core cycles, so
neither the combined read nor the next one shows whether a delay sampled on
the capture edge was kept. Telling the two apart needs the latency from the
port to the register, which the interface does not give.

Not run: gate-level simulation of the extended bench.
