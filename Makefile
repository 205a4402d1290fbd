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

# continuous integration: sources against the limits, the testbench with its coverage and mutants at both levels, the partition
# and the chip through placement with their floorplan checks, equivalence of the placed partition
# and the early sign-off of both levels
CI_OUT := $(BUILD)/ci

ci: ci-function ci-layout ci-early

ci-function:
	signoff run signoff/evb_port.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/evb_port
	signoff run signoff/mauke_evb.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/mauke_evb

ci-layout: place-evb_port place-mauke_evb floorplan-check equivalence-evb_port equivalence-evb_port-bad

ci-early: early-evb_port early-mauke_evb

.PHONY: ci ci-function ci-layout ci-early

# sign-off of both levels from a clean checkout: every layout to GDS, the sign-off command on each
# level (the partition first, since the chip's levels check reads its run), then the project's own
# checks; every part runs, and the target fails if any part failed
SIGNOFF_RUNS := $(BUILD)/signoff

signoff: gds-evb_port fill-mauke_evb
	@status=0; \
	signoff run signoff/evb_port.toml --out $(SIGNOFF_RUNS)/evb_port || status=1; \
	signoff run signoff/mauke_evb.toml --out $(SIGNOFF_RUNS)/mauke_evb || status=1; \
	$(MAKE) SIGNOFF_REPORTS=$(SIGNOFF_RUNS) floorplan-check checks-evb_port checks-mauke_evb checks-cases flat-timing ir-sum || status=1; \
	exit $$status

# hand-off views of a signed-off level, from its layout and its sign-off run
HANDOFF := $(BUILD)/handoff
handoff_gds = $(if $(filter mauke_evb,$(1)),$(BUILD)/mauke_evb/mauke_evb_filled.gds,$(BUILD)/$(1)/$(1).gds)

handoff: handoff-evb_port handoff-mauke_evb

handoff-%:
	@test -f $(SIGNOFF_RUNS)/$*/report.json || { echo "no sign-off run of $* in $(SIGNOFF_RUNS): make signoff first"; exit 1; }
	rm -rf $(HANDOFF)/$* && mkdir -p $(HANDOFF)/$*/timing
	cp $(call handoff_gds,$*) $(HANDOFF)/$*/$*.gds
	cp $(SIGNOFF_RUNS)/$*/layout/final.v $(HANDOFF)/$*/$*.v
	cp $(SIGNOFF_RUNS)/$*/parasitics/*.spef $(HANDOFF)/$*/
	cp constraints/$*.func.sdc constraints/$*.shift.sdc $(HANDOFF)/$*/
	python3 scripts/pin_order.py $(BUILD)/$*/finish.def $(HANDOFF)/$*/$*.pins.csv
	cd $(SIGNOFF_RUNS)/$*/timing && for log in */*/audit.log; do cp $$log $(abspath $(HANDOFF))/$*/timing/$$(dirname $$log | tr / _).log; done
	$(if $(filter evb_port,$*),cp $(BUILD)/evb_port/abstract/evb_port.lef $(BUILD)/evb_port/abstract/evb_port_*.lib $(HANDOFF)/$*/)
	@ls $(HANDOFF)/$*

.PHONY: signoff handoff
