# Release 1.1, the status read, as an ECO on release 1.0's routed chip: the patch applied to a
# copy of the sources, the patched top synthesized by release 1.0's script as the equivalence
# reference, the ECO stage on release 1.0's filled database, and its GDS.
ECO := mauke_evb-status_read
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCH := eco/status_read.patch
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(call rtl_files,mauke_evb))
ECO_START := $(BUILD)/mauke_evb/finish.def

$(ECO_BUILD)/src.stamp: $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv) FORCE
	$(content_stamp)

$(ECO_SOURCE)/applied: $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	touch $@

$(ECO_BUILD)/synth.stamp: tools/synth.tcl $(SDC_mauke_evb) $(ECO_BUILD)/src.stamp $(MAUKE_PARTITION_LIB) $(MAUKE_PARTITION_LEF) FORCE
	$(content_stamp)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp $(ECO_SOURCE)/applied
	@mkdir -p $(ECO_BUILD)/reports
	BLOCK=mauke_evb THREADS=$(THREADS) OUT=$@ REPORTS=$(ECO_BUILD)/reports SDC=$(SDC_mauke_evb) \
	RTL_FILES="$(ECO_RTL)" MACROS="$(MACROS_mauke_evb)" BLACKBOXES="$(BLACKBOXES_mauke_evb)" \
	EXTRA_LIBS="$(EXTRA_LIBS_mauke_evb)" EXTRA_LEFS="$(EXTRA_LEFS_mauke_evb)" \
	$(SYNTHESIS) tools/synth.tcl > $(ECO_BUILD)/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth.log; exit 1)

# the ECO stage, ended by the checks of release 1.0's finish stage
$(ECO_BUILD)/eco.stamp: flow/lib/eco.tcl flow/lib/kit.tcl flow/lib/settings.tcl flow/lib/report.tcl \
  flow/mauke_evb/setup.tcl flow/mauke_evb/eco.tcl flow/lib/fill_rules_chip.json $(wildcard constraints/mauke_evb.*.sdc) \
  $(ECO_START) $(call abstract_views,evb_port) FORCE
	$(content_stamp)

$(ECO_BUILD)/eco.def: export STAGE_HOOK := check_run {placement routed route_violations antennas}; \
  report_failing_paths -format tsv -max_count 200 -file $$reports/eco.failing.tsv
# The start must be release 1.0's database: the rebuilt chip, its synthesis and the partition views
# are held to the checksums that release 1.0's sign-off report lists for them.
$(ECO_BUILD)/eco.def: $(ECO_BUILD)/eco.stamp eco/release-1.0.sha256
	@mkdir -p $(ECO_BUILD)/reports
	@sha256sum --check --strict eco/release-1.0.sha256 > $(ECO_BUILD)/start.check 2>&1 \
	  || { cat $(ECO_BUILD)/start.check; echo "the rebuilt database is not release 1.0's"; exit 1; }
	@cat $(ECO_BUILD)/start.check
	FLOW_INPUT=$(ECO_START) FLOW_OUTPUT=$@ FLOW_SDC=$(SDC_mauke_evb) FLOW_REPORTS=$(ECO_BUILD)/reports \
	$(LAYOUT) -threads $(THREADS) -no_splash --run-record $(ECO_BUILD)/reports/eco.record.json \
	  -exit flow/mauke_evb/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 \
	  || (tail -30 $(ECO_BUILD)/eco.log; exit 1)
	@cat $(ECO_BUILD)/reports/eco.summary

# merged and filled layout, with release 1.0's seal ring and partition
$(ECO_BUILD)/sealring.gds: $(BUILD)/mauke_evb/sealring.gds
	cp $< $@

$(ECO_BUILD)/mauke_evb.gds: export PARTITION_GDS := $(BUILD)/evb_port/evb_port_filled.gds
$(ECO_BUILD)/mauke_evb.gds: $(ECO_BUILD)/eco.def $(ECO_BUILD)/sealring.gds flow/mauke_evb/gds.py \
  $(BUILD)/evb_port/evb_port_filled.gds $(MAUKE_PARTITION_LEF)
	$(GDS_MERGE) -zz -r flow/mauke_evb/gds.py -rd def_file=$< -rd gds_file=$@ > $(ECO_BUILD)/gds.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/gds.log; exit 1)

$(ECO_BUILD)/mauke_evb_filled.gds: $(ECO_BUILD)/mauke_evb.gds flow/lib/fill.py
	$(FILL_PYTHON) flow/lib/fill.py $< $@ --threads $(THREADS) > $(ECO_BUILD)/fill.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/fill.log; exit 1)
	@tail -3 $(ECO_BUILD)/fill.log

eco-source: $(ECO_SOURCE)/applied
eco: $(ECO_BUILD)/synth.v $(ECO_BUILD)/mauke_evb_filled.gds

.PHONY: eco eco-source

# picture of the ECO region with the added cells
doc/figures/mauke_evb_eco_region.png: $(ECO_BUILD)/eco.def flow/mauke_evb/eco_picture.py
	@mkdir -p $(dir $@)
	$(FILL_PYTHON) flow/mauke_evb/eco_picture.py $< $(ECO_BUILD)/reports/eco.cells.rpt $@
