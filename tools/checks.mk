# the project's own checks on routed levels and on the chip RTL, each with a failing case
CHECKS := $(BUILD)/scripts
CHECK_BLOCKS := evb_port mauke_evb evb_port_deep mauke_evb_deep
CHECK_QUIET := grep -v -e '^\[INFO' -e '^read ' -e '^generated-by'

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v

.PHONY: checks-evb_port checks-mauke_evb checks-cases checks-deep
.PHONY: $(foreach check,gray clocks scan shift-offset,$(addprefix $(check)-,$(CHECK_BLOCKS)))
.PHONY: xprop xprop-bad xprop-case gray-evb_port-bad clocks-evb_port-bad scan-evb_port-bad shift-offset-bad

checks-evb_port: gray-evb_port clocks-evb_port scan-evb_port shift-offset-evb_port
checks-mauke_evb: gray-mauke_evb clocks-mauke_evb scan-mauke_evb shift-offset-mauke_evb xprop
xprop xprop-case: eco-source
checks-cases: gray-evb_port-bad clocks-evb_port-bad scan-evb_port-bad shift-offset-bad xprop-bad flat-timing-bad ir-sum-bad

# Gray buses and clock trees, timed on the routed layout at both corners
# The layout is not rebuilt here: a level that has not been routed fails in the script.
GRAY_BUSES_evb_port := 2
GRAY_BUSES_mauke_evb := 16
GRAY_BUSES_evb_port_deep := 2
GRAY_BUSES_mauke_evb_deep := 16

# the derivative's levels with their partition and release 1.0's constraints
CHECK_PARTITION_evb_port_deep := evb_port_deep
CHECK_PARTITION_mauke_evb_deep := evb_port_deep
CHECK_CONSTRAINTS_evb_port_deep := evb_port
CHECK_CONSTRAINTS_mauke_evb_deep := mauke_evb

# the derivative's core skew, 0.8 ns less a margin for the spare flops and later changes
CLOCK_CORE_SKEW_mauke_evb_deep := 0.75

CHECK_OVERLAY ?=
SIGNOFF_REPORTS ?= $(BUILD)/signoff
CHECK_LAYOUT ?=
CHECK_STAGE ?= finish

timing_check = @mkdir -p $(CHECKS)/$(1); \
	CLOCK_CORE_SKEW=$(CLOCK_CORE_SKEW_$(1)) CHECK_BLOCK=$(1) CHECK_OUTPUT=$(CHECKS)/$(1) CHECK_OVERLAY=$(CHECK_OVERLAY) GRAY_BUSES=$(GRAY_BUSES_$(1)) \
	CHECK_SIGNOFF=$(SIGNOFF_REPORTS) CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_STAGE=$(CHECK_STAGE) \
	CHECK_PARTITION=$(CHECK_PARTITION_$(1)) CHECK_CONSTRAINTS=$(CHECK_CONSTRAINTS_$(1)) \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit scripts/$(2).tcl > $(CHECKS)/$(1)/$(3).log 2>&1; \
	status=$$?; $(CHECK_QUIET) $(CHECKS)/$(1)/$(3).log; exit $$status

$(addprefix gray-,$(CHECK_BLOCKS)): gray-%:
	$(call timing_check,$*,gray_report,gray)

$(addprefix clocks-,$(CHECK_BLOCKS)): clocks-%:
	$(call timing_check,$*,clock_report,clocks)

# a case passes only when the check fails on it, and for the reason it was made for
check_case = mkdir -p $(dir $(2)); \
	if $(1) > $(2).out 2>&1; then \
	  echo "$(3) passed the check"; exit 1; \
	elif grep -q "$(4)" $(2); then \
	  echo "$(3) fails as it should:"; grep -E "^FAIL|$(4)" $(2) | head -5; \
	else \
	  echo "$(3) failed for another reason, see $(2)"; exit 1; \
	fi

