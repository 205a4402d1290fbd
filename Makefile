BUILD := build
BLOCKS := evb_port $(if $(wildcard flow/mauke_evb/setup.tcl),mauke_evb)

include tools/flow.mk
include $(filter-out tools/flow.mk,$(wildcard tools/*.mk))

.DEFAULT_GOAL := place-evb_port

# constraints and taps of the placed partition against its limits
early-evb_port: $(BUILD)/evb_port/place.def
	signoff run signoff/evb_port.toml --early $< --out $(BUILD)/evb_port/early

floorplan-check: floorplan-check-evb_port floorplan-check-mauke_evb

pictures: $(foreach block,$(BLOCKS),doc/figures/$(block)_placed.png) \
  $(foreach block,$(BLOCKS),$(if $(wildcard flow/$(block)/finish.tcl),doc/figures/$(block)_routed.png))

doc/figures/%_placed.png: $(BUILD)/%/placed.png
	@mkdir -p $(dir $@)
	cp $< $@

doc/figures/%_routed.png: $(BUILD)/%/routed.png
	@mkdir -p $(dir $@)
	cp $< $@

clean:
	rm -rf $(addprefix $(BUILD)/,$(BLOCKS))

.PHONY: early-evb_port floorplan-check pictures clean

# continuous integration: sources against the limits, the testbench and its mutants at both levels, the partition
# and the chip through placement with their floorplan checks, equivalence of the placed partition
# and the early sign-off of both levels
CI_OUT := $(BUILD)/ci

ci: ci-function ci-layout ci-early

ci-function:
	signoff run signoff/evb_port.toml --only lock,design,bench,mutants --out $(CI_OUT)/evb_port
	signoff run signoff/mauke_evb.toml --only lock,design,bench,mutants --out $(CI_OUT)/mauke_evb

ci-layout: place-evb_port place-mauke_evb floorplan-check eqcheck-evb_port eqcheck-evb_port-bad

ci-early: early-evb_port early-mauke_evb

.PHONY: ci ci-function ci-layout ci-early
