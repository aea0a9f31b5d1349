HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)/work
HANDOFF_RUN ?= local
HANDOFF_JOBS ?= 2

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
handoff_code_slow := SS
handoff_code_typical := TT
handoff_code_fast := FF

.PHONY: handoff-views handoff-items handoff-faults

# items are built by a second make, two at a time and each one even when another failed; the manifest
# then fails the target on any missing or empty item or failed check; make handoff runs this on the tile
# of the current release (eco/eco.mk)
HANDOFF_TILE ?= release 1.1, the tile built by the flow in build/pcs_tile
handoff-views:
	@test -n "$(HANDOFF_DIR)" || { echo "FAIL HANDOFF_DIR is empty"; exit 1; }
	@rm -rf $(addprefix $(HANDOFF_DIR)/,pcs_lane pcs_tile constraints pins reports manifest.txt) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs
	-@$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) -f $(firstword $(MAKEFILE_LIST)) handoff-items \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)
	@HANDOFF_RUN=$(HANDOFF_RUN) scripts/handoff/manifest.py --dir $(HANDOFF_DIR) --run $(HANDOFF_RUN) --tile "$(HANDOFF_TILE)"

# a step's output goes to its log and a failed step shows the end of it; a failed item is deleted, while
# a check's report stays with its verdict for the manifest
handoff_logged = > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || { echo "FAIL $(1), last lines of $(HANDOFF_WORK)/logs/$(1).log:"; tail -n 5 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }
handoff_reported = > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || { echo "FAIL $(1), last lines of $(HANDOFF_WORK)/logs/$(1).log:"; tail -n 5 $(HANDOFF_WORK)/logs/$(1).log; }

ifeq ($(MAKECMDGOALS),handoff-items)
.DELETE_ON_ERROR:
endif

define handoff_level_items
$(HANDOFF_DIR)/$(1)/$(1).gds: build/$(1)/6_final.gds
	@mkdir -p $$(@D)
	@echo "handoff: $$@"; cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: build/$(1)/6_final.v
	@mkdir -p $$(@D)
	@echo "handoff: $$@"; cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: build/$(1)/6_final.odb
	@echo "handoff: $$@"; scripts/handoff/views.tcl --level $(1) --lef $$@ $$(call handoff_logged,$(1)_lef)

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: build/$(1)/6_final.odb
	@echo "handoff: $$@"; scripts/handoff/extract.tcl --db $$< --corner $$(handoff_corner_$$*) --out $$@ $$(call handoff_logged,$(1)_$$*_spef)

HANDOFF_ITEMS += $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(handoff_code_$(corner)).spef)
endef

handoff_corner_SS := slow
handoff_corner_TT := typical
handoff_corner_FF := fast

$(foreach level,pcs_lane pcs_tile,$(eval $(call handoff_level_items,$(level))))

# the lane's views are the flow's own, written from the routed lane (flow/scripts/abstract.tcl)
$(HANDOFF_DIR)/pcs_lane/pcs_lane_%.lib: build/pcs_lane/views/pcs_lane_%.lib
	@mkdir -p $(@D)
	@echo "handoff: $@"; cp $< $@

define handoff_tile_view
$(HANDOFF_DIR)/pcs_tile/pcs_tile_$(1).lib: $(HANDOFF_DIR)/pcs_tile/pcs_tile_$(handoff_code_$(1)).spef build/pcs_lane/views/pcs_lane_$(1).lib
	@echo "handoff: $$@"; scripts/handoff/views.tcl --level pcs_tile --corner $(1) --spef $$< --lib $$@ $$(call handoff_logged,pcs_tile_$(1)_lib)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_tile_view,$(corner))))

# constraints a level, mode and corner, each read back in a session of its own
define handoff_constraint_items
$(HANDOFF_DIR)/constraints/$(1)_$(2)_$(3).sdc: $(HANDOFF_DIR)/$(1)/$(1)_$(handoff_code_$(3)).spef constraints/$(1)_$(2).sdc
	@echo "handoff: $$@"; scripts/handoff/constraints.tcl --level $(1) --mode $(2) --corner $(3) --spef $$< --out $$@ \
	  --work $(HANDOFF_WORK)/constraints $$(call handoff_logged,$(1)_$(2)_$(3)_sdc)

