# release 1.2: the LOCK_LOST register as a functional ECO on release 1.1's routed tile (eco/stage.sh)
ECO_BUILD = build/pcs_tile_lock_lost

.PHONY: eco-source eco-synth eco-edit eco-check eco-final eco eco-scripts eco-signoff

eco-source:
	eco/stage.sh source

eco-synth: eco-source
	$(MAKE) -f flow/Makefile LEVEL=pcs_lane abstract
	eco/stage.sh synth

# the frozen tile is rebuilt by its own flow first
eco-edit: eco-synth
	$(MAKE) -f flow/Makefile LEVEL=pcs_tile final
	eco/stage.sh edit

eco-check: eco-edit
	eco/stage.sh check

eco-final: eco-check
	eco/stage.sh final

eco: eco-final

# the project's own checks of the tile, on the ECO tile; the lanes are the release's
ECO_CHECKS = eco-scan-shift eco-reset-sim eco-gray-buses eco-slvt-share eco-utilization eco-clock-tree eco-flat-timing \
  eco-fault-scan-order
ECO_WORK = build/scripts/eco

.PHONY: $(ECO_CHECKS)

eco-scripts:
	$(call run_checks,$(ECO_CHECKS),$(ECO_WORK)/checks)

# the frozen chains as stitched at placement, with the new registers where the ECO stitched them
eco-scan-shift:
	scripts/scan_shift.py --level pcs_tile --netlist $(TILE_PLACE_DB) --stitch-log $(TILE_STITCH_LOG) \
	  --work $(ECO_WORK)/scan_shift_place
	eco/chains.py --frozen $(ECO_WORK)/scan_shift_place/chains.txt --stitched $(ECO_BUILD)/chain.txt \
	  --order $(ECO_BUILD)/chains_expected.txt --lengths $(ECO_BUILD)/chain_lengths.txt
	scripts/scan_shift.py --level pcs_tile --netlist $(ECO_BUILD)/6_final.v --stitch-log $(ECO_BUILD)/chain_lengths.txt \
	  --order $(ECO_BUILD)/chains_expected.txt --describe $(ECO_BUILD)/scan_chains.txt --work $(ECO_WORK)/scan_shift

# the ECO netlist against the frozen chain order, which lacks the new registers, must fail
eco-fault-scan-order:
	$(call expect_failure,scripts/scan_shift.py --level pcs_tile --netlist $(ECO_BUILD)/6_final.v \
	  --order $(ECO_WORK)/scan_shift_place/chains.txt --work $(ECO_WORK)/fault_scan_order,scan_shift,order differs,eco_scan_order)

eco-reset-sim:
	scripts/reset_sim.py --design $(ECO_BUILD)/design.json --work $(ECO_WORK)/reset_sim

eco-gray-buses:
	scripts/gray_buses.tcl --level pcs_tile --db $(LANE_FINAL_DB) --spef $(LANE_SPEF)

eco-slvt-share:
	scripts/slvt_share.py $(ECO_BUILD)/6_final.odb

eco-utilization:
	scripts/utilization.tcl --level pcs_tile --db $(ECO_BUILD)/6_final.odb --floorplan $(TILE_FLOORPLAN_DB) --registers $(TILE_PLACED_REGISTERS)

eco-clock-tree:
	scripts/clock_tree.tcl --tile-netlist $(ECO_BUILD)/6_final.v --tile-spef $(ECO_BUILD)/6_final.spef \
	  --lane-netlist $(LANE_FINAL_V) --lane-spef $(LANE_SPEF) --work $(ECO_WORK)/clock_tree

eco-flat-timing:
	scripts/flat_timing.tcl --tile-netlist $(ECO_BUILD)/6_final.v --tile-spef $(ECO_BUILD)/6_final.spef \
	  --lane-netlist $(LANE_FINAL_V) --lane-spef $(LANE_SPEF) --port-db $(ECO_BUILD)/6_final.odb --work $(ECO_WORK)/flat_timing

# the hand-off of release 1.2: the ECO tile with the release's lane
.PHONY: handoff
handoff:
	eco/handoff.sh HANDOFF_RUN=$(HANDOFF_RUN)

eco-synth-only:
	eco/stage.sh source
	eco/stage.sh synth

# the frozen check's allowances for the cells that the ECO removed, from its last run
eco-removed:
	cp $(ECO_BUILD)/removed.toml signoff/pcs_tile_lock_lost_removed.toml

# the register bench of the patched copy: lane statistics and registers alone, which reach a lock loss with
# the counter at 16'hFFFF, 65,535 losses that the tile bench can't simulate in its time
eco-register-bench: eco-source
	cd $(ECO_BUILD)/src && verilator --binary --timing --timescale 1ns/1ps -j 4 --output-split 500 -Wno-fatal -Wno-lint -Wno-style -Irtl \
	  --top-module lock_lost_tb --Mdir build/lock_lost_tb -o lock_lost_tb \
	  rtl/pcs_pkg.sv rtl/lane_stats.sv rtl/axi_lite_slave.sv rtl/cfg_regs.sv tb/lock_lost_tb.sv > build/lock_lost_tb.log 2>&1 \
	  || { tail -n 20 build/lock_lost_tb.log; echo "FAIL eco-register-bench: the bench did not build"; exit 1; }
	cd $(ECO_BUILD)/src && build/lock_lost_tb/lock_lost_tb > build/lock_lost_tb.run.log 2>&1; status=$$?; \
	  tail -n 5 build/lock_lost_tb.run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' build/lock_lost_tb.run.log || grep -q 'BENCH FAIL' build/lock_lost_tb.run.log; then \
	    echo "FAIL eco-register-bench: see $(ECO_BUILD)/src/build/lock_lost_tb.run.log"; exit 1; fi