gray-evb_port-bad:
	@$(call check_case,$(MAKE) --no-print-directory gray-evb_port CHECKS=$(CHECKS)/case CHECK_OVERLAY=tests/cases/gray_slow_bit.tcl,$(CHECKS)/case/evb_port/gray.log,tests/cases/gray_slow_bit.tcl,GRAY FAIL)

clocks-evb_port-bad:
	@$(call check_case,$(MAKE) --no-print-directory clocks-evb_port CHECKS=$(CHECKS)/case CHECK_OVERLAY=tests/cases/clocks_late_sram.tcl,$(CHECKS)/case/evb_port/clocks.log,tests/cases/clocks_late_sram.tcl,CLOCKS FAIL)

# scan shift through every chain of the final netlists, from X, cells without delays
SCAN_NETLISTS_evb_port := $(BUILD)/evb_port/finish.v
SCAN_NETLISTS_mauke_evb := $(BUILD)/evb_port/finish.v $(BUILD)/mauke_evb/finish.v
SCAN_CHAINS_evb_port := scan_in:scan_out
SCAN_CHAINS_mauke_evb := $(foreach lane,0 1 2 3,in$(lane)_data[0]:out$(lane)_data[0]) in0_data[1]:out0_data[1]
SCAN_DEFINES_mauke_evb := -DSCAN_CHIP
SCAN_NETLISTS_evb_port_deep := $(BUILD)/evb_port_deep/finish.v
SCAN_NETLISTS_mauke_evb_deep := $(BUILD)/evb_port_deep/finish.v $(BUILD)/mauke_evb_deep/finish.v
SCAN_CHAINS_evb_port_deep := $(SCAN_CHAINS_evb_port)
SCAN_CHAINS_mauke_evb_deep := $(SCAN_CHAINS_mauke_evb)
SCAN_DEFINES_evb_port_deep := -DPARTITION_MODULE=evb_port_deep
SCAN_DEFINES_mauke_evb_deep := -DSCAN_CHIP -DCHIP_MODULE=mauke_evb_deep

scan_check = @mkdir -p $(CHECKS)/$(1)/scan; \
	for netlist in $(2); do \
	  test -f $$netlist || { echo "$$netlist is missing: $(1) is not routed"; exit 1; }; \
	done; \
	python3 scripts/scan_chain.py --top $(1) $(foreach chain,$(SCAN_CHAINS_$(1)),--chain '$(chain)') \
	  --plusargs $(CHECKS)/$(1)/scan/chains.args $(2) | tee $(CHECKS)/$(1)/scan/chains.log; \
	test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	poppy sim --threads $(THREADS) --top scan_tb -nospecify -DFUNCTIONAL $(SCAN_DEFINES_$(1)) $(CHECK_MODELS) $(2) tests/scan_tb.sv \
	  -f $(CHECKS)/$(1)/scan/chains.args > $(CHECKS)/$(1)/scan/sim.log 2>&1; \
	status=$$?; grep -E "^chain|SCAN" $(CHECKS)/$(1)/scan/sim.log; \
	test $$status -eq 0 && grep -q "SCAN PASS" $(CHECKS)/$(1)/scan/sim.log

$(addprefix scan-,$(CHECK_BLOCKS)): SHELL := /bin/bash
$(addprefix scan-,$(CHECK_BLOCKS)): scan-%:
	$(call scan_check,$*,$(SCAN_NETLISTS_$*))

scan-evb_port-bad: SHELL := /bin/bash
scan-evb_port-bad:
	@$(call check_case,$(MAKE) --no-print-directory scan-evb_port CHECKS=$(CHECKS)/case SCAN_NETLISTS_evb_port=tests/cases/scan_closed_gate_evb_port.v,$(CHECKS)/case/evb_port/scan/sim.log,tests/cases/scan_closed_gate_evb_port.v,SCAN FAIL)

