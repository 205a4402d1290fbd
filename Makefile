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
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_RUNS := $(BUILD)/signoff
SIGNOFF_FLAGS ?=

signoff: fill-evb_port fill-mauke_evb
	@status=0; \
	signoff run signoff/evb_port.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/evb_port || status=1; \
	signoff run signoff/mauke_evb.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/mauke_evb || status=1; \
	$(MAKE) SIGNOFF_REPORTS=$(SIGNOFF_RUNS) floorplan-check checks-evb_port checks-mauke_evb checks-cases flat-timing ir-sum || status=1; \
	exit $$status

# hand-off views of both levels from the databases of one sign-off run
# Each file that the run read from outside its folder is copied only when its checksum is one that
# the run's report lists for a file of that name. HANDOFF_INPUTS=current takes the present file with
# a note instead, for trying the target on an older run.
HANDOFF := $(BUILD)/handoff
HANDOFF_INPUTS ?= signed
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_ABSTRACT ?= $(BUILD)/evb_port/abstract
HANDOFF_GDS_evb_port ?= $(BUILD)/evb_port/evb_port_filled.gds
HANDOFF_GDS_mauke_evb ?= $(BUILD)/mauke_evb/mauke_evb_filled.gds
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
handoff_corner_slow := slow_1p08V_125C
handoff_corner_typ := typ_1p20V_25C
handoff_corner_fast := fast_1p32V_m40C
handoff_pad_sdc := $(SIGNOFF_RUNS)/mauke_evb/timing/func/$(handoff_corner_slow)/effective.sdc

handoff_check = import hashlib, json, os, sys; report, path, policy = sys.argv[1:]; \
	signed = [value for key, value in json.load(open(report))["inputs"].items() if os.path.basename(key) == os.path.basename(path)]; \
	same = hashlib.sha256(open(path, "rb").read()).hexdigest() in signed; \
	same or print(("NOTE: " if policy == "current" else "") + path + " is not the file that " + report + " signed off"); \
	sys.exit(not same and policy != "current")

# copy of a file that a run read: file, copy, the run's report
define handoff_signed
	@test -s $(1) || { echo "$(1) is missing"; exit 1; }
	@python3 -c '$(handoff_check)' $(3) $(1) $(HANDOFF_INPUTS)
	cp $(1) $(2)

endef

# copy of a file that a run wrote
define handoff_written
	@test -s $(1) || { echo "$(1) is missing: the sign-off run is not whole"; exit 1; }
	cp $(1) $(2)

endef

# timing report of one level, mode and corner, a session each
define handoff_timing
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_RUN=$(SIGNOFF_RUNS)/$(1) \
	HANDOFF_VIEWS=$(HANDOFF)/evb_port HANDOFF_SDC=$(HANDOFF)/$(1).partial/$(1).$(2).sdc \
	HANDOFF_REPORT=$(HANDOFF)/$(1).partial/timing/$(1).$(2).$(3).rpt \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit scripts/handoff_timing.tcl > $(HANDOFF)/logs/$(1).$(2).$(3).log 2>&1 \
	  || { grep -h -e "HANDOFF FAIL" -e "^Error" $(HANDOFF)/logs/$(1).$(2).$(3).log || tail -5 $(HANDOFF)/logs/$(1).$(2).$(3).log; exit 1; }
	@test -s $(HANDOFF)/$(1).partial/timing/$(1).$(2).$(3).rpt || { echo "no timing report of $(1) $(2) $(3)"; exit 1; }
	@echo "timing $(1) $(2) $(3): $(HANDOFF)/$(1)/timing/$(1).$(2).$(3).rpt"

endef

define handoff_level_start
	@test -s $(SIGNOFF_RUNS)/$(1)/report.json || { echo "no sign-off run of $(1) in $(SIGNOFF_RUNS): make signoff first"; exit 1; }
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/$(1).partial
	mkdir -p $(HANDOFF)/$(1).partial/timing $(HANDOFF)/logs
endef

# the run's own files, constraints and timing, common to both levels
define handoff_level
	cp $(SIGNOFF_RUNS)/$(1)/report.json $(HANDOFF)/$(1).partial/$(1).signoff.json
	$(call handoff_signed,$(HANDOFF_GDS_$(1)),$(HANDOFF)/$(1).partial/$(1).gds,$(SIGNOFF_RUNS)/$(1)/report.json)
	$(call handoff_written,$(SIGNOFF_RUNS)/$(1)/layout/final.v,$(HANDOFF)/$(1).partial/$(1).v)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_written,$(SIGNOFF_RUNS)/$(1)/parasitics/$(handoff_corner_$(corner)).spef,$(HANDOFF)/$(1).partial/$(1).$(corner).spef))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_signed,$(HANDOFF_CONSTRAINTS)/$(1).$(mode).sdc,$(HANDOFF)/$(1).partial/$(1).$(mode).sdc,$(SIGNOFF_RUNS)/$(1)/report.json))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing,$(1),$(mode),$(corner))))
endef

define handoff_finish
	cd $(HANDOFF)/$(1).partial && find . -type f | sort | xargs sha256sum > SHA256SUMS
	rm -rf $(HANDOFF)/$(1)
	mv $(HANDOFF)/$(1).partial $(HANDOFF)/$(1)
	@ls -l $(HANDOFF)/$(1) $(HANDOFF)/$(1)/timing
endef

handoff: handoff-evb_port handoff-mauke_evb

# The abstract is checked against the chip's run, which read it. It is copied first, because the
# chip's timing reads it from the hand-off folder.
handoff-evb_port:
	$(call handoff_level_start,evb_port)
	$(call handoff_signed,$(HANDOFF_ABSTRACT)/evb_port.lef,$(HANDOFF)/evb_port.partial/evb_port.lef,$(SIGNOFF_RUNS)/mauke_evb/report.json)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_signed,$(HANDOFF_ABSTRACT)/evb_port_$(corner).lib,$(HANDOFF)/evb_port.partial/evb_port_$(corner).lib,$(SIGNOFF_RUNS)/mauke_evb/report.json))
	$(call handoff_level,evb_port)
	python3 scripts/pin_order.py $(SIGNOFF_RUNS)/evb_port/layout/final.def $(HANDOFF)/evb_port.partial/evb_port.pins.csv
	$(call handoff_finish,evb_port)

handoff-mauke_evb: handoff-evb_port
	$(call handoff_level_start,mauke_evb)
	$(call handoff_level,mauke_evb)
	@test -s $(handoff_pad_sdc) || { echo "$(handoff_pad_sdc) is missing: the sign-off run is not whole"; exit 1; }
	python3 scripts/pin_order.py --pads $(handoff_pad_sdc) $(SIGNOFF_RUNS)/mauke_evb/layout/final.def $(HANDOFF)/mauke_evb.partial/mauke_evb.pads.csv
	$(call handoff_finish,mauke_evb)

.PHONY: signoff handoff handoff-evb_port handoff-mauke_evb
