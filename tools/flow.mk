THREADS ?= 4
SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
PICTURES ?= openroad

LAYOUT_STAGES ?= floorplan scan pdn place cts route repair finish

design_json = $(firstword $(wildcard designs/$(1).json) design.json)
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1)))
block_stages = $(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard flow/$(1)/$(stage).tcl),$(stage)))
stage_input = $(if $(filter $(2),$(firstword $(call block_stages,$(1)))),$(BUILD)/$(1)/synth.v,$(BUILD)/$(1)/$(call stage_before,$(2),$(call block_stages,$(1))).def)
stage_before = $(if $(filter $(1),$(word 2,$(2))),$(firstword $(2)),$(call stage_before,$(1),$(wordlist 2,999,$(2))))

# Each output is remade when the content of its inputs changes, not their dates: the stamp
# file is rewritten only when the checksum of all inputs differs from the last run's.
define content_stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define block_rules
SDC_$(1) ?= constraints/$(1).func.sdc
MACROS_$(1) ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("macros", [])))' $(call design_json,$(1)))
BLACKBOXES_$(1) ?=
EXTRA_LIBS_$(1) ?=
EXTRA_LEFS_$(1) ?=

$(BUILD)/$(1)/synth.stamp: tools/synth.tcl $$(SDC_$(1)) $(call rtl_files,$(1)) FORCE
	$$(content_stamp)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $(BUILD)/$(1)/reports
	BLOCK=$(1) THREADS=$(THREADS) OUT=$$@ REPORTS=$(BUILD)/$(1)/reports SDC=$$(SDC_$(1)) \
	RTL_FILES="$(call rtl_files,$(1))" MACROS="$$(MACROS_$(1))" BLACKBOXES="$$(BLACKBOXES_$(1))" \
	EXTRA_LIBS="$$(EXTRA_LIBS_$(1))" EXTRA_LEFS="$$(EXTRA_LEFS_$(1))" \
	$(SYNTHESIS) tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/synth.log; exit 1)
	@grep -h "FLOW-040" $(BUILD)/$(1)/synth.log

synth-$(1): $(BUILD)/$(1)/synth.v
.PHONY: synth-$(1)
endef

