# the checks by which laypnr ends each partition stage under --run-record
# A stage fails on what its check finds: before placement nothing is judged, since cells have
# neither places nor buffers yet.
$(BUILD)/evb_port/floorplan.def: export STAGE_HOOK := check_run {}
$(BUILD)/evb_port/scan.def: export STAGE_HOOK := check_run {}
$(BUILD)/evb_port/pdn.def: export STAGE_HOOK := check_run {power_grid}
$(BUILD)/evb_port/place.def: export STAGE_HOOK := check_run {placement power_grid clocked timed}
$(BUILD)/evb_port/cts.def: export STAGE_HOOK := check_run {placement power_grid clocked timed setup hold limits}
$(BUILD)/evb_port/route.def: export STAGE_HOOK := check_run {placement power_grid clocked timed routed route_violations antennas setup hold limits}
$(BUILD)/evb_port/finish.def: export STAGE_HOOK := check_run {placement power_grid clocked timed routed route_violations antennas setup hold limits}

# metal fill in the finish stage
$(BUILD)/evb_port/finish.stamp: flow/lib/fill_rules.json

# Activ and GatPoly fill of the routed partition, which the chip's GDS takes
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(BUILD)/evb_port/evb_port_filled.gds: $(BUILD)/evb_port/evb_port.gds flow/lib/fill.py
	$(FILL_PYTHON) flow/lib/fill.py $< $@ --threads $(THREADS) > $(BUILD)/evb_port/fill.log 2>&1 \
	  || (tail -20 $(BUILD)/evb_port/fill.log; exit 1)
	@tail -3 $(BUILD)/evb_port/fill.log

fill-evb_port: $(BUILD)/evb_port/evb_port_filled.gds
.PHONY: fill-evb_port