$(HANDOFF_WORK)/readback/$(1)_$(2)_$(3).log: $(HANDOFF_DIR)/constraints/$(1)_$(2)_$(3).sdc
	@mkdir -p $$(@D)
	@echo "handoff: $$@"
	-@scripts/handoff/readback.tcl --level $(1) --corner $(3) --spef $(HANDOFF_DIR)/$(1)/$(1)_$(handoff_code_$(3)).spef --sdc $$< \
	  --slacks $(HANDOFF_WORK)/constraints/$(1)_$(2)_$(3).slacks > $$@ 2>&1

HANDOFF_SDC += $(HANDOFF_DIR)/constraints/$(1)_$(2)_$(3).sdc
HANDOFF_READBACK += $(HANDOFF_WORK)/readback/$(1)_$(2)_$(3).log
endef
$(foreach level,pcs_lane pcs_tile,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraint_items,$(level),$(mode),$(corner))))))

$(HANDOFF_DIR)/constraints/clock_arrival.txt: $(HANDOFF_SDC)
	@echo "handoff: $@"; scripts/handoff/arrivals.py --work $(HANDOFF_WORK)/constraints --out $@ $(call handoff_reported,clock_arrival)

# every session's verdict, and a session that left none counts as failed
$(HANDOFF_DIR)/constraints/readback.txt: $(HANDOFF_READBACK)
	@{ for log in $^; do \
	  echo "$$(basename $$log .log): $$(grep -E '^readback: ' $$log | sed 's/^readback: //')"; \
	  grep -E '^(PASS|FAIL) ' $$log | tail -n 1 | sed 's/^/  /'; \
	  grep -qE '^PASS ' $$log || echo "  no PASS, see $$log"; \
	done; \
	failed=$$(for log in $^; do grep -qE '^PASS ' $$log || echo $$(basename $$log .log); done); \
	if [ -n "$$failed" ]; then echo "FAIL readback: $$(echo $$failed | wc -w) of $(words $^) files did not read back:" $$failed; \
	else echo "PASS readback"; fi; } > $@
	@! grep -q '^FAIL ' $@ || tail -n 1 $@

$(HANDOFF_DIR)/pins/pcs_tile_pins.txt: build/pcs_tile/6_final.odb
	@echo "handoff: $@"; scripts/handoff/pin_table.tcl --db $< --out $@ $(call handoff_logged,pin_table)

$(HANDOFF_DIR)/pins/pin_order.txt: $(HANDOFF_DIR)/pins/pcs_tile_pins.txt
	@echo "handoff: $@"; scripts/handoff/pin_order.py $< --report $@ $(call handoff_reported,pin_order)

$(HANDOFF_DIR)/reports/gray_buses_%.txt: $(HANDOFF_DIR)/pcs_tile/pcs_tile_SS.spef $(HANDOFF_DIR)/pcs_tile/pcs_tile_FF.spef \
  $(HANDOFF_DIR)/pcs_lane/pcs_lane_SS.spef $(HANDOFF_DIR)/pcs_lane/pcs_lane_FF.spef build/pcs_tile/6_final.v build/pcs_lane/6_final.v
	@mkdir -p $(@D)
	@echo "handoff: $@"; scripts/handoff/gray_buses.tcl --corner $* --out $@ \
	  --tile-spef $(HANDOFF_DIR)/pcs_tile/pcs_tile_{corner}.spef --lane-spef $(HANDOFF_DIR)/pcs_lane/pcs_lane_{corner}.spef \
	  $(call handoff_reported,gray_buses_$*)

$(HANDOFF_DIR)/reports/rx_latency.txt:
	@mkdir -p $(@D)
	@echo "handoff: $@"; scripts/handoff/rx_latency.py --work $(HANDOFF_WORK)/bench --out $@ $(call handoff_reported,rx_latency)

