{
  "top": "cbp_packer",
  "files": [
    "rtl/cbp_pkg.sv",
    "rtl/cbp_sram_256x64.sv",
    "rtl/cbp_sram_64x256.sv",
    "rtl/cbp_sram_64x28.sv",
    "rtl/cbp_clock_gate.sv",
    "rtl/cbp_reset_pipe.sv",
    "rtl/cbp_ingress_port.sv",
    "rtl/cbp_scheduler.sv",
    "rtl/cbp_aligner.sv",
    "rtl/cbp_frag_crc.sv",
    "rtl/cbp_block_combiner.sv",
    "rtl/cbp_sector_combiner.sv",
    "rtl/cbp_open_store.sv",
    "rtl/cbp_readout_lane.sv",
    "rtl/cbp_bus_station.sv",
    "rtl/cbp_trailer_builder.sv",
    "rtl/cbp_core.sv",
    "rtl/cbp_egress.sv",
    "rtl/cbp_ctrl_lite.sv",
    "rtl/cbp_ctrl_regs.sv",
    "rtl/cbp_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "lite_clk", "period_ns": 1.7776, "target_ns": 1.7776}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "lite_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "cbp_packer_tb",
    "files": ["model/cbp_model.sv", "tb/cbp_packer_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=small_blocks",
      "+test=backpressure",
      "+test=latency",
      "+test=one_stream",
      "+test=flush",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cbp_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
