# Host bridge out-of-context synthesis
read_verilog -Irtl/host rtl/host/host_bridge.v rtl/host/host_pins.v rtl/host/host_parser.v rtl/host/host_response.v rtl/host/host_master.v
read_verilog rtl/common/cdc_fifo.v rtl/common/cdc_handshake.v rtl/common/cdc_handshake_side.v rtl/common/cdc_sync2.v
read_verilog rtl/wrap/fpga/mem_dist.v rtl/wrap/fpga/mem_sdp_2clk.v
synth_ecp5 -top host_bridge

# Out of context the pin registers have no pads to go into, so they are
# placed in the fabric and timed as ordinary flops.
setattr -unset syn_useioff c:*
stat
