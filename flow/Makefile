LEVEL ?= pcs_lane
stage = flow/scripts/stage.sh $(LEVEL)

.PHONY: synth floorplan place cts grt route eco final abstract views check faults

synth:
ifeq ($(LEVEL),pcs_tile)
	$(MAKE) -f flow/Makefile LEVEL=pcs_lane abstract
endif
	$(stage) synth

floorplan: synth
	$(stage) floorplan

place: floorplan
	$(stage) place

cts: place
ifeq ($(LEVEL),pcs_tile)
	$(MAKE) -f flow/Makefile LEVEL=pcs_lane views
endif
	$(stage) cts

grt: cts
	$(stage) grt

route: grt
	$(stage) route

eco: route
	$(stage) eco

final: eco
	$(stage) final

abstract: cts
	$(stage) abstract

views: final abstract
	$(stage) views

# checks read the databases already built, and fail where one is missing
check:
	flow/checks/check_layout.sh $(LEVEL)

faults:
	flow/checks/flow_faults.sh
