# chip bench under Verilator (two-state) and Poppy (four-state)
SIM_BUILD := build/tb
SIM_THREADS ?= 4
SIM_DESIGN := python3 -c "import json, sys; d = json.load(open('design.json'))
SIM_RTL := $(shell $(SIM_DESIGN); print(' '.join(d['files']))")
SIM_BENCH := $(shell $(SIM_DESIGN); print(' '.join(d['bench']['files']))")
SIM_TOP := $(shell $(SIM_DESIGN); print(d['bench']['top'])")
SIM_RUN_COUNT := $(shell $(SIM_DESIGN); print(len(d['bench']['plusargs']))")
SIM_RUN_INDEX := $(shell seq 0 $$(( $(SIM_RUN_COUNT) - 1 )))
SIM_PLUSARGS = $(shell $(SIM_DESIGN); print(d['bench']['plusargs'][$(1)])")
SIM_PERIOD := +period_ns=8.316
# seeds the simulator's start state and the bench's traffic alike
SIM_SEED ?= 1

# kit models: SRAM in its functional view, standard and I/O cells
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v

SIM_VERILATOR := $(SIM_BUILD)/verilator
SIM_POPPY := $(SIM_BUILD)/poppy

.PHONY: sim-build sim-bench sim-poppy sim-run-%

sim-build: $(SIM_VERILATOR)/V$(SIM_TOP)

$(SIM_VERILATOR)/V$(SIM_TOP): $(SIM_RTL) $(SIM_BENCH) tools/sim.mk
	mkdir -p $(SIM_VERILATOR)
	verilator --binary --timing -j $(SIM_THREADS) --top-module $(SIM_TOP) -DFUNCTIONAL \
		--x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
		--Mdir $(SIM_VERILATOR) -o V$(SIM_TOP) $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) \
		> $(SIM_VERILATOR)/build.log 2>&1 || (tail -30 $(SIM_VERILATOR)/build.log; exit 1)

# every run from the project's root; the summary ends on the first failure
sim-bench: sim-build
	@rm -f $(SIM_VERILATOR)/summary.txt
	@for index in $(SIM_RUN_INDEX); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-run-$$index || exit 1; \
	done
	@cat $(SIM_VERILATOR)/summary.txt

sim-run-%: sim-build
	@args='$(call SIM_PLUSARGS,$*)'; name=$$(echo $$args | tr -d '+' | tr '= ' '-_'); \
	start=$$(date +%s%N); \
	$(SIM_VERILATOR)/V$(SIM_TOP) +verilator+seed+$(SIM_SEED) +verilator+rand+reset+2 +seed=$(SIM_SEED) $$args $(SIM_PERIOD) \
		> $(SIM_VERILATOR)/$$name.log 2>&1; \
	end=$$(date +%s%N); \
	last=$$(grep -v '^- ' $(SIM_VERILATOR)/$$name.log | tail -1); \
	printf '%-16s %5d ms  %s\n' $$name $$(( (end - start) / 1000000 )) "$$last" >> $(SIM_VERILATOR)/summary.txt; \
	grep -q 'BENCH FAIL' $(SIM_VERILATOR)/$$name.log && { tail -25 $(SIM_VERILATOR)/$$name.log; exit 1; }; \
	test "$$last" = "BENCH PASS" || { tail -25 $(SIM_VERILATOR)/$$name.log; exit 1; }

# four-state, one run each
sim-poppy: $(SIM_RTL) $(SIM_BENCH)
	mkdir -p $(SIM_POPPY)
	@for index in $(SIM_RUN_INDEX); do \
		args=$$(python3 -c "import json; print(json.load(open('design.json'))['bench']['plusargs'][$$index])"); \
		name=$$(echo $$args | tr -d '+' | tr '= ' '-_'); \
		poppy sim --threads $(SIM_THREADS) --top $(SIM_TOP) -DFUNCTIONAL $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) \
			$$args $(SIM_PERIOD) > $(SIM_POPPY)/$$name.log 2>&1; \
		last=$$(grep -v "^poppy:" $(SIM_POPPY)/$$name.log | tail -1); echo "$$name: $$last"; \
		test "$$last" = "BENCH PASS" || exit 1; \
	done
