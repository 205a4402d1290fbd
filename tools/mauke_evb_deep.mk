# deep-buffer derivative chip on the rules of flow.mk and release 1.0's chip scripts: synthesis with
# the derivative partition as a black box, pad ring and partitions in the floorplan stage, the power
# grid, placement, clock trees, routing and finish

DEEP_PARTITION_VIEWS ?= $(BUILD)/evb_port_deep/abstract
DEEP_PARTITION_LEF := $(DEEP_PARTITION_VIEWS)/evb_port_deep.lef
DEEP_PARTITION_LIB := $(DEEP_PARTITION_VIEWS)/evb_port_deep_slow.lib
DEEP_PARTITION_ALL := $(DEEP_PARTITION_LEF) $(foreach corner,$(ABSTRACT_CORNERS),$(DEEP_PARTITION_VIEWS)/evb_port_deep_$(corner).lib)
DEEP_PARTITION_GDS ?= $(BUILD)/evb_port_deep/evb_port_deep_filled.gds

# synthesis sees the pads and the partition's slow timing view
MACROS_mauke_evb_deep :=
BLACKBOXES_mauke_evb_deep := evb_port_deep
EXTRA_LIBS_mauke_evb_deep = $(MAUKE_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(DEEP_PARTITION_LIB)
EXTRA_LEFS_mauke_evb_deep = $(MAUKE_PLATFORM)/lef/sg13g2_io.lef $(DEEP_PARTITION_LEF)

# Release 1.0's chip exports its own partition views to every recipe, so each target of the
# derivative names the derivative's.
DEEP_CHIP_TARGETS := floorplan-check-mauke_evb_deep spares-bad-mauke_evb_deep early-mauke_evb_deep correlation-mauke_evb_deep \
  $(foreach check,gray clocks scan,$(check)-mauke_evb_deep) doc/figures/mauke_evb_deep_placed.png
$(BUILD)/mauke_evb_deep/%: export PARTITION_LEF = $(DEEP_PARTITION_LEF)
$(BUILD)/mauke_evb_deep/%: export PARTITION_LIB = $(DEEP_PARTITION_LIB)
$(DEEP_CHIP_TARGETS): export PARTITION_LEF = $(DEEP_PARTITION_LEF)
$(DEEP_CHIP_TARGETS): export PARTITION_LIB = $(DEEP_PARTITION_LIB)

# A new partition view remakes synthesis and the floorplan, and the pad ring goes with it. The
# stages run release 1.0's scripts and read both modes from its constraints.
$(BUILD)/mauke_evb_deep/synth.stamp: $(DEEP_PARTITION_LIB) $(DEEP_PARTITION_LEF)
$(BUILD)/mauke_evb_deep/floorplan.stamp: flow/mauke_evb/pads.tcl flow/mauke_evb_deep/pads.tcl $(DEEP_PARTITION_ALL)
$(foreach stage,floorplan scan pdn place cts route finish,$(eval $(BUILD)/mauke_evb_deep/$(stage).stamp: \
  flow/mauke_evb/setup.tcl flow/mauke_evb/$(stage).tcl constraints/mauke_evb.shift.sdc))

# Every stage reads the partition's views, and a new abstract may leave the floorplan's DEF as it
# was, so each stage's stamp counts them.
$(foreach stage,floorplan scan pdn place cts route repair finish,$(eval $(BUILD)/mauke_evb_deep/$(stage).stamp: $(DEEP_PARTITION_ALL)))
$(BUILD)/mauke_evb_deep/repair.stamp: flow/mauke_evb/setup.tcl constraints/mauke_evb.shift.sdc

# the checks by which laypnr ends each stage under --run-record, as for release 1.0's chip
$(BUILD)/mauke_evb_deep/floorplan.def: export STAGE_HOOK := check_run {}
$(BUILD)/mauke_evb_deep/scan.def: export STAGE_HOOK := check_run {}
$(BUILD)/mauke_evb_deep/pdn.def: export STAGE_HOOK := check_run {}
$(BUILD)/mauke_evb_deep/place.def: export STAGE_HOOK := check_run {placement}; \
  report_failing_paths -format tsv -max_count 200 -file $$reports/place.failing.tsv
$(BUILD)/mauke_evb_deep/cts.def: export STAGE_HOOK := check_run {placement}; \
  report_failing_paths -format tsv -max_count 200 -file $$reports/cts.failing.tsv
$(BUILD)/mauke_evb_deep/route.def: export STAGE_HOOK := check_run {placement routed route_violations antennas}; \
  report_failing_paths -format tsv -max_count 200 -file $$reports/route.failing.tsv
$(BUILD)/mauke_evb_deep/repair.def: export STAGE_HOOK := check_run {placement routed route_violations antennas}; \
  report_failing_paths -format tsv -max_count 200 -file $$reports/repair.failing.tsv
$(BUILD)/mauke_evb_deep/finish.def: export STAGE_HOOK := check_run {placement routed route_violations antennas}; \
  report_failing_paths -format tsv -max_count 200 -file $$reports/finish.failing.tsv

# layout picture with the placement density of the top's own cells
doc/figures/mauke_evb_deep_placed.png: $(BUILD)/mauke_evb_deep/place.def flow/mauke_evb_deep/picture.tcl flow/mauke_evb_deep/setup.tcl
	@mkdir -p $(dir $@)
	FLOW_INPUT=$< FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	$(PICTURES) -no_splash -exit flow/mauke_evb_deep/picture.tcl > $(BUILD)/mauke_evb_deep/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/mauke_evb_deep/picture.log; exit 1)

