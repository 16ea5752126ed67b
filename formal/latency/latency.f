cbp_pkg.sv
cbp_frag_crc.sv
cbp_ingress_port.sv
cbp_scheduler.sv
cbp_aligner.sv
cbp_readout_lane.sv
cbp_bus_station.sv
cbp_sector_combiner.sv
cbp_core.sv
latency_stubs.sv
latency_env_check.sv
latency_model.sv
latency_watch.sv
