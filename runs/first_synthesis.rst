First synthesis
===============

Both levels were synthesized at full size with ORFS synthesis (Yosys with
read_slang, ABC_AREA = 1, an empty adder map, LVT, RVT and SLVT cells, DFFHQx4
excluded) at commit ``c26f423``, with DEPTH = 8.

Size by level
-------------

==========  ======  =============================  ======
level       cells   standard-cell area (um2)       flops
==========  ======  =============================  ======
pcs_lane    25,037  3,505                          4,564
pcs_tile    50,252  6,497 (lanes and SRAMs out)    9,384
==========  ======  =============================  ======

The tile's count includes the eight lanes and twelve SRAMs as one instance
each. The whole tile is therefore near 8 x 25,037 + 50,240 = 250,500 cells at
synthesis, against the plan's 217,000.

Size by unit
------------

The split below is from a separate hierarchical synthesis with the same
mapping. Flat synthesis optimizes across unit boundaries, so the parts add up
to more than the flat count (29,700 for the lane, 77,000 for the tile).

======================  ======  ======================  ======
lane unit               cells   tile unit               cells
======================  ======  ======================  ======
rx_elastic_buffer       8,741   rs_decoder              32,180
tx_elastic_buffer       8,044   rx_release (8)          18,136
rs_encoder              5,819   packet_buffer (4)       14,450
rx_syndrome             2,680   lane_stats (8)          5,448
tx_packer               1,309   tx_relay (8)            4,760
rx_gearbox              1,224   cfg_regs                2,055
tx_gearbox              684     top-level logic         220
rx_descrambler          611
tx_link_port            354
======================  ======  ======================  ======

DEPTH
-----

DEPTH = 8 gives 25,037 cells a lane, 0.1% from the planned 25,000. Each step of
two in DEPTH adds two receive entries of 151 bits and one transmit codeword of
300 bits, about 600 flops and their read multiplexers, or roughly 1,500 cells,
so DEPTH = 6 or 10 would land near 23,500 or 26,500. DEPTH stays at 8.

The top
-------

The plan gave 17,000 instances for the top and the review re-estimated 20,000
before repeaters. The flat synthesis has 50,240 cells besides the lanes and
SRAMs. The hierarchical split shows where they go: the decoder's
Berlekamp-Massey and Forney pipeline, and the release stages, which hold each
lane's codeword through correction and three registers to the port. The tile
limits plan 34,000 cells and allow 1.5 times that (51,000) at synthesis, so
the top has less than 2% of headroom. This is open: the top is not reduced
yet, and no unit has been cut or padded to reach a size.
