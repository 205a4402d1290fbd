# hot spot on a derivative whose bank 2 of partition 1 has its top address bit stuck at 0
# The case passes only when the hot spot fails on a fragment of input 1 that comes out of
# output 2 ahead of an older one, because its words were written over unread ones.
HOTSPOT_CASE := $(BUILD)/deep/stuck_address
HOTSPOT_PATCH := tests/cases/deep_stuck_address.patch
HOTSPOT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HOTSPOT_MODELS := $(HOTSPOT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(HOTSPOT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	$(HOTSPOT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(HOTSPOT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(HOTSPOT_KIT)/sg13g2_io/verilog/sg13g2_io.v
HOTSPOT_FILES = $(shell python3 -c 'import json, sys; d = json.load(open("designs/mauke_evb_deep.json")); \
	print(" ".join(f.replace(sys.argv[1], sys.argv[2], 1) for f in d["files"] + d["bench"]["files"]))' \
	$(BUSY_TX_SOURCE) $(HOTSPOT_CASE)/src)

.PHONY: hotspot-bad hotspot-case

$(HOTSPOT_CASE)/src/applied: $(BUSY_TX_SOURCE)/applied $(HOTSPOT_PATCH)
	rm -rf $(HOTSPOT_CASE)/src
	mkdir -p $(HOTSPOT_CASE)
	cp -r $(BUSY_TX_SOURCE) $(HOTSPOT_CASE)/src
	patch -d $(HOTSPOT_CASE)/src -p1 --no-backup-if-mismatch --quiet < $(HOTSPOT_PATCH)
	touch $@

$(HOTSPOT_CASE)/verilator/Vtb_mauke_evb: $(HOTSPOT_CASE)/src/applied
	mkdir -p $(HOTSPOT_CASE)/verilator
	verilator --binary --timing -j 4 --top-module tb_mauke_evb -DFUNCTIONAL \
		--x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
		--Mdir $(HOTSPOT_CASE)/verilator -o Vtb_mauke_evb $(HOTSPOT_MODELS) $(HOTSPOT_FILES) \
		> $(HOTSPOT_CASE)/verilator/build.log 2>&1 || (tail -30 $(HOTSPOT_CASE)/verilator/build.log; exit 1)

hotspot-case: $(HOTSPOT_CASE)/verilator/Vtb_mauke_evb
	@$< +verilator+seed+1 +verilator+rand+reset+2 +test=hotspot +period_ns=8.316 > $(HOTSPOT_CASE)/hotspot.log 2>&1; \
	last=$$(grep -v '^- ' $(HOTSPOT_CASE)/hotspot.log | tail -1); echo "hotspot: $$last"; \
	test "$$last" = "BENCH PASS"

hotspot-bad:
	@$(call check_case,$(MAKE) --no-print-directory hotspot-case,$(HOTSPOT_CASE)/hotspot.log,$(HOTSPOT_PATCH),output 2: fragment 1\.[0-9]* .*passes over fragment 1\.)
