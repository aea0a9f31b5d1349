# checks beyond those of the signoff command, run on the final results
# every path below can be overridden on the command line

# flow results
LANE_FLOORPLAN_DB ?= build/pcs_lane/floorplan.odb
LANE_PLACE_DB ?= build/pcs_lane/place.odb
LANE_CTS_DB ?= build/pcs_lane/cts.odb
LANE_FINAL_DB ?= build/pcs_lane/6_final.odb
LANE_FINAL_V ?= build/pcs_lane/6_final.v
LANE_SPEF ?= build/pcs_lane/6_final.spef
LANE_STITCH_LOG ?= build/pcs_lane/orfs/logs/asap7/pcs_lane/base/3_3_place_gp.log
TILE_FLOORPLAN_DB ?= build/pcs_tile/floorplan.odb
TILE_PLACE_DB ?= build/pcs_tile/place.odb
TILE_FINAL_DB ?= build/pcs_tile/6_final.odb
TILE_FINAL_V ?= build/pcs_tile/6_final.v
TILE_SPEF ?= build/pcs_tile/6_final.spef
TILE_STITCH_LOG ?= build/pcs_tile/orfs/logs/asap7/pcs_tile/base/3_3_place_gp.log
TILE_PLACED_REGISTERS ?= build/pcs_tile/placed_registers.txt

SCRIPT_CHECKS = scripts-scan-shift-lane scripts-scan-shift-tile scripts-reset-sim scripts-gray-buses-lane \
  scripts-gray-buses-tile scripts-slvt-share-lane scripts-slvt-share-tile scripts-utilization-lane \
  scripts-utilization-tile scripts-clock-tree scripts-flat-timing
FAULT_CHECKS = faults-scan-shift-rx-mux faults-scan-shift-no-lockup faults-reset-sim faults-gray-buses \
  faults-gray-buses-parasitics faults-slvt-share faults-utilization faults-utilization-sram faults-utilization-register faults-clock-tree faults-clock-tree-inverted \
  faults-clock-tree-parasitics faults-clock-tree-lane-pin faults-flat-timing faults-flat-timing-routed

.PHONY: signoff record scripts-signoff scripts-faults $(SCRIPT_CHECKS) $(FAULT_CHECKS)

# both levels to GDS, a whole sign-off run of each under the release bars and the project's own checks,
# summed up in build/signoff/summary.txt
signoff:
	scripts/full_signoff.sh

# a whole sign-off run of each level and of the ECO tile on what is built, renewing its rows of
# runs/signoff.csv, after a change that moves the figures; the lane's first, since the tiles' check 'levels'
# reads its report
record:
	signoff run signoff/pcs_lane.toml --record
	signoff run signoff/pcs_tile.toml --record
	signoff run signoff/pcs_tile_lock_lost.toml --record