# constraints of the placed top against its limits
early-mauke_evb_deep: $(BUILD)/mauke_evb_deep/place.def
	signoff run signoff/mauke_evb_deep.toml --early $< --out $(BUILD)/mauke_evb_deep/early

.PHONY: early-mauke_evb_deep

# seal ring from the kit's own generator, at the die size of the floorplan
$(BUILD)/mauke_evb_deep/sealring.gds: $(BUILD)/mauke_evb_deep/floorplan.def
	die=$$(awk '/^UNITS DISTANCE/ { units = $$4 } /^DIEAREA/ { print ($$7 - $$3) / units, ($$8 - $$4) / units }' $<); \
	test -n "$$die" || { echo "no die area in $<"; exit 1; }; \
	set -- $$die; \
	$(kit_klayout) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$1 -rd height=$$2 -rd output=$@ \
	  > $(BUILD)/mauke_evb_deep/sealring.log 2>&1 || (tail -20 $(BUILD)/mauke_evb_deep/sealring.log; exit 1)
	@test -s $@ || (echo "$@ was not written"; exit 1)

# the merged layout takes the routed and filled partition and the seal ring
$(BUILD)/mauke_evb_deep/mauke_evb_deep.gds: export PARTITION_GDS := $(DEEP_PARTITION_GDS)
$(BUILD)/mauke_evb_deep/mauke_evb_deep.gds: $(BUILD)/mauke_evb_deep/sealring.gds $(DEEP_PARTITION_GDS) $(DEEP_PARTITION_LEF) \
  flow/mauke_evb/gds.py

# metal fill in the finish stage, Activ and GatPoly fill on the merged layout
$(BUILD)/mauke_evb_deep/finish.stamp: flow/lib/fill_rules_chip.json

$(BUILD)/mauke_evb_deep/mauke_evb_deep_filled.gds: $(BUILD)/mauke_evb_deep/mauke_evb_deep.gds flow/lib/fill.py
	$(FILL_PYTHON) flow/lib/fill.py $< $@ --threads $(THREADS) > $(BUILD)/mauke_evb_deep/fill.log 2>&1 \
	  || (tail -20 $(BUILD)/mauke_evb_deep/fill.log; exit 1)
	@tail -3 $(BUILD)/mauke_evb_deep/fill.log

fill-mauke_evb_deep: $(BUILD)/mauke_evb_deep/mauke_evb_deep_filled.gds
.PHONY: fill-mauke_evb_deep

# layout timing against a sign-off run's at the same late endpoints, slow corner and main mode,
# on the layout that the run read
CORRELATION_RUN ?= $(BUILD)/signoff/mauke_evb_deep
CORRELATION_MARGIN ?= 0.1
correlation_facts = $(CORRELATION_RUN)/timing/func/slow_1p08V_125C/sta.tsv

correlation-mauke_evb_deep:
	@test -s $(correlation_facts) -a -s $(CORRELATION_RUN)/layout/final.def \
	  || { echo "$(CORRELATION_RUN) holds no finished timing of mauke_evb_deep"; exit 1; }
	CORRELATION_BLOCK=mauke_evb_deep CORRELATION_DEF=$(CORRELATION_RUN)/layout/final.def CORRELATION_SDC=$(SDC_mauke_evb_deep) \
	CORRELATION_FACTS=$(correlation_facts) CORRELATION_OUTPUT=$(BUILD)/mauke_evb_deep/correlation.tsv \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit scripts/correlation.tcl > $(BUILD)/mauke_evb_deep/correlation.log 2>&1 \
	  || (tail -20 $(BUILD)/mauke_evb_deep/correlation.log; exit 1)
	@python3 scripts/correlation_table.py $(BUILD)/mauke_evb_deep/correlation.tsv --margin $(CORRELATION_MARGIN) \
	  > $(BUILD)/mauke_evb_deep/correlation.rpt; status=$$?; cat $(BUILD)/mauke_evb_deep/correlation.rpt; exit $$status

.PHONY: correlation-mauke_evb_deep
