BUILD := build
BLOCKS := evb_port $(if $(wildcard flow/mauke_evb/setup.tcl),mauke_evb)
DEEP_BLOCKS := $(foreach block,evb_port_deep mauke_evb_deep,$(if $(wildcard flow/$(block)/setup.tcl),$(block)))
BLOCKS += $(DEEP_BLOCKS)

# the deep-buffer derivative is built on release 1.0's constraints
SDC_evb_port_deep := constraints/evb_port.func.sdc
SDC_mauke_evb_deep := constraints/mauke_evb.func.sdc

# the derivative chip's sources with busy_tx
BUSY_TX := mauke_evb_deep-busy_tx
BUSY_TX_BUILD := $(BUILD)/$(BUSY_TX)
BUSY_TX_SOURCE := $(BUSY_TX_BUILD)/src
BUSY_TX_PATCH := eco/busy_tx.patch

include tools/flow.mk
include $(filter-out tools/flow.mk,$(wildcard tools/*.mk))

.DEFAULT_GOAL := place-evb_port

# A stage whose checks fail must not leave its output to pass for a finished one.
.DELETE_ON_ERROR:

# constraints and taps of the placed partition against its limits
early-evb_port: $(BUILD)/evb_port/place.def
	signoff run signoff/evb_port.toml --early $< --out $(BUILD)/evb_port/early

early-evb_port_deep: $(BUILD)/evb_port_deep/place.def
	signoff run signoff/evb_port_deep.toml --early $< --out $(BUILD)/evb_port_deep/early

floorplan-check: floorplan-check-evb_port floorplan-check-mauke_evb
floorplan-check-deep: $(addprefix floorplan-check-,$(DEEP_BLOCKS)) $(addprefix spares-bad-,$(DEEP_BLOCKS))

# spare groups: the floorplan check must fail with one group taken out and with one moved
SPARE_CASES := tests/cases/spares_missing.tcl tests/cases/spares_moved.tcl

$(addprefix spares-bad-,$(DEEP_BLOCKS)): spares-bad-%: $(BUILD)/%/place.def
	@for case in $(SPARE_CASES); do \
	  if FLOW_BLOCK=$* FLOW_INPUT=$< FLOORPLAN_OVERLAY=$$case $(LAYOUT) -no_splash -exit scripts/check_floorplan.tcl \
	      > $(BUILD)/$*/spares_bad.log 2>&1; then \
	    echo "$$case passed the floorplan check of $*"; exit 1; \
	  elif grep -q "^FAIL spare_" $(BUILD)/$*/spares_bad.log; then \
	    echo "$$case fails on $* as it should:"; grep "^FAIL" $(BUILD)/$*/spares_bad.log; \
	  else \
	    echo "$$case failed on $* for another reason, see $(BUILD)/$*/spares_bad.log"; exit 1; \
	  fi; \
	done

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

.PHONY: early-evb_port early-evb_port_deep floorplan-check floorplan-check-deep pictures clean $(addprefix spares-bad-,$(DEEP_BLOCKS))

# sources of the deep-buffer derivative: release 1.0's RTL and bench with release 1.1's status
# read and the derivative's own change, in a copy, with the two renamed levels in files of
# their own names
DEEP_SOURCE := $(BUILD)/deep/src
DEEP_PATCHES := eco/status_read.patch deep/rtl.patch $(wildcard deep/bench.patch)

$(BUILD)/deep/src.stamp: $(DEEP_PATCHES) $(wildcard rtl/*.sv tb/*.sv) FORCE
	$(content_stamp)

$(DEEP_SOURCE)/applied: $(BUILD)/deep/src.stamp
	rm -rf $(DEEP_SOURCE)
	mkdir -p $(DEEP_SOURCE)
	cp -r rtl tb $(DEEP_SOURCE)/
	for patch in $(DEEP_PATCHES); do \
	  patch -d $(DEEP_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	mv $(DEEP_SOURCE)/rtl/evb_port.sv $(DEEP_SOURCE)/rtl/evb_port_deep.sv
	mv $(DEEP_SOURCE)/rtl/mauke_evb.sv $(DEEP_SOURCE)/rtl/mauke_evb_deep.sv
	touch $@

$(DEEP_SOURCE)/rtl/%.sv $(DEEP_SOURCE)/tb/%.sv: $(DEEP_SOURCE)/applied ;

deep-source: $(DEEP_SOURCE)/applied

.PHONY: deep-source

# Release 1.3 of the derivative, busy raised while the transmit side is in reset: the
# derivative's sources with the change's patch, in a copy
$(BUSY_TX_BUILD)/src.stamp: $(BUSY_TX_PATCH) $(BUILD)/deep/src.stamp FORCE
	$(content_stamp)

$(BUSY_TX_SOURCE)/applied: $(BUSY_TX_BUILD)/src.stamp $(DEEP_SOURCE)/applied
	rm -rf $(BUSY_TX_SOURCE)
	mkdir -p $(BUSY_TX_SOURCE)
	cp -r $(DEEP_SOURCE)/rtl $(DEEP_SOURCE)/tb $(BUSY_TX_SOURCE)/
	patch -d $(BUSY_TX_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(BUSY_TX_PATCH)
	touch $@

$(BUSY_TX_SOURCE)/rtl/%.sv $(BUSY_TX_SOURCE)/tb/%.sv: $(BUSY_TX_SOURCE)/applied ;

busy-tx-source: $(BUSY_TX_SOURCE)/applied

# The patch is edited in a working copy: busy-tx-work makes one from the derivative's sources
# and the committed patch, and busy-tx-patch writes the patch again from it.
BUSY_TX_WORK := $(BUSY_TX_BUILD)/work

busy-tx-work: $(DEEP_SOURCE)/applied
	@test ! -e $(BUSY_TX_WORK) || { echo "$(BUSY_TX_WORK) exists: remove it to start again from $(BUSY_TX_PATCH)"; exit 1; }
	mkdir -p $(BUSY_TX_WORK)
	cp -r $(DEEP_SOURCE)/rtl $(DEEP_SOURCE)/tb $(BUSY_TX_WORK)/
	patch -d $(BUSY_TX_WORK) -p1 --no-backup-if-mismatch --quiet < $(BUSY_TX_PATCH)

busy-tx-patch: $(DEEP_SOURCE)/applied
	scripts/source_patch.sh $(DEEP_SOURCE) $(BUSY_TX_WORK) > $(BUSY_TX_PATCH).new || { rm -f $(BUSY_TX_PATCH).new; exit 1; }
	mv $(BUSY_TX_PATCH).new $(BUSY_TX_PATCH)

.PHONY: busy-tx-source busy-tx-work busy-tx-patch

-include deep/bench.mk
-include eco/busy_tx.mk

# The chip is laid out from release 1.0's sources with the status read, and the derivative chip
# from the derivative's with busy_tx, each from a copy of its patched sources.
$(ECO_SOURCE)/rtl/%.sv $(ECO_SOURCE)/tb/%.sv: $(ECO_SOURCE)/applied ;

# Hot spot with frame markers (the specification's hot-spot table): a copy of each chip's bench
# with tb/hotspot_markers.svh pasted in, run over HOTSPOT_MARKERS_SEEDS seeds of ten bursts, then
# over fewer seeds: pairs of a 32-word and a 64-word burst into one output, no markers for the
# full-rate column, and the bench's marker skews.
# A measurement, outside CI and sign-off; the summaries are build/hotspot_markers/*/*/summary.txt.
HOTSPOT_MARKERS := $(BUILD)/hotspot_markers
HOTSPOT_MARKERS_SEEDS ?= 1-360
HOTSPOT_MARKERS_PLAIN_SEEDS ?= 1-24
HOTSPOT_MARKERS_SKEWED_SEEDS ?= 1-48
HOTSPOT_MARKERS_PAIR_SEEDS ?= 1-300
HOTSPOT_MARKERS_JOBS ?= 12
HOTSPOT_MARKERS_SRAM_mauke_evb := 512x32
HOTSPOT_MARKERS_SRAM_mauke_evb_deep := 1024x32
HOTSPOT_MARKERS_DESIGN_mauke_evb := design.json
HOTSPOT_MARKERS_DESIGN_mauke_evb_deep := designs/mauke_evb_deep.json
HOTSPOT_MARKERS_FROM_mauke_evb := .
HOTSPOT_MARKERS_FROM_mauke_evb_deep := $(BUSY_TX_SOURCE)
hotspot_markers_files = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print(" ".join((f.replace(sys.argv[2] + "/", "", 1) if sys.argv[2] != "." else f) for f in d["files"] + d["bench"]["files"]))' \
	$(HOTSPOT_MARKERS_DESIGN_$(1)) $(HOTSPOT_MARKERS_FROM_$(1)))

HOTSPOT_MARKERS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HOTSPOT_MARKERS_NEEDS_mauke_evb := $(wildcard rtl/*.sv tb/*.sv) design.json
HOTSPOT_MARKERS_NEEDS_mauke_evb_deep := $(BUSY_TX_SOURCE)/applied designs/mauke_evb_deep.json

define hotspot_markers_bench
$(HOTSPOT_MARKERS)/$(1)/Vtb_mauke_evb: tb/hotspot_markers.svh scripts/hotspot_markers.py $(HOTSPOT_MARKERS_NEEDS_$(1))
	rm -rf $(HOTSPOT_MARKERS)/$(1)/src $(HOTSPOT_MARKERS)/$(1)/verilator
	mkdir -p $(HOTSPOT_MARKERS)/$(1)/src $(HOTSPOT_MARKERS)/$(1)/verilator
	cp -r $(HOTSPOT_MARKERS_FROM_$(1))/rtl $(HOTSPOT_MARKERS_FROM_$(1))/tb $(HOTSPOT_MARKERS)/$(1)/src/
	python3 scripts/hotspot_markers.py insert $(HOTSPOT_MARKERS)/$(1)/src/tb/tb_mauke_evb.sv tb/hotspot_markers.svh
	cd $(HOTSPOT_MARKERS)/$(1)/src && verilator --binary --timing -j 4 --top-module tb_mauke_evb -DFUNCTIONAL \
		--x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
		--Mdir ../verilator -o ../Vtb_mauke_evb \
		$(HOTSPOT_MARKERS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(HOTSPOT_MARKERS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(HOTSPOT_MARKERS_SRAM_$(1))_c2_bm_bist.v \
		$(HOTSPOT_MARKERS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
		$(HOTSPOT_MARKERS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
		$(HOTSPOT_MARKERS_KIT)/sg13g2_io/verilog/sg13g2_io.v $$(call hotspot_markers_files,$(1)) \
		> ../verilator/build.log 2>&1 || (tail -30 ../verilator/build.log; exit 1)
endef
$(foreach level,mauke_evb mauke_evb_deep,$(eval $(call hotspot_markers_bench,$(level))))

define hotspot_markers_run
hotspot-markers-$(1): $(HOTSPOT_MARKERS)/$(1)/Vtb_mauke_evb
	python3 scripts/hotspot_markers.py run $$< $(HOTSPOT_MARKERS)/$(1)/markers --seeds $(HOTSPOT_MARKERS_SEEDS) \
	  --jobs $(HOTSPOT_MARKERS_JOBS) --title "$(1): hot spot, every lane's marker in one slot"
	python3 scripts/hotspot_markers.py run $$< $(HOTSPOT_MARKERS)/$(1)/plain --seeds $(HOTSPOT_MARKERS_PLAIN_SEEDS) \
	  --jobs $(HOTSPOT_MARKERS_JOBS) --no-markers --title "$(1): hot spot without markers"
	python3 scripts/hotspot_markers.py run $$< $(HOTSPOT_MARKERS)/$(1)/pairs --seeds $(HOTSPOT_MARKERS_PAIR_SEEDS) \
	  --jobs $(HOTSPOT_MARKERS_JOBS) --pairs --bursts 2 \
	  --title "$(1): hot spot of 64 words 3 to 20 slots after a marker, after one of 32 words into the same output"
	python3 scripts/hotspot_markers.py run $$< $(HOTSPOT_MARKERS)/$(1)/skewed --seeds $(HOTSPOT_MARKERS_SKEWED_SEEDS) \
	  --jobs $(HOTSPOT_MARKERS_JOBS) --skewed --title "$(1): hot spot, markers at the bench's skews of 0, 4, 8 and 12 words"
endef
$(foreach level,mauke_evb mauke_evb_deep,$(eval $(call hotspot_markers_run,$(level))))

hotspot-markers: hotspot-markers-mauke_evb hotspot-markers-mauke_evb_deep

.PHONY: hotspot-markers $(addprefix hotspot-markers-,mauke_evb mauke_evb_deep)

# lane receiver alone on random legal streams, reset at random byte phases, and its failing cases:
# the first-match receiver of releases 1.0 to 1.3, the receiver of release 1.4, which joins a frame
# late, and an illegal word in the stream
LANE_RECEIVER := $(BUILD)/lane_receiver
LANE_RECEIVER_RESETS ?= 3000

$(LANE_RECEIVER)/%/Vtb_lane_receiver: tests/unit/tb_lane_receiver.sv rtl/evb_pkg.sv rtl/lane_receiver.sv \
	  tests/cases/lane_receiver_first_match.sv tests/cases/lane_receiver_sole_candidate.sv
	mkdir -p $(dir $@)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_lane_receiver \
	  --Mdir $(dir $@) -o Vtb_lane_receiver $(abspath rtl/evb_pkg.sv) \
	  $(abspath $(if $(filter repaired,$*),rtl/lane_receiver.sv,tests/cases/lane_receiver_$*.sv)) \
	  $(abspath tests/unit/tb_lane_receiver.sv) > $(dir $@)build.log 2>&1 || (tail -20 $(dir $@)build.log; exit 1)

lane_receiver_run = $(LANE_RECEIVER)/$(1)/Vtb_lane_receiver +seed=1 +resets=$(LANE_RECEIVER_RESETS) $(2) \
	| grep -v '^- ' > $(LANE_RECEIVER)/$(1)/run$(3).log; tail -1 $(LANE_RECEIVER)/$(1)/run$(3).log; \
	grep -q "^LANE RECEIVER PASS" $(LANE_RECEIVER)/$(1)/run$(3).log

lane-receiver: $(LANE_RECEIVER)/repaired/Vtb_lane_receiver
	@$(call lane_receiver_run,repaired)

lane-receiver-bad: $(LANE_RECEIVER)/first_match/Vtb_lane_receiver $(LANE_RECEIVER)/sole_candidate/Vtb_lane_receiver \
	  $(LANE_RECEIVER)/repaired/Vtb_lane_receiver
	@$(call check_case,$(call lane_receiver_run,first_match),$(LANE_RECEIVER)/first_match/run.log,tests/cases/lane_receiver_first_match.sv,ERROR code error entry)
	@$(call check_case,$(call lane_receiver_run,sole_candidate),$(LANE_RECEIVER)/sole_candidate/run.log,tests/cases/lane_receiver_sole_candidate.sv,ERROR boundary taken at word)
	@$(call check_case,$(call lane_receiver_run,repaired,+inject_every=997,_inject),$(LANE_RECEIVER)/repaired/run_inject.log,an illegal word every 997 words,ERROR code error entry)

.PHONY: lane-receiver lane-receiver-bad

# word alignment of the lane receiver proved on every legal stream (tests/formal), and its failing
# cases: the receiver of release 1.4, which joins a frame late, and the first-match receiver
FORMAL := $(BUILD)/formal

formal_run = (mkdir -p $(FORMAL)/$(1) && \
	sed -e 's|^evb_pkg.sv .*|evb_pkg.sv $(CURDIR)/rtl/evb_pkg.sv|' \
	  -e 's|^lane_receiver.sv .*|lane_receiver.sv $(CURDIR)/$(2)|' \
	  -e 's|^lane_receiver_align.sv .*|lane_receiver_align.sv $(CURDIR)/tests/formal/lane_receiver_align.sv|' \
	  tests/formal/lane_receiver_align.sby > $(FORMAL)/$(1)/align.sby && \
	(cd $(FORMAL)/$(1) && timeout 1200 sby -f align.sby > sby.log 2>&1); status=$$?; \
	grep -E "failed assertion|DONE" $(FORMAL)/$(1)/sby.log | sed 's/^SBY [0-9:]* //'; exit $$status)

lane-receiver-formal:
	@$(call formal_run,repaired,rtl/lane_receiver.sv)

lane-receiver-formal-bad:
	@$(call check_case,$(call formal_run,sole_candidate,tests/cases/lane_receiver_sole_candidate.sv),$(FORMAL)/sole_candidate/sby.log,tests/cases/lane_receiver_sole_candidate.sv,failed assertion lane_receiver_align.join_marker)
	@$(call check_case,$(call formal_run,first_match,tests/cases/lane_receiver_first_match.sv),$(FORMAL)/first_match/sby.log,tests/cases/lane_receiver_first_match.sv,failed assertion lane_receiver_align.correct_boundary)

.PHONY: lane-receiver-formal lane-receiver-formal-bad

# continuous integration: sources against the limits, the testbench with its coverage and mutants at
# both levels of both products; the partition and the chip through placement with their floorplan
# checks, equivalence of the placed partition and the early sign-off of both levels; the
# derivative's partition through placement with its floorplan check and early sign-off, the hot spot
# on a derivative with a stuck bank address bit, the busy_tx bench on the derivative without the
# change and on wrong versions of it, the lane receiver alone, and the failing cases of the lane
# receiver, of the strict antenna deck and of the TopMetal2 space check
CI_OUT := $(BUILD)/ci
# The derivative's configurations, the longest, start first, and the layout runs beside them in a
# make of its own, one target at a time.
CI_CONFIGS := evb_port_deep mauke_evb_deep evb_port mauke_evb
CI_JOBS ?= 5

ci:
	$(MAKE) -j$(CI_JOBS) --output-sync=target ci-layout-serial ci-function
	$(MAKE) ci-early

ci-function: $(addprefix ci-function-,$(CI_CONFIGS)) hotspot-bad busy-tx-bad antenna-strict-bad topmetal2-bad lane-receiver lane-receiver-bad \
	lane-receiver-formal lane-receiver-formal-bad

ci-layout-serial: eco-source deep-source busy-tx-source
	$(MAKE) -j1 ci-layout

$(addprefix ci-function-,$(CI_CONFIGS)): ci-function-%: eco-source deep-source busy-tx-source
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$*

ci-layout: place-evb_port place-mauke_evb floorplan-check equivalence-evb_port equivalence-evb_port-bad \
  place-evb_port_deep floorplan-check-evb_port_deep spares-bad-evb_port_deep

ci-early: early-evb_port early-mauke_evb early-evb_port_deep

.PHONY: ci ci-function ci-layout ci-layout-serial ci-early $(addprefix ci-function-,$(CI_CONFIGS))

# sign-off from a clean checkout: every level to GDS, the sign-off command on each (the partitions
# first, since the chips' levels checks read their runs, then both chips side by side), then the
# project's own checks; every part runs, and the target fails if any part failed
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_RUNS := $(BUILD)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_PARTITIONS := evb_port evb_port_deep
SIGNOFF_CHIPS := mauke_evb mauke_evb_deep

# The stricter antenna deck is no part of this target: it takes about three hours a chip, longer
# than the rest of the run after the partitions, and its own target 'make antenna-strict' checks
# the same GDS files.
signoff: fill-evb_port fill-mauke_evb fill-evb_port_deep fill-mauke_evb_deep eco-source deep-source busy-tx-source
	@mkdir -p $(SIGNOFF_RUNS)
	@status=0; \
	jobs=""; \
	for level in $(SIGNOFF_PARTITIONS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/$$level > $(SIGNOFF_RUNS)/$$level.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for level in $(SIGNOFF_PARTITIONS); do cat $(SIGNOFF_RUNS)/$$level.log; done; \
	jobs=""; \
	for level in $(SIGNOFF_CHIPS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/$$level > $(SIGNOFF_RUNS)/$$level.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for level in $(SIGNOFF_CHIPS); do cat $(SIGNOFF_RUNS)/$$level.log; done; \
	$(MAKE) SIGNOFF_REPORTS=$(SIGNOFF_RUNS) floorplan-check checks-evb_port checks-mauke_evb checks-cases flat-timing ir-sum \
	  topmetal2-mauke_evb topmetal2-bad || status=1; \
	$(MAKE) SIGNOFF_REPORTS=$(SIGNOFF_RUNS) floorplan-check-deep checks-deep topmetal2-mauke_evb_deep || status=1; \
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

# partition and SRAM of each level, and the constraints that a level was signed off with where
# they are another level's
handoff_partition_mauke_evb := evb_port
handoff_sram := RM_IHPSG13_1P_512x32_c2_bm_bist
handoff_sdc_name = $(or $(handoff_sdc_$(1)),$(1))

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

# timing report of one level, mode and corner, a session each; the fourth argument names a
# sign-off run and hand-off folder other than the level's own
define handoff_timing
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_RUN=$(SIGNOFF_RUNS)/$(or $(4),$(1)) \
	HANDOFF_PARTITION=$(handoff_partition_$(1)) HANDOFF_SRAM=$(or $(handoff_sram_$(1)),$(handoff_sram)) \
	HANDOFF_THROTTLE=$(handoff_throttle_$(1)) \
	HANDOFF_VIEWS=$(HANDOFF)/$(or $(handoff_partition_$(1)),evb_port) HANDOFF_SDC=$(HANDOFF)/$(or $(4),$(1)).partial/$(1).$(2).sdc \
	HANDOFF_REPORT=$(HANDOFF)/$(or $(4),$(1)).partial/timing/$(1).$(2).$(3).rpt \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit scripts/handoff_timing.tcl > $(HANDOFF)/logs/$(or $(4),$(1)).$(2).$(3).log 2>&1 \
	  || { grep -h -e "HANDOFF FAIL" -e "^Error" $(HANDOFF)/logs/$(or $(4),$(1)).$(2).$(3).log || tail -5 $(HANDOFF)/logs/$(or $(4),$(1)).$(2).$(3).log; exit 1; }
	@test -s $(HANDOFF)/$(or $(4),$(1)).partial/timing/$(1).$(2).$(3).rpt || { echo "no timing report of $(or $(4),$(1)) $(2) $(3)"; exit 1; }
	@echo "timing $(or $(4),$(1)) $(2) $(3): $(HANDOFF)/$(or $(4),$(1))/timing/$(1).$(2).$(3).rpt"

endef

define handoff_level_start
	@test -s $(SIGNOFF_RUNS)/$(1)/report.json || { echo "no sign-off run of $(1) in $(SIGNOFF_RUNS): make signoff first"; exit 1; }
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/$(1).partial
	mkdir -p $(HANDOFF)/$(1).partial/timing $(HANDOFF)/logs
endef

# the run's own files, constraints and timing, common to every level; the second argument names a
# sign-off run and hand-off folder other than the level's own
define handoff_level
	cp $(SIGNOFF_RUNS)/$(or $(2),$(1))/report.json $(HANDOFF)/$(or $(2),$(1)).partial/$(1).signoff.json
	$(call handoff_signed,$(HANDOFF_GDS_$(or $(2),$(1))),$(HANDOFF)/$(or $(2),$(1)).partial/$(1).gds,$(SIGNOFF_RUNS)/$(or $(2),$(1))/report.json)
	$(call handoff_written,$(SIGNOFF_RUNS)/$(or $(2),$(1))/layout/final.v,$(HANDOFF)/$(or $(2),$(1)).partial/$(1).v)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_written,$(SIGNOFF_RUNS)/$(or $(2),$(1))/parasitics/$(handoff_corner_$(corner)).spef,$(HANDOFF)/$(or $(2),$(1)).partial/$(1).$(corner).spef))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_signed,$(HANDOFF_CONSTRAINTS)/$(call handoff_sdc_name,$(1)).$(mode).sdc,$(HANDOFF)/$(or $(2),$(1)).partial/$(1).$(mode).sdc,$(SIGNOFF_RUNS)/$(or $(2),$(1))/report.json))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing,$(1),$(mode),$(corner),$(2))))
endef

define handoff_finish
	cd $(HANDOFF)/$(1).partial && find . -type f | sort | xargs sha256sum > SHA256SUMS
	rm -rf $(HANDOFF)/$(1)
	mv $(HANDOFF)/$(1).partial $(HANDOFF)/$(1)
	@ls -l $(HANDOFF)/$(1) $(HANDOFF)/$(1)/timing
endef

handoff: handoff-evb_port handoff-mauke_evb handoff-evb_port_deep handoff-mauke_evb_deep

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

# the deep-buffer derivative's two levels, on release 1.0's constraints
HANDOFF_ABSTRACT_DEEP ?= $(BUILD)/evb_port_deep/abstract
HANDOFF_GDS_evb_port_deep ?= $(BUILD)/evb_port_deep/evb_port_deep_filled.gds
HANDOFF_GDS_mauke_evb_deep ?= $(BUILD)/mauke_evb_deep/mauke_evb_deep_filled.gds
handoff_partition_mauke_evb_deep := evb_port_deep
handoff_sram_evb_port_deep := RM_IHPSG13_1P_1024x32_c2_bm_bist
handoff_sram_mauke_evb_deep := RM_IHPSG13_1P_1024x32_c2_bm_bist
handoff_sdc_evb_port_deep := evb_port
handoff_sdc_mauke_evb_deep := mauke_evb
handoff_deep_pad_sdc := $(SIGNOFF_RUNS)/mauke_evb_deep/timing/func/$(handoff_corner_slow)/effective.sdc

# throttle latency of the derivative, bank write to pin, in core cycles
HANDOFF_THROTTLE_CYCLES ?= 6
handoff_throttle_evb_port_deep = $(HANDOFF_THROTTLE_CYCLES)
handoff_throttle_mauke_evb_deep = $(HANDOFF_THROTTLE_CYCLES)

handoff-evb_port_deep:
	$(call handoff_level_start,evb_port_deep)
	$(call handoff_signed,$(HANDOFF_ABSTRACT_DEEP)/evb_port_deep.lef,$(HANDOFF)/evb_port_deep.partial/evb_port_deep.lef,$(SIGNOFF_RUNS)/mauke_evb_deep/report.json)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_signed,$(HANDOFF_ABSTRACT_DEEP)/evb_port_deep_$(corner).lib,$(HANDOFF)/evb_port_deep.partial/evb_port_deep_$(corner).lib,$(SIGNOFF_RUNS)/mauke_evb_deep/report.json))
	$(call handoff_level,evb_port_deep)
	python3 scripts/pin_order.py $(SIGNOFF_RUNS)/evb_port_deep/layout/final.def $(HANDOFF)/evb_port_deep.partial/evb_port_deep.pins.csv
	$(call handoff_finish,evb_port_deep)

handoff-mauke_evb_deep: handoff-evb_port_deep
	$(call handoff_level_start,mauke_evb_deep)
	$(call handoff_level,mauke_evb_deep)
	@test -s $(handoff_deep_pad_sdc) || { echo "$(handoff_deep_pad_sdc) is missing: the sign-off run is not whole"; exit 1; }
	python3 scripts/pin_order.py --pads $(handoff_deep_pad_sdc) $(SIGNOFF_RUNS)/mauke_evb_deep/layout/final.def $(HANDOFF)/mauke_evb_deep.partial/mauke_evb_deep.pads.csv
	$(call handoff_finish,mauke_evb_deep)

.PHONY: signoff handoff handoff-evb_port handoff-mauke_evb handoff-evb_port_deep handoff-mauke_evb_deep

# released pin order of the derivative partition, from release 1.0's routed partition
pin-order-deep: $(BUILD)/evb_port/finish.def $(BUILD)/evb_port_deep/synth.v
	python3 scripts/pin_order_deep.py $^ --out flow/evb_port_deep/pin_order.txt

.PHONY: pin-order-deep

# base layers of a metal-only change against its base chip
# The GDS files are not prerequisites, so that the check never starts a layout run. A missing file
# fails in the script.
BASE_LAYERS_BASE ?= $(BUILD)/mauke_evb_deep/mauke_evb_deep_filled.gds
BASE_LAYERS_CHANGED ?= $(BUILD)/mauke_evb_deep-busy_tx/mauke_evb_deep_filled.gds
BASE_LAYERS_PYTHON ?= $(or $(PYTHON_EXE),python3)
BASE_LAYERS := $(BUILD)/base_layers
BASE_LAYERS_CASES := $(BASE_LAYERS)/cases
base_layers_run = $(BASE_LAYERS_PYTHON) scripts/base_layers.py --threads $(THREADS) $(BASE_LAYERS_BASE)

base-layers: SHELL := /bin/bash
base-layers:
	@mkdir -p $(BASE_LAYERS)
	@$(base_layers_run) $(BASE_LAYERS_CHANGED) | tee $(BASE_LAYERS)/base_layers.log; \
	test $${PIPESTATUS[0]} -eq 0 && grep -q "^BASE LAYERS PASS" $(BASE_LAYERS)/base_layers.log

# cases made from the base GDS on every run
base-layers-cases:
	@mkdir -p $(BASE_LAYERS_CASES)
	$(BASE_LAYERS_PYTHON) scripts/base_layers_cases.py $(BASE_LAYERS_BASE) $(BASE_LAYERS_CASES)

# A case passes only when the check fails on every layer it must and on no other than those it may.
# case, changed GDS, layers that must differ, layers that may differ too
define base_layers_fails
	@$(base_layers_run) $(2) > $(BASE_LAYERS_CASES)/$(1).log 2>&1; \
	status=$$?; log=$(BASE_LAYERS_CASES)/$(1).log; \
	failed=$$(awk '$$6 == "FAIL" {print $$1}' $$log); \
	if [ $$status -eq 0 ]; then echo "$(1) passed the check"; exit 1; fi; \
	grep -q "^BASE LAYERS FAIL" $$log || { echo "$(1) stopped the check, see $$log"; exit 1; }; \
	for layer in $(3); do \
	  echo "$$failed" | grep -qx "$$layer" || { echo "$(1) does not fail on $$layer, see $$log"; exit 1; }; \
	done; \
	for layer in $$failed; do \
	  case " $(3) $(4) " in *" $$layer "*) ;; *) echo "$(1) fails on $$layer as well, see $$log"; exit 1;; esac; \
	done; \
	echo "$(1) fails as it should:"; awk '$$6 == "FAIL" || /^BASE/' $$log

endef

# case, check arguments, the reason it must be refused for
define base_layers_refused
	@$(base_layers_run) $(2) > $(BASE_LAYERS_CASES)/$(1).log 2>&1; \
	status=$$?; log=$(BASE_LAYERS_CASES)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "$(1) passed the check"; exit 1; fi; \
	grep -q "^FAIL .*$(3)" $$log && grep -q "^BASE LAYERS FAIL" $$log || { echo "$(1) failed for another reason, see $$log"; exit 1; }; \
	echo "$(1) fails as it should:"; grep -E "^FAIL|^BASE" $$log

endef

define base_layers_passes
	@$(base_layers_run) $(2) > $(BASE_LAYERS_CASES)/$(1).log 2>&1; \
	status=$$?; log=$(BASE_LAYERS_CASES)/$(1).log; \
	test $$status -eq 0 && grep -q "^BASE LAYERS PASS" $$log || { echo "$(1) fails the check, see $$log"; exit 1; }; \
	echo "$(1) passes as it should"

endef

# The moved cell's own pSD and NWell may differ as well, depending on its neighbours.
base-layers-bad: base-layers-cases
	$(call base_layers_fails,moved_cell,$(BASE_LAYERS_CASES)/moved_cell.gds,Activ.drawing GatPoly.drawing Cont.drawing,pSD.drawing NWell.drawing)
	$(call base_layers_fails,psd_shape,$(BASE_LAYERS_CASES)/psd_shape.gds,pSD.drawing)
	$(call base_layers_fails,activ_fill,$(BASE_LAYERS_CASES)/activ_fill.gds,Activ.filler)
	$(call base_layers_refused,renamed_top,$(BASE_LAYERS_CASES)/renamed_top.gds,top cells differ)
	$(call base_layers_refused,no_psd,$(BASE_LAYERS_BASE) --table $(BASE_LAYERS_CASES)/no_psd.lyp,does not have pSD.drawing)
	$(call base_layers_refused,missing,$(BASE_LAYERS_CASES)/missing.gds,missing.gds is missing)

# metal is no base layer: a moved metal fill square or Metal2 shape must pass
base-layers-metal: base-layers-cases
	$(call base_layers_passes,metal_fill,$(BASE_LAYERS_CASES)/metal_fill.gds)
	$(call base_layers_passes,metal2_shape,$(BASE_LAYERS_CASES)/metal2_shape.gds)

.PHONY: base-layers base-layers-cases base-layers-bad base-layers-metal

# antenna rules of the merged layouts by a stricter copy of the kit's deck, written under build/ at each
# run; ANTENNA_LAYOUTS names another build folder to check, such as a release's
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)
ANTENNA_LEVELS := evb_port_deep mauke_evb_deep
ANTENNA_LAYOUTS ?= $(BUILD)
ANTENNA_CASE := $(BUILD)/antenna_case
ANTENNA_TIMEOUT ?= 18000

antenna_check = @mkdir -p $(3); \
	$(ANTENNA_PYTHON) scripts/antenna_strict.py $(1) --top $(2) --out $(3) --threads $(THREADS) --timeout $(ANTENNA_TIMEOUT) $(4) \
	  | tee $(3)/antenna.log; \
	exit $${PIPESTATUS[0]}

$(addprefix antenna-strict-,$(ANTENNA_LEVELS)): SHELL := /bin/bash
$(addprefix antenna-strict-,$(ANTENNA_LEVELS)): antenna-strict-%:
	$(call antenna_check,$(ANTENNA_LAYOUTS)/$*/$*_filled.gds,$*,$(BUILD)/$*/antenna_strict)

# both after 'make signoff' (or on its GDS files), side by side, about 4 GB each
ANTENNA_ALL := $(addprefix antenna-strict-,$(ANTENNA_LEVELS))
antenna-strict:
	@status=0; jobs=""; \
	for target in $(ANTENNA_ALL); do \
	  $(MAKE) --no-print-directory $$target > /dev/null 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -h "^ANTENNA STRICT" $(BUILD)/*/antenna_strict/antenna.log || status=1; \
	exit $$status

# failing cases: an inverter's input on 400 um of Metal2 with no diffusion on its net, and the same
# input whose driver joins it only through Metal4, which the kit's own deck passes
$(ANTENNA_CASE)/antenna_gate_wire.gds: tests/cases/antenna_gate_wire.py
	@mkdir -p $(dir $@)
	$(ANTENNA_PYTHON) $< $@

antenna-case-strict-% antenna-case-kit-%: SHELL := /bin/bash
antenna-case-strict-%: $(ANTENNA_CASE)/antenna_gate_wire.gds
	$(call antenna_check,$<,antenna_$*,$(ANTENNA_CASE)/strict_$*)

antenna-case-kit-%: $(ANTENNA_CASE)/antenna_gate_wire.gds
	$(call antenna_check,$<,antenna_$*,$(ANTENNA_CASE)/kit_$*,--kit)

antenna-strict-bad: $(ANTENNA_CASE)/antenna_gate_wire.gds
	@$(call check_case,$(MAKE) --no-print-directory antenna-case-strict-no_diode,$(ANTENNA_CASE)/strict_no_diode/antenna.log,antenna_no_diode,ANTENNA STRICT FAIL: .* [1-9][0-9]* over the allowance)
	@$(call check_case,$(MAKE) --no-print-directory antenna-case-strict-late_driver,$(ANTENNA_CASE)/strict_late_driver/antenna.log,antenna_late_driver,ANTENNA STRICT FAIL: .* [1-9][0-9]* over the allowance)
	@if $(MAKE) --no-print-directory antenna-case-kit-late_driver > $(ANTENNA_CASE)/kit_late_driver.out 2>&1; then \
	  echo "antenna_late_driver passes the kit's own deck:"; grep "^ANTENNA KIT" $(ANTENNA_CASE)/kit_late_driver/antenna.log; \
	else \
	  echo "antenna_late_driver fails the kit's own deck too, see $(ANTENNA_CASE)/kit_late_driver/antenna.log"; exit 1; \
	fi

.PHONY: $(addprefix antenna-strict-,$(ANTENNA_LEVELS)) antenna-strict antenna-strict-bad

# TopMetal2 space beside wide lines (the kit's TM2.bR) on each chip's GDS, which sign-off's drc does not
# report: the kit's deck measures it shielded, and a wide line's own shape shields the wide part made
# from it (runs/topmetal2-space.rst)
TOPMETAL2_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOPMETAL2_LEVELS := mauke_evb mauke_evb_deep
TOPMETAL2_LAYOUTS ?= $(BUILD)
TOPMETAL2_CASE := $(BUILD)/topmetal2_case

topmetal2_check = $(TOPMETAL2_PYTHON) scripts/topmetal2_space.py $(1) --top $(2) > $(3) 2>&1; \
	status=$$?; cat $(3); exit $$status

topmetal2: $(addprefix topmetal2-,$(TOPMETAL2_LEVELS))

$(addprefix topmetal2-,$(TOPMETAL2_LEVELS)): topmetal2-%:
	@mkdir -p $(BUILD)/$*
	@$(call topmetal2_check,$(TOPMETAL2_LAYOUTS)/$*/$*_filled.gds,$*,$(BUILD)/$*/topmetal2.log)

# cases: cells named fail_* break the rule and must fail, cells named pass_* keep to it just outside
# one of its conditions and must pass
$(TOPMETAL2_CASE)/cases.gds: tests/cases/topmetal2_wide_space.py
	@mkdir -p $(dir $@)
	$(TOPMETAL2_PYTHON) $< $@ > $(TOPMETAL2_CASE)/cells.txt

topmetal2-bad: $(TOPMETAL2_CASE)/cases.gds
	@status=0; count=0; \
	for cell in $$(cat $(TOPMETAL2_CASE)/cells.txt); do \
	  count=$$((count + 1)); \
	  $(TOPMETAL2_PYTHON) scripts/topmetal2_space.py $< --top $$cell > $(TOPMETAL2_CASE)/$$cell.log 2>&1; result=$$?; \
	  case $$cell in \
	    fail_*) if [ $$result -ne 0 ] && grep -q "^TM2.bR FAIL: [1-9][0-9]* place" $(TOPMETAL2_CASE)/$$cell.log; then \
	              echo "$$cell fails as it should: $$(grep '^TM2.bR' $(TOPMETAL2_CASE)/$$cell.log)"; \
	            else echo "$$cell did not fail on a place, see $(TOPMETAL2_CASE)/$$cell.log"; status=1; fi ;; \
	    pass_*) if [ $$result -eq 0 ] && grep -q "^TM2.bR PASS" $(TOPMETAL2_CASE)/$$cell.log; then \
	              echo "$$cell passes as it should"; \
	            else echo "$$cell did not pass, see $(TOPMETAL2_CASE)/$$cell.log"; status=1; fi ;; \
	    *) echo "$$cell is neither a fail_ nor a pass_ case"; status=1 ;; \
	  esac; \
	done; \
	[ $$count -gt 0 ] || { echo "no cases in $<"; status=1; }; \
	exit $$status

.PHONY: topmetal2 $(addprefix topmetal2-,$(TOPMETAL2_LEVELS)) topmetal2-bad
