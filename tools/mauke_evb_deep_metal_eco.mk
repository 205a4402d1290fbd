# Release 1.3: the busy_tx change on the derivative's routed and filled spare-cell base, with
# metal and vias alone, and its merged and filled layout
METAL_ECO := mauke_evb_deep-busy_tx
METAL_ECO_BUILD := $(BUILD)/$(METAL_ECO)
METAL_ECO_START := $(BUILD)/mauke_evb_deep/finish.def
METAL_ECO_BASE := eco/busy_tx-base.sha256

$(METAL_ECO_BUILD)/eco.stamp: flow/lib/eco.tcl flow/lib/spares.tcl flow/lib/kit.tcl flow/lib/settings.tcl flow/lib/report.tcl \
  flow/lib/parasitics.tcl flow/lib/scan.tcl flow/mauke_evb/setup.tcl flow/mauke_evb_deep/setup.tcl flow/mauke_evb_deep/eco.tcl \
  flow/lib/fill_rules_chip.json $(wildcard constraints/mauke_evb.*.sdc) $(METAL_ECO_START) $(DEEP_PARTITION_ALL) FORCE
	$(content_stamp)

# The start must be the base that was signed off: its routed chip, its synthesis and the
# partition's views are held to the checksums listed for them.
$(METAL_ECO_BUILD)/eco.def: export STAGE_HOOK := check_run {placement routed route_violations antennas}; \
  report_failing_paths -format tsv -max_count 200 -file $$reports/eco.failing.tsv
$(METAL_ECO_BUILD)/eco.def: export PARTITION_LEF = $(DEEP_PARTITION_LEF)
$(METAL_ECO_BUILD)/eco.def: export PARTITION_LIB = $(DEEP_PARTITION_LIB)
$(METAL_ECO_BUILD)/eco.def: $(METAL_ECO_BUILD)/eco.stamp $(METAL_ECO_BASE)
	@mkdir -p $(METAL_ECO_BUILD)/reports
	@sha256sum --check --strict $(METAL_ECO_BASE) > $(METAL_ECO_BUILD)/start.check 2>&1 \
	  || { cat $(METAL_ECO_BUILD)/start.check; echo "the rebuilt database is not the signed-off base's"; exit 1; }
	@cat $(METAL_ECO_BUILD)/start.check
	FLOW_INPUT=$(METAL_ECO_START) FLOW_OUTPUT=$@ FLOW_SDC=$(SDC_mauke_evb_deep) FLOW_REPORTS=$(METAL_ECO_BUILD)/reports \
	$(LAYOUT) -threads $(THREADS) -no_splash --run-record $(METAL_ECO_BUILD)/reports/eco.record.json \
	  -exit flow/mauke_evb_deep/eco.tcl > $(METAL_ECO_BUILD)/eco.log 2>&1 \
	  || (tail -30 $(METAL_ECO_BUILD)/eco.log; exit 1)
	@cat $(METAL_ECO_BUILD)/reports/eco.summary

# merged and filled layout, with the base's seal ring and partition
$(METAL_ECO_BUILD)/sealring.gds: $(BUILD)/mauke_evb_deep/sealring.gds
	cp $< $@

$(METAL_ECO_BUILD)/mauke_evb_deep.gds: export PARTITION_GDS := $(DEEP_PARTITION_GDS)
$(METAL_ECO_BUILD)/mauke_evb_deep.gds: $(METAL_ECO_BUILD)/eco.def $(METAL_ECO_BUILD)/sealring.gds flow/mauke_evb/gds.py \
  flow/mauke_evb_deep/gds.py $(DEEP_PARTITION_GDS) $(DEEP_PARTITION_LEF)
	$(GDS_MERGE) -zz -r flow/mauke_evb_deep/gds.py -rd def_file=$< -rd gds_file=$@ > $(METAL_ECO_BUILD)/gds.log 2>&1 \
	  || (tail -20 $(METAL_ECO_BUILD)/gds.log; exit 1)

$(METAL_ECO_BUILD)/mauke_evb_deep_filled.gds: $(METAL_ECO_BUILD)/mauke_evb_deep.gds flow/lib/fill.py
	$(FILL_PYTHON) flow/lib/fill.py $< $@ --threads $(THREADS) > $(METAL_ECO_BUILD)/fill.log 2>&1 \
	  || (tail -20 $(METAL_ECO_BUILD)/fill.log; exit 1)
	@tail -3 $(METAL_ECO_BUILD)/fill.log

metal-eco: $(METAL_ECO_BUILD)/mauke_evb_deep_filled.gds

# checksums of the base that the change starts from, renewed only on purpose
base-checksums:
	sha256sum $(DEEP_PARTITION_LEF) $(foreach corner,$(ABSTRACT_CORNERS),$(DEEP_PARTITION_VIEWS)/evb_port_deep_$(corner).lib) \
	  $(METAL_ECO_START) $(BUILD)/mauke_evb_deep/synth.v > $(METAL_ECO_BASE)

.PHONY: metal-eco base-checksums
