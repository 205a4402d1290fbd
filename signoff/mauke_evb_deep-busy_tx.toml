include = "signoff/mauke_evb_deep.limits.toml"
name = "mauke_evb_deep-busy_tx"
design = "designs/mauke_evb_deep-busy_tx.json"

# release 1.3: the derivative chip with busy_tx and status flag 13, made with metal and vias
# on the routed spare-cell base
patience = 3

[vars]
partition_views = "build/evb_port_deep/abstract"

[files]
synth = "build/mauke_evb_deep-busy_tx/synth.v"
def = "build/mauke_evb_deep-busy_tx/eco.def"
gds = "build/mauke_evb_deep-busy_tx/mauke_evb_deep_filled.gds"

# The change starts from the signed-off base's routed and filled database, which make rebuilds
# from the base's own scripts and holds to its checksums. Spare cells are joined to new nets by
# metal and vias only, so no cell may be added, removed, moved or resized, and every base layer,
# fill included, stays as it was.
[frozen]
start = "build/mauke_evb_deep/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "a metal-only change on the spare-cell base: spare gates and one spare flop joined to the new nets, with incremental routing and metal fill renewed on the tiles it crosses"

# the kit's views with the pads and their bond pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

[[mode]]
name = "func"
sdc = ["constraints/mauke_evb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mauke_evb.shift.sdc"]

# views
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "evb_port_deep"
lef = "$partition_views/evb_port_deep.lef"
gds = "build/evb_port_deep/evb_port_deep_filled.gds"
lib = { slow = "$partition_views/evb_port_deep_slow.lib", typical = "$partition_views/evb_port_deep_typ.lib", fast = "$partition_views/evb_port_deep_fast.lib" }

# pads at each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[timing.macro_pin]]
name = ["*u_cell/pad"]
reason = "the 16 mA output pads drive the 10 pF board load, which lies past their Liberty limit but inside their delay tables"

# crossings between the core and transmit clocks
[[crossing]]
scheme = "synchroniser"
from = ["*u_tx_buffer*wr_gray_q*", "*u_tx_buffer*rd_gray_q*"]
reason = "Gray-coded transmit buffer pointers, one 3-stage synchronizer per bit"

[[crossing]]
scheme = "synchroniser"
from = ["*u_tx_buffer*request_q*", "*u_tx_buffer*acknowledge_q*"]
reason = "reset handshake flags of the transmit buffers, each into a 2-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_tx_buffer*mem_q*"]
reason = "transmit buffer words, read through a mux behind the synchronized write pointer"

# reset pins
[[crossing]]
scheme = "other"
from = ["core_rst_n", "in*_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.lane_rst_n"]
reason = "the raw resets enter each partition, which synchronizes them itself and checks that in its own sign-off"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a 2-stage synchronizer in each domain"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
reason = "scan flops and chains are added after synthesis; the chip's own chain ends on the scan mux of out0_data[1], whose test-mode input the RTL ties to the chain's scan input, so test mode is compared only in the project's scan shift simulation"
stage = "layout"

[[allow]]
what = "latch"
names = ["scan_lockup_core", "scan_lockup_tx"]
reason = "lockup latches of the top's chain, after the core flops and before the falling-edge transmit flops"

# tester timing in scan shift, every port against the clock that the tester drives with it
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.3, 24.0]
output_ns = [0.0, 16.0]
load_ff = 10000

# a metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
