# Word alignment of the lane receiver, proved on every legal stream (see lane_receiver_align.sv).
# RECEIVER names the receiver source; the Makefile passes rtl/lane_receiver.sv or a failing case.
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top lane_receiver_align evb_pkg.sv lane_receiver.sv lane_receiver_align.sv
prep -top lane_receiver_align

[files]
evb_pkg.sv ../../rtl/evb_pkg.sv
lane_receiver.sv ../../rtl/lane_receiver.sv
lane_receiver_align.sv lane_receiver_align.sv
