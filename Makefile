LEVEL ?= pcs_lane

.PHONY: synth floorplan place abstract flow-check flow-faults ci model

synth floorplan place abstract:
	$(MAKE) -f flow/Makefile LEVEL=$(LEVEL) $@

flow-check:
	$(MAKE) -f flow/Makefile LEVEL=pcs_lane check
	$(MAKE) -f flow/Makefile LEVEL=pcs_tile check

flow-faults:
	$(MAKE) -f flow/Makefile faults

pcs_lane-% pcs_tile-%:
	$(MAKE) -f flow/Makefile LEVEL=$(firstword $(subst -, ,$@)) $(lastword $(subst -, ,$@))

# landing check: model, bench and mutants at both levels, lane through placement, early sign-off
ci:
	tests/ci.sh

model:
	python3 model/gen_constants.py
	python3 model/gen_cases.py

include scripts/signoff.mk
include scripts/handoff.mk
include eco/eco.mk
