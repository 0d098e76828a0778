{
  "top": "leie_slice",
  "files": [
    "rtl/leie_pkg.sv",
    "rtl/leie_secded_pkg.sv",
    "rtl/leie_slice_pkg.sv",
    "rtl/leie_clock_gate.sv",
    "rtl/leie_fifo.sv",
    "rtl/leie_sram_64x256.sv",
    "rtl/leie_sram_256x128.sv",
    "rtl/leie_sram_256x64.sv",
    "rtl/leie_secded_encode.sv",
    "rtl/leie_secded_syndrome.sv",
    "rtl/leie_secded_correct.sv",
    "rtl/leie_slice.sv",
    "rtl/leie_slice_arbiter.sv",
    "rtl/leie_slice_control.sv",
    "rtl/leie_slice_data_pipeline.sv",
    "rtl/leie_slice_fill.sv",
    "rtl/leie_slice_miss_buffer.sv",
    "rtl/leie_slice_outbound.sv",
    "rtl/leie_slice_response.sv",
    "rtl/leie_slice_tag_pipeline.sv",
    "rtl/leie_slice_walk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "leie_llc_tb",
    "files": [
      "rtl/leie_cluster_port.sv",
      "rtl/leie_config_decoder.sv",
      "rtl/leie_fill_buffer.sv",
      "rtl/leie_home_select.sv",
      "rtl/leie_inval_engine.sv",
      "rtl/leie_llc.sv",
      "rtl/leie_mesh_rx.sv",
      "rtl/leie_mesh_tx.sv",
      "rtl/leie_request_xbar.sv",
      "rtl/leie_response_skid.sv",
      "rtl/leie_response_xbar.sv",
      "rtl/leie_round_robin.sv",
      "tb/leie_tb_pkg.sv",
      "tb/leie_ref_model.sv",
      "tb/leie_cluster_port.sv",
      "tb/leie_mesh_model.sv",
      "tb/leie_llc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=3",
      "+test=write_merge",
      "+test=eviction",
      "+test=upgrade",
      "+test=inv_race",
      "+test=reset",
      "+test=config",
      "+test=poison",
      "+test=deadlock,gets_payload,held_data,held_memwrite,held_writeback",
      "+test=secded",
      "+test=full_miss_buffer"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/leie_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/leie_slice/config.mk",
    "sdc": [
      "constraints/leie_slice.func.sdc",
      "constraints/leie_slice.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
