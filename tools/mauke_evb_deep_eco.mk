# Release 1.3 of the derivative: the patched chip top synthesized by gatesyn with release 1.0's
# script and the derivative partition's views, as the reference of the metal-only change's
# equivalence check. The layout of the change starts from release 1.2's routed chip and does not
# read this netlist.
BUSY_TX_RTL = $(call rtl_files,$(BUSY_TX))

$(BUSY_TX_BUILD)/synth.stamp: tools/synth.tcl $(SDC_mauke_evb_deep) $(BUSY_TX_BUILD)/src.stamp $(DEEP_PARTITION_LIB) $(DEEP_PARTITION_LEF) FORCE
	$(content_stamp)

$(BUSY_TX_BUILD)/synth.v: $(BUSY_TX_BUILD)/synth.stamp $(BUSY_TX_SOURCE)/applied
	@mkdir -p $(BUSY_TX_BUILD)/reports
	BLOCK=mauke_evb_deep THREADS=$(THREADS) OUT=$@ REPORTS=$(BUSY_TX_BUILD)/reports SDC=$(SDC_mauke_evb_deep) \
	RTL_FILES="$(BUSY_TX_RTL)" MACROS="$(MACROS_mauke_evb_deep)" BLACKBOXES="$(BLACKBOXES_mauke_evb_deep)" \
	EXTRA_LIBS="$(EXTRA_LIBS_mauke_evb_deep)" EXTRA_LEFS="$(EXTRA_LEFS_mauke_evb_deep)" \
	$(SYNTHESIS) tools/synth.tcl > $(BUSY_TX_BUILD)/synth.log 2>&1 || (tail -20 $(BUSY_TX_BUILD)/synth.log; exit 1)
	@grep -h "FLOW-040" $(BUSY_TX_BUILD)/synth.log

synth-$(BUSY_TX): $(BUSY_TX_BUILD)/synth.v

.PHONY: synth-$(BUSY_TX)
