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
