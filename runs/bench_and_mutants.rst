Bench and mutants
=================

The tile testbench was run under ``signoff run signoff/pcs_tile.toml --only
lock,design,bench`` and then with mutants at both levels.

First bench run
---------------

At commit ``71028f6`` nine of the twelve runs passed. Three failed::

  reset_core   3348.000 ns: error: lane 0 port: packet B missing after packet A
  lane_enable  3148.000 ns: error: lane 4 port: packet B missing after packet A
  line_errors  8833.000 ns: error: UNCORRECTABLE6 reads 00000035, expected 00000034

A core reset or a disable that fell between the two packets of a codeword let
packet A leave without packet B. The release stage now completes an open pair:
once packet A is in the port register, packet B follows through a reset or a
disable. The specification and interface say so.

The codeword that completes a lock loss (the sixteenth nonzero syndrome) was
delivered by the RTL, as the specification states, while the reference model
and the bench dropped it. The model and the bench were corrected to the
specification.

After these changes, at commit ``b35d5a7``, all twelve runs pass::

  bench_rx_packets_per_kcycle=1198.3  bench_tx_dwords_per_kcycle=4800
  bench_max_rx_latency_cycles=22
  bench_serdes_to_port_min_ns=25.334  bench_serdes_to_port_max_ns=26.336

Mutants
-------

=======  ======================  =======================  ======================  =======================
level    all, commit b35d5a7     control, commit b35d5a7  all, commit 1c75565     control, commit 1c75565
=======  ======================  =======================  ======================  =======================
lane     25 of 30                17 of 20                 27 of 30                17 of 20
tile     21 of 30                16 of 20                 26 of 30                18 of 20
=======  ======================  =======================  ======================  =======================

The bars are 26 of 30 and 14 of 20. The survivors pointed at checks the bench
lacked, and each got a directed check in an existing run: packet lock only
after 64 valid headers and codeword lock only after four zero syndromes, on
every lane (bringup_idle); a transmit reset of all eight lanes restarting on one
tx_clk edge (reset_tx); lanes 4 and 7 disabled in mid-traffic (lane_enable);
the lone-packet rule on every lane (odd_stop); decoder results with the lanes
out of step (workload); random data in every dword bit.

Remaining survivors
-------------------

These stay, each judged unobservable at the ports through behaviour that the
specification states:

* a clock gate's SE stuck at 0, and a clock mux select stuck at 0: they differ
  only with scan_en or scan_mode high, which functional mode forbids;
* the receive buffer's storage reset, the lane's copy of the enable losing its
  reset, and the buffers' cross-domain reset handshakes (the two sides are
  always reset together by the lane's own resets, so each path is redundant
  with another);
* the hold counts of the lane enable sequencer changing by a few cycles: the
  specification bounds only the time to ``ltx_ready`` (40 cycles);
* the decoder's clock gate enable stuck at 1 and a lane's receive gate never
  closing: the clock runs more, which costs only power;
* an SRAM write enable stuck at 1: the slot overwritten is the one just read,
  and it is written again before its next read;
* a lane's slip synchronizer inverted: the spurious slip falls on the first
  header after a reset, which slips in any case.

A transmit reset pulse of 0.3 or 0.6 ns during full-rate traffic was seen to
mix the dwords of two groups. The specification now requires every reset to be
held for at least 16 ns, and the bench does not apply shorter pulses.

Not run: gate-level simulation and coverage.