# scan shift with each tester clock moved earlier and later than the others by the tester's
# bound, on a level's sign-off run
# SHIFT_DEF times a layout's DEF instead, with SHIFT_SPEF or placement estimates, and CHECK_VIEWS
# names the partition views for a chip.
SHIFT_OFFSET := 10.0
SHIFT_SDC ?=
SHIFT_DEF ?=
SHIFT_SPEF ?=
CHECK_VIEWS ?=

shift_check = @mkdir -p $(CHECKS)/$(1); \
	CHECK_BLOCK=$(1) CHECK_OUTPUT=$(CHECKS)/$(1)/shift_offset CHECK_SIGNOFF=$(SIGNOFF_REPORTS) CHECK_LAYOUT=$(CHECK_LAYOUT) \
	CHECK_PARTITION=$(CHECK_PARTITION_$(1)) CHECK_CONSTRAINTS=$(CHECK_CONSTRAINTS_$(1)) CHECK_VIEWS=$(CHECK_VIEWS) \
	SHIFT_OFFSET=$(SHIFT_OFFSET) SHIFT_SDC=$(SHIFT_SDC) SHIFT_DEF=$(SHIFT_DEF) SHIFT_SPEF=$(SHIFT_SPEF) \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit scripts/shift_offset.tcl > $(CHECKS)/$(1)/shift_offset.log 2>&1; \
	status=$$?; $(CHECK_QUIET) -e '^\[WARNING' $(CHECKS)/$(1)/shift_offset.log; \
	test $$status -eq 0 && grep -q "^SHIFT OFFSET PASS" $(CHECKS)/$(1)/shift_offset.log

$(addprefix shift-offset-,$(CHECK_BLOCKS)): shift-offset-%:
	$(call shift_check,$*)

# the chip's shift constraints with chain 4's scan input still on in0_clk
shift-offset-bad:
	@$(call check_case,$(MAKE) --no-print-directory shift-offset-mauke_evb CHECKS=$(CHECKS)/case SHIFT_SDC=tests/cases/mauke_evb_shift_lane_clock.sdc,$(CHECKS)/case/mauke_evb/shift_offset.log,tests/cases/mauke_evb_shift_lane_clock.sdc,hold: .* worst in0_data\[1\] (in0_clk) -> [^ ]*/SCD (core_clk))

# four-state chip RTL with every reset pin pulsed, control pins watched in reset and after
XPROP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mauke_evb.json"))["files"]))')
XPROP_DEFINES ?=

xprop_check = @mkdir -p $(CHECKS)/xprop; \
	poppy sim --threads $(THREADS) --top xprop_tb -DFUNCTIONAL $(XPROP_DEFINES) $(CHECK_MODELS) $(XPROP_RTL) tests/xprop_tb.sv $(1) \
	  > $(CHECKS)/xprop/$(2).log 2>&1; \
	status=$$?; grep -E "XPROP|unknown|undriven" $(CHECKS)/xprop/$(2).log; \
	test $$status -eq 0 && grep -q "XPROP PASS" $(CHECKS)/xprop/$(2).log

xprop:
	$(call xprop_check,,sim)

xprop-bad:
	@$(call check_case,$(MAKE) --no-print-directory xprop-case,$(CHECKS)/xprop/case.log,tests/cases/xprop_floating_tx_reset.args,XPROP FAIL)

xprop-case:
	$(call xprop_check,-f tests/cases/xprop_floating_tx_reset.args,case)

# flat timing of the chip with every partition copy as its own netlist, both modes at both corners,
# and the static drop of both levels added per rail, from the sign-off runs
FLAT := $(BUILD)/flat
IR_PARTITION ?= $(SIGNOFF_REPORTS)/evb_port/report.json
IR_CHIP ?= $(SIGNOFF_REPORTS)/mauke_evb/report.json
IR_CHIP_NAME ?= mauke_evb
IR_PARTITION_NAME ?= evb_port
IR_PARTITION_LIMITS ?= signoff/evb_port.limits.toml
IR_CHIP_LIMITS ?= signoff/mauke_evb.limits.toml
FLAT_BLOCK ?=
FLAT_PARTITION ?=
FLAT_CONSTRAINTS ?=