# Every check runs even when an earlier one fails, and the target fails at the end if any did.
# A check passes only when it exits 0 and its last verdict line is a PASS.
define run_checks
	@mkdir -p $(2); rm -f $(2)/results.txt; failed=""; \
	for check in $(1); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $(2)/$$check.log 2>&1; status=$$?; \
	  cat $(2)/$$check.log; \
	  verdict=$$(grep -E '^(PASS|FAIL) ' $(2)/$$check.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$${verdict%% *}" = PASS ]; then \
	    echo "pass  $$check  $$verdict" >> $(2)/results.txt; \
	  else \
	    failed="$$failed $$check"; \
	    echo "FAIL  $$check  $${verdict:-no verdict, see $(2)/$$check.log}" >> $(2)/results.txt; \
	  fi; \
	done; \
	cat $(2)/results.txt; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

scripts-signoff:
	$(call run_checks,$(SCRIPT_CHECKS),build/scripts/checks)

# the chains as stitched at placement are the order that the final netlist must keep; the chain-order
# file for test (build/LEVEL/scan_chains.txt) is written from the final netlist once every chain shifts
scripts-scan-shift-lane:
	scripts/scan_shift.py --level pcs_lane --netlist $(LANE_PLACE_DB) --stitch-log $(LANE_STITCH_LOG) \
	  --work build/scripts/scan_shift/pcs_lane_place
	scripts/scan_shift.py --level pcs_lane --netlist $(LANE_FINAL_V) --stitch-log $(LANE_STITCH_LOG) \
	  --order build/scripts/scan_shift/pcs_lane_place/chains.txt --describe build/pcs_lane/scan_chains.txt

scripts-scan-shift-tile:
	scripts/scan_shift.py --level pcs_tile --netlist $(TILE_PLACE_DB) --stitch-log $(TILE_STITCH_LOG) \
	  --work build/scripts/scan_shift/pcs_tile_place
	scripts/scan_shift.py --level pcs_tile --netlist $(TILE_FINAL_V) --stitch-log $(TILE_STITCH_LOG) \
	  --order build/scripts/scan_shift/pcs_tile_place/chains.txt --describe build/pcs_tile/scan_chains.txt

scripts-reset-sim:
	scripts/reset_sim.py

scripts-gray-buses-lane:
	scripts/gray_buses.tcl --level pcs_lane --db $(LANE_FINAL_DB) --spef $(LANE_SPEF)

# the buses lie inside the hardened lane, so the lane's routed figures stand for all eight copies
scripts-gray-buses-tile:
	scripts/gray_buses.tcl --level pcs_tile --db $(LANE_FINAL_DB) --spef $(LANE_SPEF)

scripts-slvt-share-lane:
	scripts/slvt_share.py $(LANE_FINAL_DB)

scripts-slvt-share-tile:
	scripts/slvt_share.py $(TILE_FINAL_DB)

scripts-utilization-lane:
	scripts/utilization.tcl --level pcs_lane --db $(LANE_FINAL_DB) --floorplan $(LANE_FLOORPLAN_DB)

scripts-utilization-tile:
	scripts/utilization.tcl --level pcs_tile --db $(TILE_FINAL_DB) --floorplan $(TILE_FLOORPLAN_DB) --registers $(TILE_PLACED_REGISTERS)

scripts-clock-tree:
	scripts/clock_tree.tcl --tile-netlist $(TILE_FINAL_V) --tile-spef $(TILE_SPEF) \
	  --lane-netlist $(LANE_FINAL_V) --lane-spef $(LANE_SPEF)

scripts-flat-timing:
	scripts/flat_timing.tcl --tile-netlist $(TILE_FINAL_V) --tile-spef $(TILE_SPEF) \
	  --lane-netlist $(LANE_FINAL_V) --lane-spef $(LANE_SPEF) --port-db $(TILE_FINAL_DB)

# each check must fail on its deliberate bad input from tests/faults, and for the planted reason
FAULT_WORK ?= build/scripts/faults

define expect_failure
	@mkdir -p $(FAULT_WORK); \
	if $(1) > $(FAULT_WORK)/$(4).log 2>&1; then \
	  echo "FAIL $@: the bad input passed, see $(FAULT_WORK)/$(4).log"; exit 1; \
	elif grep -q '^FAIL $(2): .*$(3)' $(FAULT_WORK)/$(4).log; then \
	  echo "PASS $@: failed as planted, $$(grep '^FAIL ' $(FAULT_WORK)/$(4).log | tail -1)"; \
	else \
	  echo "FAIL $@: the bad input failed for another reason, see $(FAULT_WORK)/$(4).log"; exit 1; \
	fi
endef

scripts-faults:
	$(call run_checks,$(FAULT_CHECKS),$(FAULT_WORK)/checks)

faults-scan-shift-rx-mux:
	$(call expect_failure,scripts/scan_shift.py --level pcs_lane --netlist tests/faults/scan_shift_rx_mux.v \
	  --work $(FAULT_WORK)/scan_shift_rx_mux,scan_shift,chain 2: cycle,scan_shift_rx_mux)

faults-scan-shift-no-lockup:
	$(call expect_failure,scripts/scan_shift.py --level pcs_lane --netlist tests/faults/scan_shift_no_lockup.v \
	  --work $(FAULT_WORK)/scan_shift_no_lockup,scan_shift,without a lockup latch,scan_shift_no_lockup)

faults-reset-sim:
	$(call expect_failure,scripts/reset_sim.py --replace rtl/tx_gearbox.sv=tests/faults/reset_sim_tx_gearbox.sv \
	  --work $(FAULT_WORK)/reset_sim,reset_sim,sd_tx_data,reset_sim)

faults-gray-buses:
	$(call expect_failure,scripts/gray_buses.tcl --db $(LANE_PLACE_DB) --estimate \
	  --sdc tests/faults/gray_buses_long_wire.sdc,gray_buses,rx_elastic_buffer write_gray,gray_buses)

# parasitics that leave nets out must stop a timing check before it measures anything
faults-gray-buses-parasitics:
	@mkdir -p $(FAULT_WORK); FAULT_DB=$(LANE_CTS_DB) FAULT_OUT=$(FAULT_WORK)/gray_buses_partial \
	  openroad -no_init -no_splash -exit tests/faults/partial_parasitics.tcl > $(FAULT_WORK)/gray_buses_partial.log 2>&1 \
	  || { echo "FAIL $@: the partial parasitics could not be written, see $(FAULT_WORK)/gray_buses_partial.log"; exit 1; }
	$(call expect_failure,scripts/gray_buses.tcl --db $(LANE_CTS_DB) --spef $(FAULT_WORK)/gray_buses_partial.spef,gray_buses,no or partial parasitics,gray_buses_parasitics)

faults-slvt-share:
	$(call expect_failure,scripts/slvt_share.py tests/faults/slvt_share_netlist.v,slvt_share,SLVT share,slvt_share)

faults-utilization:
	@mkdir -p $(FAULT_WORK); FAULT_DB=$(LANE_PLACE_DB) FAULT_OUT=$(FAULT_WORK)/lane_m7.odb \
	  openroad -no_init -no_splash -exit tests/faults/utilization_m7_strap.tcl > $(FAULT_WORK)/lane_m7.log 2>&1 \
	  || { echo "FAIL $@: the M7 strap could not be added, see $(FAULT_WORK)/lane_m7.log"; exit 1; }
	$(call expect_failure,scripts/utilization.tcl --level pcs_lane --db $(FAULT_WORK)/lane_m7.odb --unrouted,utilization,above M6,utilization)

# an SRAM mirrored on the final tile, its pins turned away from its cells
faults-utilization-sram:
	@mkdir -p $(FAULT_WORK); FAULT_DB=$(TILE_FINAL_DB) FAULT_OUT=$(FAULT_WORK)/tile_mirrored.odb \
	  openroad -no_init -no_splash -exit tests/faults/utilization_mirrored_sram.tcl > $(FAULT_WORK)/tile_mirrored.log 2>&1 \
	  || { echo "FAIL $@: the SRAM could not be mirrored, see $(FAULT_WORK)/tile_mirrored.log"; exit 1; }
	$(call expect_failure,scripts/utilization.tcl --level pcs_tile --db $(FAULT_WORK)/tile_mirrored.odb,utilization,SRAMs with pins away from their logic 1 of 12,utilization_sram)

faults-clock-tree:
	$(call expect_failure,scripts/clock_tree.tcl --level pcs_lane --estimate --lane-db $(LANE_CTS_DB) \
	  --work $(FAULT_WORK)/clock_tree --sdc tests/faults/clock_tree_slow_cells.sdc,clock_tree,insertion,clock_tree)

faults-clock-tree-inverted:
	$(call expect_failure,scripts/clock_tree.tcl --level pcs_lane --estimate --lane-db $(LANE_CTS_DB) \
	  --work $(FAULT_WORK)/clock_tree_inverted --sdc tests/faults/clock_tree_inverted_branch.sdc,clock_tree,tx_clk has no arrival,clock_tree_inverted)

faults-clock-tree-parasitics:
	@mkdir -p $(FAULT_WORK); FAULT_DB=$(LANE_CTS_DB) FAULT_OUT=$(FAULT_WORK)/clock_tree_partial \
	  openroad -no_init -no_splash -exit tests/faults/partial_parasitics.tcl > $(FAULT_WORK)/clock_tree_partial.log 2>&1 \
	  || { echo "FAIL $@: the partial parasitics could not be written, see $(FAULT_WORK)/clock_tree_partial.log"; exit 1; }
	$(call expect_failure,scripts/clock_tree.tcl --level pcs_lane --lane-netlist $(FAULT_WORK)/clock_tree_partial.v \
	  --lane-spef $(FAULT_WORK)/clock_tree_partial.spef,clock_tree,no or partial parasitics,clock_tree_parasitics)

# the tile's trunk inverted where it drives one lane's clock pin
faults-clock-tree-lane-pin:
	$(call expect_failure,scripts/clock_tree.tcl --tile-netlist $(TILE_FINAL_V) --tile-spef $(TILE_SPEF) \
	  --lane-netlist $(LANE_FINAL_V) --lane-spef $(LANE_SPEF) --work $(FAULT_WORK)/clock_tree_lane_pin \
	  --sdc tests/faults/clock_tree_lane_pin_inverted.sdc,clock_tree,core_clk has no arrival at the pin of u_lane5,clock_tree_lane_pin)

# a transmit port register moved away from its pins on the final tile
faults-utilization-register:
	@mkdir -p $(FAULT_WORK); FAULT_DB=$(TILE_FINAL_DB) FAULT_REGISTERS=$(TILE_PLACED_REGISTERS) FAULT_OUT=$(FAULT_WORK)/tile_far_register.odb \
	  openroad -no_init -no_splash -exit tests/faults/utilization_far_register.tcl > $(FAULT_WORK)/tile_far_register.log 2>&1 \
	  || { echo "FAIL $@: the register could not be moved, see $(FAULT_WORK)/tile_far_register.log"; exit 1; }
	$(call expect_failure,scripts/utilization.tcl --level pcs_tile --db $(FAULT_WORK)/tile_far_register.odb --registers $(TILE_PLACED_REGISTERS),utilization,transmit port registers,utilization_register)

faults-flat-timing:
	$(call expect_failure,scripts/flat_timing.tcl --estimate --tile-db $(TILE_PLACE_DB) --lane-db $(LANE_PLACE_DB) \
	  --work $(FAULT_WORK)/flat_timing --modes shift --shift-sdc tests/faults/flat_timing_shift_uncertainty.sdc,flat_timing,shift slow: setup,flat_timing)

# the same bad input on the routed levels, where the tile's port delays are first resolved on the tile alone
faults-flat-timing-routed:
	$(call expect_failure,scripts/flat_timing.tcl --tile-netlist $(TILE_FINAL_V) --tile-spef $(TILE_SPEF) \
	  --lane-netlist $(LANE_FINAL_V) --lane-spef $(LANE_SPEF) --port-db $(TILE_FINAL_DB) \
	  --work $(FAULT_WORK)/flat_timing_routed --modes shift --shift-sdc tests/faults/flat_timing_shift_uncertainty.sdc,flat_timing,shift slow: setup,flat_timing_routed)
