EQCHECK ?= eqcheck
EQCHECK_STAGE ?= place
EQCHECK_SCAN_OUTPUTS ?= scan_out
EQCHECK_CONSTANTS ?= scan_en: 0
EQCHECK_DAMAGE_PORT ?= lane_ctrl

EQCHECK_KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQCHECK_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%_slow_1p08V_125C.lib
eqcheck_libs = $(EQCHECK_KIT_LIB) $(patsubst %,$(EQCHECK_SRAM_LIB),$(MACROS_$(1)))

comma := ,
empty :=
space := $(empty) $(empty)

EQCHECK_CLOCKS_PY := import json, sys; design = json.load(open(sys.argv[1])); \
  print(", ".join(clock["port"] for clock in design["clocks"]))
EQCHECK_RESETS_PY := import json, sys; design = json.load(open(sys.argv[1])); \
  resets = [design["reset"]] + design.get("more_resets", []); \
  print(", ".join("%s: %d" % (reset["port"], reset["active"] == "high") for reset in resets))
eqcheck_clocks = $(shell python3 -c '$(EQCHECK_CLOCKS_PY)' $(call design_json,$(1)))
eqcheck_resets = $(shell python3 -c '$(EQCHECK_RESETS_PY)' $(call design_json,$(1)))

# The checker refuses paths through a symbolic link and inputs in its own folder, so it
# runs in the real build folder with the netlist and reference in in/ below it.
$(BUILD)/eqcheck/%/job.yaml: $(BUILD)/%/$(EQCHECK_STAGE).def tools/eqcheck_netlist.tcl tools/eqcheck.yaml FORCE
	rm -rf $(dir $@)
	mkdir -p $(dir $@)in
	@for lib in $(call eqcheck_libs,$*); do test -f $$lib || { echo "missing library $$lib"; exit 1; }; done

	FLOW_BLOCK=$* FLOW_INPUT=$< NETLIST=$(dir $@)$(EQCHECK_STAGE).v CHECKED_NETLIST=$(dir $@)in/net.v \
	REMOVE_PORTS="$(EQCHECK_SCAN_OUTPUTS)" \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit tools/eqcheck_netlist.tcl > $(dir $@)netlist.log 2>&1 \
	  || (tail -20 $(dir $@)netlist.log; exit 1)

	$(SYNTHESIS) ref --top $* $(addprefix --lib ,$(call eqcheck_libs,$*)) \
	  $(addprefix --remove-port ,$(EQCHECK_SCAN_OUTPUTS)) --threads $(THREADS) \
	  --findings $(dir $@)ref.findings -o $(dir $@)in/ref.v $(call rtl_files,$*) > $(dir $@)ref.log 2>&1 \
	  || (tail -20 $(dir $@)ref.log; exit 1)

	sed -e 's|@TOP@|$*|' -e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(realpath $(call eqcheck_libs,$*)))|' \
	  -e 's|@CLOCKS@|$(call eqcheck_clocks,$*)|' -e 's|@RESETS@|$(call eqcheck_resets,$*)|' \
	  -e 's|@CONSTANTS@|$(EQCHECK_CONSTANTS)|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml > $@

# placed netlist against the RTL; only exit 0 is a proof
equivalence-%: $(BUILD)/eqcheck/%/job.yaml
	@cd -P $(dir $<) && start=$$(date +%s) && status=0 && \
	  { $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	  grep -h "Verdict:" run.log; echo "eqcheck $* exit $$status in $$(( $$(date +%s) - start )) s"; \
	  exit $$status

# The damaged copy has the input buffer of one port turned into an inverter. It must end
# in a difference (exit 1): no answer, a refusal or a tool fault does not count.
equivalence-%-bad: $(BUILD)/eqcheck/%/job.yaml
	rm -rf $(BUILD)/eqcheck/$*-bad
	mkdir -p $(BUILD)/eqcheck/$*-bad/in
	cp $< $(BUILD)/eqcheck/$*-bad/
	cp $(dir $<)in/ref.v $(dir $<)in/ref.v.boxes $(BUILD)/eqcheck/$*-bad/in/
	tclsh tools/eqcheck_damage.tcl $(dir $<)in/net.v $(BUILD)/eqcheck/$*-bad/in/net.v '$(EQCHECK_DAMAGE_PORT)'
	@cd -P $(BUILD)/eqcheck/$*-bad && start=$$(date +%s) && status=0 && \
	  { $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	  grep -h "Verdict:" run.log; echo "eqcheck $*-bad exit $$status in $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 1

.PRECIOUS: $(BUILD)/eqcheck/%/job.yaml