define stage_rules
$(BUILD)/$(1)/$(2).stamp: $(filter-out flow/lib/picture.tcl flow/lib/eco.tcl,$(wildcard flow/lib/*.tcl)) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $$(SDC_$(1)) $(wildcard constraints/$(1).*.sdc) $(3) FORCE
	$$(content_stamp)

$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/reports
	FLOW_BLOCK=$(1) FLOW_STAGE=$(2) FLOW_INPUT=$(3) FLOW_OUTPUT=$$@ FLOW_SDC=$$(SDC_$(1)) \
	FLOW_REPORTS=$(BUILD)/$(1)/reports \
	$(LAYOUT) -threads $(THREADS) -no_splash --run-record $(BUILD)/$(1)/reports/$(2).record.json \
	  -exit flow/lib/stage.tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/$(2).log; exit 1)
	@cat $(BUILD)/$(1)/reports/$(2).summary

$(2)-$(1): $(BUILD)/$(1)/$(2).def
.PHONY: $(2)-$(1)
endef

# Partition views, from the block's last layout stage: the abstract LEF, and one Liberty view
# per corner, each from a session of its own with only that corner's libraries loaded.
ABSTRACT_CORNERS ?= slow typ fast
abstract_views = $(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,$(ABSTRACT_CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(corner).lib)

define abstract_rules
$(BUILD)/$(1)/abstract.stamp: flow/lib/kit.tcl flow/lib/parasitics.tcl flow/$(1)/setup.tcl flow/$(1)/abstract.tcl $$(SDC_$(1)) $(2) FORCE
	$$(content_stamp)

$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/abstract.stamp
	@mkdir -p $$(dir $$@)
	FLOW_BLOCK=$(1) FLOW_VIEW=lef FLOW_INPUT=$(2) FLOW_OUTPUT=$$@ FLOW_SDC=$$(SDC_$(1)) \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit flow/$(1)/abstract.tcl > $(BUILD)/$(1)/abstract/lef.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/abstract/lef.log; exit 1)
	@test -s $$@ || (echo "$$@ was not written"; exit 1)

$(BUILD)/$(1)/abstract/$(1)_%.lib: $(BUILD)/$(1)/abstract.stamp
	@mkdir -p $$(dir $$@)
	FLOW_BLOCK=$(1) FLOW_VIEW=$$* FLOW_INPUT=$(2) FLOW_OUTPUT=$$@ FLOW_SDC=$$(SDC_$(1)) \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit flow/$(1)/abstract.tcl > $(BUILD)/$(1)/abstract/$$*.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/abstract/$$*.log; exit 1)
	@test -s $$@ || (echo "$$@ was not written"; exit 1)

abstract-$(1): $(call abstract_views,$(1))
.PHONY: abstract-$(1)
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))
$(foreach block,$(BLOCKS),$(foreach stage,$(call block_stages,$(block)),$(eval $(call stage_rules,$(block),$(stage),$(call stage_input,$(block),$(stage))))))
$(foreach block,$(BLOCKS),$(if $(wildcard flow/$(block)/abstract.tcl),$(eval $(call abstract_rules,$(block),$(BUILD)/$(block)/$(lastword $(call block_stages,$(block))).def))))

# layout picture of a placed or routed DEF
$(BUILD)/%/placed.png: $(BUILD)/%/place.def flow/lib/picture.tcl
	FLOW_BLOCK=$* FLOW_INPUT=$< FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	$(PICTURES) -no_splash -exit flow/lib/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/picture.log; exit 1)

# layout picture of a finished block
$(BUILD)/%/routed.png: $(BUILD)/%/finish.def flow/lib/picture.tcl
	FLOW_BLOCK=$* FLOW_INPUT=$< FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	$(PICTURES) -no_splash -exit flow/lib/picture.tcl > $(BUILD)/$*/routed_picture.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/routed_picture.log; exit 1)

# GDS of a finished block: the last stage's DEF with the kit's cell and SRAM layouts
GDS_MERGE ?= klayout

define gds_rules
$(BUILD)/$(1)/$(1).gds: $(2) flow/$(1)/gds.py
	$(GDS_MERGE) -zz -r flow/$(1)/gds.py -rd def_file=$(2) -rd gds_file=$$@ > $(BUILD)/$(1)/gds.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/gds.log; exit 1)

gds-$(1): $(BUILD)/$(1)/$(1).gds
.PHONY: gds-$(1)
endef

$(foreach block,$(BLOCKS),$(if $(wildcard flow/$(block)/gds.py),$(eval $(call gds_rules,$(block),$(BUILD)/$(block)/$(lastword $(call block_stages,$(block))).def))))

# floorplan and scan targets of a placed block; its bad case in tests/cases must fail them
floorplan-check-%: $(BUILD)/%/place.def
	@FLOW_BLOCK=$* FLOW_INPUT=$< $(LAYOUT) -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/$*/floorplan_check.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|NOTE)|failed$$" $(BUILD)/$*/floorplan_check.log; exit $$status
	@for bad in $(wildcard tests/cases/$*_floorplan_bad*.def); do \
	  if FLOW_BLOCK=$* FLOW_INPUT=$$bad $(LAYOUT) -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/$*/floorplan_check_bad.log 2>&1; then \
	    echo "$$bad passed the floorplan check"; exit 1; \
	  else \
	    echo "$$bad fails as it should: $$(grep -c ^FAIL $(BUILD)/$*/floorplan_check_bad.log) items"; \
	  fi; \
	done

.PRECIOUS: $(BUILD)/%/placed.png $(BUILD)/%/routed.png
.PHONY: FORCE
FORCE:
