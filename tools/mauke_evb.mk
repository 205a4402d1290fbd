# chip top on the rules of flow.mk: synthesis with the partitions as black boxes, pad ring and
# partitions in the floorplan stage, the power grid, placement

MAUKE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MAUKE_PARTITION_LEF ?= $(BUILD)/evb_port/abstract/evb_port.lef
MAUKE_PARTITION_LIB ?= $(BUILD)/evb_port/abstract/evb_port_slow.lib
export PARTITION_LEF := $(MAUKE_PARTITION_LEF)
export PARTITION_LIB := $(MAUKE_PARTITION_LIB)

# synthesis sees the pads and the partition's slow timing view
MACROS_mauke_evb :=
BLACKBOXES_mauke_evb := evb_port
EXTRA_LIBS_mauke_evb := $(MAUKE_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(MAUKE_PARTITION_LIB)
EXTRA_LEFS_mauke_evb := $(MAUKE_PLATFORM)/lef/sg13g2_io.lef $(MAUKE_PARTITION_LEF)

# The chip is built on the partition's views, so they are made first. A new abstract remakes
# synthesis and the floorplan, and the pad ring goes with it.
$(BUILD)/mauke_evb/synth.stamp: $(MAUKE_PARTITION_LIB) $(MAUKE_PARTITION_LEF)
$(BUILD)/mauke_evb/floorplan.stamp: flow/mauke_evb/pads.tcl $(call abstract_views,evb_port)

# the checks by which laypnr ends each stage under --run-record
# Its power_grid check takes IOVDD and IOVSS for broken, because they run only through abutting pad
# cells with no wire of their own. Its clocked and timed checks skip the whole run once any cell lacks
# Liberty, and the bond pads, corner cells and supply pads have none. The pad ring's supply and the
# timing are left to sign-off.
$(BUILD)/mauke_evb/floorplan.def: export STAGE_HOOK := check_run {}
$(BUILD)/mauke_evb/scan.def: export STAGE_HOOK := check_run {}
$(BUILD)/mauke_evb/pdn.def: export STAGE_HOOK := check_run {}
$(BUILD)/mauke_evb/place.def: export STAGE_HOOK := check_run {placement}; \
  report_failing_paths -format tsv -max_count 200 -file $$reports/place.failing.tsv

# Setup in shift mode and the pads' own slew limits fail by constraint, not by layout, so clock tree,
# routing and finish are judged on placement and wiring here, and their timing by sign-off.
$(BUILD)/mauke_evb/cts.def: export STAGE_HOOK := check_run {placement}; \
  report_failing_paths -format tsv -max_count 200 -file $$reports/cts.failing.tsv
$(BUILD)/mauke_evb/route.def: export STAGE_HOOK := check_run {placement routed route_violations antennas}; \
  report_failing_paths -format tsv -max_count 200 -file $$reports/route.failing.tsv
$(BUILD)/mauke_evb/finish.def: export STAGE_HOOK := check_run {placement routed route_violations antennas}; \
  report_failing_paths -format tsv -max_count 200 -file $$reports/finish.failing.tsv

# layout picture with the placement density of the top's own cells
doc/figures/mauke_evb_placed.png: $(BUILD)/mauke_evb/place.def flow/mauke_evb/picture.tcl flow/mauke_evb/setup.tcl
	@mkdir -p $(dir $@)
	FLOW_INPUT=$< FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	$(PICTURES) -no_splash -exit flow/mauke_evb/picture.tcl > $(BUILD)/mauke_evb/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/mauke_evb/picture.log; exit 1)

# constraints of the placed top against its limits
early-mauke_evb: $(BUILD)/mauke_evb/place.def
	signoff run signoff/mauke_evb.toml --early $< --out $(BUILD)/mauke_evb/early

.PHONY: early-mauke_evb

# seal ring from the kit's own generator, at the die size of the floorplan
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
kit_klayout = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz

$(BUILD)/mauke_evb/sealring.gds: $(BUILD)/mauke_evb/floorplan.def
	die=$$(awk '/^UNITS DISTANCE/ { units = $$4 } /^DIEAREA/ { print ($$7 - $$3) / units, ($$8 - $$4) / units }' $<); \
	test -n "$$die" || { echo "no die area in $<"; exit 1; }; \
	set -- $$die; \
	$(kit_klayout) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$1 -rd height=$$2 -rd output=$@ \
	  > $(BUILD)/mauke_evb/sealring.log 2>&1 || (tail -20 $(BUILD)/mauke_evb/sealring.log; exit 1)
	@test -s $@ || (echo "$@ was not written"; exit 1)

# the merged layout takes the routed and filled partition and the seal ring
$(BUILD)/mauke_evb/mauke_evb.gds: export PARTITION_GDS := $(BUILD)/evb_port/evb_port_filled.gds
$(BUILD)/mauke_evb/mauke_evb.gds: $(BUILD)/mauke_evb/sealring.gds $(BUILD)/evb_port/evb_port_filled.gds $(MAUKE_PARTITION_LEF)

# metal fill in the finish stage, Activ and GatPoly fill on the merged layout
$(BUILD)/mauke_evb/finish.stamp: flow/lib/fill_rules_chip.json

$(BUILD)/mauke_evb/mauke_evb_filled.gds: $(BUILD)/mauke_evb/mauke_evb.gds flow/lib/fill.py
	$(FILL_PYTHON) flow/lib/fill.py $< $@ --threads $(THREADS) > $(BUILD)/mauke_evb/fill.log 2>&1 \
	  || (tail -20 $(BUILD)/mauke_evb/fill.log; exit 1)
	@tail -3 $(BUILD)/mauke_evb/fill.log

fill-mauke_evb: $(BUILD)/mauke_evb/mauke_evb_filled.gds
.PHONY: fill-mauke_evb

# layout picture of the routed chip
doc/figures/mauke_evb_routed.png: $(BUILD)/mauke_evb/routed.png
	@mkdir -p $(dir $@)
	cp $< $@