.PHONY: flat-timing flat-timing-bad ir-sum ir-sum-bad

flat-timing:
	@mkdir -p $(FLAT)
	@CHECK_OUTPUT=$(FLAT) CHECK_OVERLAY=$(CHECK_OVERLAY) CHECK_SIGNOFF=$(SIGNOFF_REPORTS) \
	CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_STAGE=$(CHECK_STAGE) \
	CHECK_BLOCK=$(FLAT_BLOCK) CHECK_PARTITION=$(FLAT_PARTITION) CHECK_CONSTRAINTS=$(FLAT_CONSTRAINTS) \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/flat_timing.log 2>&1; \
	status=$$?; $(CHECK_QUIET) -e '^wrote ' -e '^\[WARNING' $(FLAT)/flat_timing.log; \
	test $$status -eq 0 && grep -q "^FLAT PASS" $(FLAT)/flat_timing.log

flat-timing-bad:
	@$(call check_case,$(MAKE) --no-print-directory flat-timing FLAT=$(FLAT)/case CHECK_OVERLAY=tests/cases/flat_short_core_clock.tcl,$(FLAT)/case/flat_timing.log,tests/cases/flat_short_core_clock.tcl,FAIL func slow setup: WNS -[2-9])

ir-sum: SHELL := /bin/bash
ir-sum:
	@mkdir -p $(FLAT)
	@python3 scripts/ir_sum.py --partition $(IR_PARTITION) --chip $(IR_CHIP) --chip-name $(IR_CHIP_NAME) \
	  --partition-name $(IR_PARTITION_NAME) --partition-limits $(IR_PARTITION_LIMITS) --chip-limits $(IR_CHIP_LIMITS) | tee $(FLAT)/ir_sum.log; \
	exit $${PIPESTATUS[0]}

ir-sum-bad:
	@$(call check_case,$(MAKE) --no-print-directory ir-sum FLAT=$(FLAT)/case IR_PARTITION=tests/cases/ir_sum_partition.json IR_CHIP=tests/cases/ir_sum_chip_over.json,$(FLAT)/case/ir_sum.log,tests/cases/ir_sum_chip_over.json,FAIL VDD chip: .* over its)

# the project's own checks on the derivative's routed levels and its chip RTL
DEEP_XPROP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mauke_evb_deep.json"))["files"]))')
DEEP_FLAT := FLAT=$(BUILD)/flat/mauke_evb_deep FLAT_BLOCK=mauke_evb_deep FLAT_PARTITION=evb_port_deep FLAT_CONSTRAINTS=mauke_evb

checks-deep: deep-source busy-tx-source
	@status=0; \
	$(MAKE) --no-print-directory gray-evb_port_deep clocks-evb_port_deep scan-evb_port_deep shift-offset-evb_port_deep || status=1; \
	$(MAKE) --no-print-directory gray-mauke_evb_deep clocks-mauke_evb_deep scan-mauke_evb_deep shift-offset-mauke_evb_deep || status=1; \
	$(MAKE) --no-print-directory xprop CHECKS=$(CHECKS)/deep XPROP_RTL="$(DEEP_XPROP_RTL)" XPROP_DEFINES=-DCHIP_MODULE=mauke_evb_deep || status=1; \
	$(MAKE) --no-print-directory flat-timing $(DEEP_FLAT) || status=1; \
	$(MAKE) --no-print-directory ir-sum $(DEEP_FLAT) IR_PARTITION=$(SIGNOFF_REPORTS)/evb_port_deep/report.json \
	  IR_CHIP=$(SIGNOFF_REPORTS)/mauke_evb_deep/report.json IR_CHIP_NAME=mauke_evb_deep IR_PARTITION_NAME=evb_port_deep \
	  IR_PARTITION_LIMITS=signoff/evb_port_deep.limits.toml IR_CHIP_LIMITS=signoff/mauke_evb_deep.limits.toml || status=1; \
	exit $$status
