include = "signoff/mauke_evb.limits.toml"
design = "designs/mauke_evb.json"

# release 1.0's chip with the status read, a 3.3 mm die with 132,000 instances, filled
patience = 3

[vars]
partition_views = "build/evb_port/abstract"

[files]
synth = "build/mauke_evb/synth.v"
def = "build/mauke_evb/finish.def"
gds = "build/mauke_evb/mauke_evb_filled.gds"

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
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "evb_port"
lef = "$partition_views/evb_port.lef"
gds = "build/evb_port/evb_port_filled.gds"
lib = { slow = "$partition_views/evb_port_slow.lib", typical = "$partition_views/evb_port_typ.lib", fast = "$partition_views/evb_port_fast.lib" }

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
