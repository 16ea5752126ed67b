rtl/models/fakeram7_64x256.sv
rtl/models/fakeram7_64x28.sv
rtl/models/fakeram_256x64.sv
rtl/cbp_pkg.sv
rtl/cbp_sram_256x64.sv
rtl/cbp_sram_64x256.sv
rtl/cbp_sram_64x28.sv
rtl/cbp_clock_gate.sv
rtl/cbp_reset_pipe.sv
rtl/cbp_ingress_port.sv
rtl/cbp_scheduler.sv
rtl/cbp_aligner.sv
rtl/cbp_frag_crc.sv
rtl/cbp_block_combiner.sv
rtl/cbp_sector_combiner.sv
rtl/cbp_open_store.sv
rtl/cbp_readout_lane.sv
rtl/cbp_bus_station.sv
rtl/cbp_trailer_builder.sv
rtl/cbp_core.sv
rtl/cbp_egress.sv
rtl/cbp_ctrl_lite.sv
rtl/cbp_ctrl_regs.sv
rtl/cbp_packer.sv
model/cbp_model.sv
tb/cbp_packer_tb.sv
