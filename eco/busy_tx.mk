# Failing cases of release 1.3's bench: the busy_tx test on the derivative without the change,
# and the bench on wrong versions of it. A case passes only when its run fails with its message.
BUSY_TX_CASES := base ignored at_pin tx_pin no_reset address_09 reset_one sticky flag_only register_only late_rise \
	config_not_live config_early lane_clear all_live lane_reset_open
BUSY_TX_CASE_DIR := $(BUSY_TX_BUILD)/cases
BUSY_TX_CASE_THREADS ?= 4
BUSY_TX_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BUSY_TX_MODELS := $(BUSY_TX_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BUSY_TX_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	$(BUSY_TX_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(BUSY_TX_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(BUSY_TX_KIT)/sg13g2_io/verilog/sg13g2_io.v
busy_tx_case_files = $(shell python3 -c 'import json, sys; d = json.load(open("designs/$(BUSY_TX).json")); \
	print(" ".join(f.replace(sys.argv[1], sys.argv[2], 1) for f in d["files"] + d["bench"]["files"]))' \
	$(BUSY_TX_SOURCE) $(BUSY_TX_CASE_DIR)/$(1)/src)

# the change left out: the derivative's RTL under the new bench
busy_tx_case_source_base := the derivative's RTL without $(BUSY_TX_PATCH)
busy_tx_case_change_base = cp $(DEEP_SOURCE)/rtl/*.sv $(BUSY_TX_CASE_DIR)/base/src/rtl/
busy_tx_case_test_base := busy_tx
busy_tx_case_says_base := read 8a .busy_tx written to 1. gives 0, expected 1

# flag 13 left out of the busy register's D input
busy_tx_case_test_ignored := busy_tx
busy_tx_case_says_ignored := busy did not rise in the transmit reset with busy_tx 1

# the term ORed at the pin instead of into the register, so busy does not hold after the handshake
busy_tx_case_test_at_pin := busy_tx
busy_tx_case_says_at_pin := busy is 0 with busy_tx 1 after the handshake, free space below busy_off, expected 1

# flag 13 from the transmit reset pin's synchronizer, which lets busy fall before the handshake ends
busy_tx_case_test_tx_pin := busy_tx
busy_tx_case_says_tx_pin := busy fell [0-9]* cycles after tx_rst_n rose with busy_tx 1, expected 8 to 14

# busy_tx kept through the core reset
busy_tx_case_test_no_reset := busy_tx
busy_tx_case_says_no_reset := read 8a .busy_tx after the core reset. gives 1, expected 0

# busy_tx written and read at 0x09, the address that the registers test writes as unlisted
busy_tx_case_test_address_09 := registers
busy_tx_case_says_address_09 := read 89 .write to an unlisted address. gives 1, expected 0

# busy_tx set by the core reset
busy_tx_case_test_reset_one := busy_tx
busy_tx_case_says_reset_one := read 8a .reset value of busy_tx. gives 1, expected 0

# writes of 0 ignored, so busy_tx stays 1 once written
busy_tx_case_test_sticky := busy_tx
busy_tx_case_says_sticky := read 8a .busy_tx written to FFFE. gives 1, expected 0

# flag 13 raises busy whatever busy_tx holds
busy_tx_case_test_flag_only := busy_tx
busy_tx_case_says_flag_only := busy is 1 with busy_tx written to 0 in the transmit reset, expected 0

# busy_tx raises busy without flag 13, also with the transmit side out of reset
busy_tx_case_test_register_only := busy_tx
busy_tx_case_says_register_only := busy is 1 with busy_tx 1 and the transmit side out of reset, expected 0

# the term three core cycles late, so busy rises late after tx_rst_n falls
busy_tx_case_test_late_rise := busy_tx
busy_tx_case_says_late_rise := busy rose [0-9]* cycles after tx_rst_n fell with busy_tx 1, expected at most 5

# Lane 0's configuration words are taken while it is out of the live set, so the write in the
# first lane cycle after the core reset gets through and raises busy in the held transmit reset.
busy_tx_case_test_config_not_live := busy_tx
busy_tx_case_says_config_not_live := busy is 1 after the core reset inside the transmit reset, expected 0

# configuration words taken as they leave the elastic buffer, ahead of the deskew buffer, so the
# read in the first lane cycle after the core reset is answered
busy_tx_case_test_config_early := busy_tx
busy_tx_case_says_config_early := read 8a .first lane cycle after the core reset. answered with 8a000001, [0-9]* cycles after it was sent, expected no status word

# busy_tx cleared while lane 0 is unaligned, as after its reset
busy_tx_case_test_lane_clear := busy_tx
busy_tx_case_says_lane_clear := read 8a .busy_tx after a write lost to the reset of lane 0. gives 0, expected 1

# register accesses lost while any lane is out of the live set, as in the first cycle after a lane's reset
busy_tx_case_test_all_live := busy_tx
busy_tx_case_says_all_live := read 8a .busy_tx written in the first lane cycle after the reset of lane 1. gives -1, expected 1

# lane 0's reset pin not wired to its partition, so lane 0 stays aligned and live
busy_tx_case_test_lane_reset_open := busy_tx
busy_tx_case_says_lane_reset_open := read 8a .first lane cycle after the reset of lane 0. answered with 8a000000, [0-9]* cycles after it was sent, expected no status word

define busy_tx_case_rules
busy_tx_case_source_$(1) ?= tests/cases/busy_tx_$(1).patch
busy_tx_case_change_$(1) ?= patch -d $(BUSY_TX_CASE_DIR)/$(1)/src -p1 --no-backup-if-mismatch --quiet < tests/cases/busy_tx_$(1).patch

$(BUSY_TX_CASE_DIR)/$(1)/src/applied: $(BUSY_TX_SOURCE)/applied $(DEEP_SOURCE)/applied $(wildcard tests/cases/busy_tx_$(1).patch)
	rm -rf $(BUSY_TX_CASE_DIR)/$(1)
	mkdir -p $(BUSY_TX_CASE_DIR)/$(1)
	cp -r $(BUSY_TX_SOURCE) $(BUSY_TX_CASE_DIR)/$(1)/src
	$$(busy_tx_case_change_$(1))
	touch $$@

# The bench's C++ is compiled unoptimized, because at -Os its largest file takes about three
# minutes to compile, and a run at -O0 still takes only some 15 s.
$(BUSY_TX_CASE_DIR)/$(1)/verilator/Vtb_mauke_evb: $(BUSY_TX_CASE_DIR)/$(1)/src/applied
	mkdir -p $(BUSY_TX_CASE_DIR)/$(1)/verilator
	verilator --binary --timing -j $(BUSY_TX_CASE_THREADS) -MAKEFLAGS OPT_FAST=-O0 --top-module tb_mauke_evb -DFUNCTIONAL \
		--x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
		--Mdir $(BUSY_TX_CASE_DIR)/$(1)/verilator -o Vtb_mauke_evb $(BUSY_TX_MODELS) $$(call busy_tx_case_files,$(1)) \
		> $(BUSY_TX_CASE_DIR)/$(1)/verilator/build.log 2>&1 || (tail -30 $(BUSY_TX_CASE_DIR)/$(1)/verilator/build.log; exit 1)

# The run's log is removed first, so that a build that fails leaves no old log to match. With
# BUSY_TX_CASE_BUILT set the bench is taken as built, and a build that failed shows its log.
busy-tx-case-$(1):
	@rm -f $(BUSY_TX_CASE_DIR)/$(1)/run.log
	@$(if $(BUSY_TX_CASE_BUILT),test -x $(BUSY_TX_CASE_DIR)/$(1)/verilator/Vtb_mauke_evb \
	  || { tail -30 $(BUSY_TX_CASE_DIR)/$(1)/verilator/build.log; exit 1; },$(MAKE) --no-print-directory $(BUSY_TX_CASE_DIR)/$(1)/verilator/Vtb_mauke_evb)
	@$(BUSY_TX_CASE_DIR)/$(1)/verilator/Vtb_mauke_evb +verilator+seed+1 +verilator+rand+reset+2 +seed=1 \
	  +test=$$(busy_tx_case_test_$(1)) +max_errors=100 +period_ns=8.316 > $(BUSY_TX_CASE_DIR)/$(1)/run.log 2>&1; \
	last=$$$$(grep -v '^- ' $(BUSY_TX_CASE_DIR)/$(1)/run.log | tail -1); echo "busy_tx case $(1): $$$$last"; \
	test "$$$$last" = "BENCH PASS"

busy-tx-bad-$(1):
	@$$(call check_case,$(MAKE) --no-print-directory busy-tx-case-$(1),$(BUSY_TX_CASE_DIR)/$(1)/run.log,$$(busy_tx_case_source_$(1)),$$(busy_tx_case_says_$(1)))

.PHONY: busy-tx-case-$(1) busy-tx-bad-$(1)
endef

$(foreach case,$(BUSY_TX_CASES),$(eval $(call busy_tx_case_rules,$(case))))

# The cases are built four at a time on one thread each, in one make, so that the sources'
# stamps are made once. Their runs take the benches as built and go four at a time as well,
# since a run's make then reads no stamp.
BUSY_TX_CASE_JOBS ?= 4

busy-tx-bad: busy-tx-source
	@mkdir -p $(BUSY_TX_CASE_DIR)
	@$(MAKE) --no-print-directory -k -j $(BUSY_TX_CASE_JOBS) BUSY_TX_CASE_THREADS=1 \
	  $(foreach case,$(BUSY_TX_CASES),$(BUSY_TX_CASE_DIR)/$(case)/verilator/Vtb_mauke_evb) \
	  > $(BUSY_TX_CASE_DIR)/build.log 2>&1 || true
	@$(MAKE) --no-print-directory -k -j $(BUSY_TX_CASE_JOBS) --output-sync=target BUSY_TX_CASE_BUILT=1 \
	  $(addprefix busy-tx-bad-,$(BUSY_TX_CASES))

.PHONY: busy-tx-bad
