Code coverage
=============

Line and branch coverage of the RTL by the tile testbench was measured with
``signoff run signoff/pcs_lane.toml --only coverage`` and the same for
``pcs_tile``, on the working tree on top of commit ``eca87f1``. The lane is
measured where it stands in the tile bench (``dut.u_lane0``). Both levels were
above the bar of 90% before any change to the bench. The bench was then
extended for the reachable points that no run reached, and the lane and tile
were run again with ``--only lock,design,bench,coverage,mutants``.

Results
-------

=====  ====================  ==================  ====================  ==================
level  lines, before         branches, before    lines, after          branches, after
=====  ====================  ==================  ====================  ==================
lane   100% (357 of 357)     98.81% (166/168)    100% (357 of 357)     98.81% (166/168)
tile   99.36% (932 of 938)   97.37% (370/380)    100% (938 of 938)     99.47% (378/380)
=====  ====================  ==================  ====================  ==================

The check's own lines after the change::

  pcs_lane  lines     100 % (at least 90), 357 of 357 covered
  pcs_lane  branches  98.81 % (at least 90), 166 of 168 covered; not rtl/tx_elastic_buffer.sv:107 (else), rtl/tx_elastic_buffer.sv:96 (else)
  pcs_tile  lines     100 % (at least 90), 938 of 938 covered
  pcs_tile  branches  99.474 % (at least 90), 378 of 380 covered; not rtl/tx_elastic_buffer.sv:107 (else), rtl/tx_elastic_buffer.sv:96 (else)

Before the change the tile missed the SLVERR answer to a read cut by a core
reset (``axi_lite_slave``), a clear of ``RX_DELAY`` (``lane_stats``) and the
register lengths of three and four at steps 2 and 3 of the decoder
(``berlekamp_massey_final``).

Bench additions
---------------

Every addition checks against the interface and specification, and all twelve
runs still pass, in about 10 s together.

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

Each new check was seen to fail once on a scratch copy of the RTL with the
fault switched on by a plusarg.

==================================================  ===========  ==========================================================
fault                                               run          failure
==================================================  ===========  ==========================================================
length 0 instead of 3 at step 2 (S_0 = S_1 = 0)     line_errors  codewords delivered with valid headers instead of ``11``
no length change at step 3                          line_errors  codewords delivered with valid headers instead of ``11``
cut read answered as a normal read                  reset_core   no read cut by the core reset
``RX_DELAY`` clear ignored                          lane_enable  RX_DELAY4 after a clear reads 00001616, expected 0000001f
clear without strobes                               lane_enable  RX_DELAY4 after a write without strobes reads 0000001f
==================================================  ===========  ==========================================================

A sixth fault, in which a codeword that meets an ``RX_DELAY`` clear in the same
cycle is dropped, passes every run. It moves the boundary between the two
outcomes of the ``axi_collide`` sweep by one cycle, and the interface fixes no
cycle for that boundary, so the bench cannot tell it from a clear that takes
effect one cycle later.

Mutants
-------

=====  ==================  ======================  ==================  ======================
level  all, before         control, before         all, after          control, after
=====  ==================  ======================  ==================  ======================
lane   27 of 30            17 of 20                28 of 30            17 of 20
tile   26 of 30            18 of 20                26 of 30            18 of 20
=====  ==================  ======================  ==================  ======================

The figures before are those of the run record Bench and mutants. The bars are
26 of 30 and 14 of 20.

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

A variant of the ``axi_collide`` clear sweep in a scratch copy of the bench,
with finer steps and the rx phase of lanes 1 and 3 moved by one core cycle,
failed::

  lane 1: read 1 and kept 0 of 2 corrected codewords across a clear
  lane 1: read 0 and kept 0 of 1 corrected codewords across a clear

When a read and a clear of one counter are accepted on the same cfg_clk edge,
the read data is captured on the next cfg_clk edge and the clear reaches the
counter one core cycle after that. An increment that reaches the counter on
the capture edge is therefore neither returned nor kept, which the
Diadem-PCS interface does not allow (section Counters). The committed
sweep never puts an increment on that edge, so ``axi_collide`` passes. The
variant was not added to the bench.

Not run: gate-level simulation of the extended bench.