# how far cfg_clk may stand from core_clk at the tile's pins, one corner a session
$(HANDOFF_DIR)/reports/clock_alignment_%.txt: $(HANDOFF_DIR)/pcs_tile/pcs_tile_SS.spef $(HANDOFF_DIR)/pcs_tile/pcs_tile_TT.spef \
  $(HANDOFF_DIR)/pcs_tile/pcs_tile_FF.spef build/pcs_tile/6_final.odb
	@mkdir -p $(@D)
	@echo "handoff: $@"; scripts/handoff/clock_alignment.tcl --corner $* --spef $(HANDOFF_DIR)/pcs_tile/pcs_tile_$(handoff_code_$*).spef \
	  --out $@ $(call handoff_reported,clock_alignment_$*)

handoff-items: $(HANDOFF_ITEMS) $(HANDOFF_SDC) $(HANDOFF_DIR)/constraints/clock_arrival.txt $(HANDOFF_DIR)/constraints/readback.txt \
  $(HANDOFF_DIR)/pins/pcs_tile_pins.txt $(HANDOFF_DIR)/pins/pin_order.txt $(HANDOFF_DIR)/reports/gray_buses_slow.txt $(HANDOFF_DIR)/reports/gray_buses_fast.txt \
  $(HANDOFF_DIR)/reports/rx_latency.txt $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/reports/clock_alignment_$(corner).txt)

# each check must fail on a deliberate bad input, and for the planted reason
HANDOFF_FAULTS ?= /var/cache/diadem-pcs/scratch/handoff/faults

define handoff_expect_failure
	@mkdir -p $(HANDOFF_FAULTS); \
	if $(1) > $(HANDOFF_FAULTS)/$(3).log 2>&1; then \
	  echo "FAIL $(3): the bad input passed, see $(HANDOFF_FAULTS)/$(3).log"; exit 1; \
	elif grep -q '^FAIL .*$(2)' $(HANDOFF_FAULTS)/$(3).log; then \
	  echo "PASS $(3): failed as planted, $$(grep '^FAIL ' $(HANDOFF_FAULTS)/$(3).log | grep '$(2)' | tail -n 1)"; \
	else \
	  echo "FAIL $(3): the bad input failed for another reason, see $(HANDOFF_FAULTS)/$(3).log"; exit 1; \
	fi
endef

HANDOFF_FAULT_CHECKS = handoff-fault-pin-order handoff-fault-manifest-empty handoff-fault-manifest-missing \
  handoff-fault-readback-reference handoff-fault-readback-delay handoff-fault-rx-overflow handoff-fault-clock-alignment

.PHONY: $(HANDOFF_FAULT_CHECKS)

handoff-faults:
	@test -s $(HANDOFF_DIR)/manifest.txt || { echo "FAIL handoff-faults: no hand-off in $(HANDOFF_DIR), run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_FAULTS); mkdir -p $(HANDOFF_FAULTS); failed=""; \
	for check in $(HANDOFF_FAULT_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_FAULTS=$(HANDOFF_FAULTS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL handoff-faults:$$failed"; exit 1; fi; echo "PASS handoff-faults"

# two receive ports trade places on the north edge
handoff-fault-pin-order:
	@sed -e 's/ lrx_data0\[0\] / SWAPPED_A /' -e 's/ ltx_data0\[0\] / lrx_data0[0] /' -e 's/ SWAPPED_A / ltx_data0[0] /' \
	  $(HANDOFF_DIR)/pins/pcs_tile_pins.txt > $(HANDOFF_FAULTS)/pins_swapped.txt
	$(call handoff_expect_failure,scripts/handoff/pin_order.py $(HANDOFF_FAULTS)/pins_swapped.txt \
	  --report $(HANDOFF_FAULTS)/pin_order_swapped.txt,stands east of ltx_data0\[0\],pin_order)

# the collection linked, not copied, with one item emptied or removed; a link is removed before its
# file is emptied, or the real item would be emptied with it
handoff_link_collection = @rm -rf $(1); mkdir -p $(1); for folder in pcs_lane pcs_tile constraints pins reports; do \
  cp -al $(HANDOFF_DIR)/$$folder $(1)/ 2>/dev/null || cp -a $(HANDOFF_DIR)/$$folder $(1)/ || exit 1; done

handoff-fault-manifest-empty:
	$(call handoff_link_collection,$(HANDOFF_FAULTS)/empty)
	@rm $(HANDOFF_FAULTS)/empty/pcs_lane/pcs_lane_typical.lib; touch $(HANDOFF_FAULTS)/empty/pcs_lane/pcs_lane_typical.lib
	$(call handoff_expect_failure,scripts/handoff/manifest.py --dir $(HANDOFF_FAULTS)/empty,pcs_lane/pcs_lane_typical.lib is empty,manifest_empty)

handoff-fault-manifest-missing:
	$(call handoff_link_collection,$(HANDOFF_FAULTS)/missing)
	@rm $(HANDOFF_FAULTS)/missing/constraints/pcs_tile_shift_fast.sdc
	$(call handoff_expect_failure,scripts/handoff/manifest.py --dir $(HANDOFF_FAULTS)/missing,constraints/pcs_tile_shift_fast.sdc is missing,manifest_missing)

# a port delay left counting from a register inside the lane
handoff-fault-readback-reference:
	@awk '!done && /^set_input_delay / && / -max / && /\[get_ports \{ltx_valid\}\]/ {sub(/\[get_ports/, "-reference_pin [get_pins {u_tx_link_port.ready/CLK}] [get_ports"); done = 1} {print}' \
	  $(HANDOFF_DIR)/constraints/pcs_lane_func_slow.sdc > $(HANDOFF_FAULTS)/pcs_lane_func_slow_reference.sdc
	$(call handoff_expect_failure,scripts/handoff/readback.tcl --level pcs_lane --corner slow \
	  --spef $(HANDOFF_DIR)/pcs_lane/pcs_lane_SS.spef --sdc $(HANDOFF_FAULTS)/pcs_lane_func_slow_reference.sdc \
	  --slacks $(HANDOFF_WORK)/constraints/pcs_lane_func_slow.slacks,still holds -reference_pin,readback_reference)

# one input's setup budget 5 ps short of what sdc.tcl gave
handoff-fault-readback-delay:
	@awk '!done && /^set_input_delay / && / -max / && /\[get_ports \{ltx_valid\}\]/ {$$2 = sprintf("%.6f", $$2 + 5); done = 1} {print}' \
	  $(HANDOFF_DIR)/constraints/pcs_lane_func_slow.sdc > $(HANDOFF_FAULTS)/pcs_lane_func_slow_delay.sdc
	$(call handoff_expect_failure,scripts/handoff/readback.tcl --level pcs_lane --corner slow \
	  --spef $(HANDOFF_DIR)/pcs_lane/pcs_lane_SS.spef --sdc $(HANDOFF_FAULTS)/pcs_lane_func_slow_delay.sdc \
	  --slacks $(HANDOFF_WORK)/constraints/pcs_lane_func_slow.slacks,slacks differ from the session that sourced sdc.tcl,readback_delay)

# lane 5's receive buffer drops a packet at -2,400 ppm
handoff-fault-rx-overflow:
	@rm -rf $(HANDOFF_FAULTS)/bench; mkdir -p $(HANDOFF_FAULTS)/bench; cp $(HANDOFF_WORK)/bench/run_*.log $(HANDOFF_FAULTS)/bench/; \
	  sed -i 's/^\(HANDOFF buffer rx lane 5 .* overflow\) 0 /\1 1 /' $(HANDOFF_FAULTS)/bench/run_ppm_fast_-2_400_ppm.log
	$(call handoff_expect_failure,scripts/handoff/rx_latency.py --runs $(HANDOFF_FAULTS)/bench \
	  --work $(HANDOFF_FAULTS)/bench --out $(HANDOFF_FAULTS)/rx_latency.txt,lane 5 rx buffer: 1 overflows,rx_overflow)

# cfg_clk's setup uncertainty raised past what its paths from core_clk have to spare
handoff-fault-clock-alignment:
	$(call handoff_expect_failure,scripts/handoff/clock_alignment.tcl --corner slow --spef $(HANDOFF_DIR)/pcs_tile/pcs_tile_SS.spef \
	  --sdc tests/faults/clock_alignment_uncertainty.sdc --out $(HANDOFF_FAULTS)/clock_alignment.txt,the aligned clocks already miss at slow,clock_alignment)
