{
  "top": "sfc_slice",
  "files": [
    "rtl/common/sfc_pkg.sv",
    "rtl/common/sfc_clock_gate.sv",
    "rtl/common/sfc_ram_bank.sv",
    "rtl/common/sfc_ram_rowptr.sv",
    "rtl/common/sfc_regfile_dense.sv",
    "rtl/common/sfc_reset_sync.sv",
    "rtl/common/sfc_sync.sv",
    "rtl/slice/sfc_advance.sv",
    "rtl/slice/sfc_compaction.sv",
    "rtl/slice/sfc_compaction_place.sv",
    "rtl/slice/sfc_dense_banks.sv",
    "rtl/slice/sfc_front_dense.sv",
    "rtl/slice/sfc_front_fetch.sv",
    "rtl/slice/sfc_front_sequence.sv",
    "rtl/slice/sfc_order_check.sv",
    "rtl/slice/sfc_prefix.sv",
    "rtl/slice/sfc_readout.sv",
    "rtl/slice/sfc_readout_unskew.sv",
    "rtl/slice/sfc_rowptr_stage.sv",
    "rtl/slice/sfc_scatter.sv",
    "rtl/slice/sfc_slice.sv",
    "rtl/slice/sfc_slice_back.sv",
    "rtl/slice/sfc_slice_front.sv",
    "rtl/slice/sfc_stream_bank.sv",
    "rtl/slice/sfc_window.sv",
    "rtl/slice/sfc_window_shift.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "lovcen_sfc_tb",
    "files": [
      "rtl/top/sfc_top_pkg.sv",
      "rtl/top/lovcen_sfc.sv",
      "rtl/top/sfc_ahb_regs.sv",
      "rtl/top/sfc_async_fifo.sv",
      "rtl/top/sfc_concentrator.sv",
      "rtl/top/sfc_cw_queue.sv",
      "rtl/top/sfc_cwr_concentrator.sv",
      "rtl/top/sfc_dispatcher.sv",
      "rtl/top/sfc_noc_if.sv",
      "rtl/top/sfc_reset_handshake.sv",
      "rtl/top/sfc_reset_pipe.sv",
      "rtl/top/sfc_rr_arbiter.sv",
      "rtl/top/sfc_slice_link.sv",
      "model/sfc_model_pkg.sv",
      "tb/sfc_tb_pkg.sv",
      "tb/sfc_tb_runs_pkg.sv",
      "tb/sfc_noc_model.sv",
      "tb/sfc_tile_engine.sv",
      "tb/sfc_cwr_memory.sv",
      "tb/lovcen_sfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=csr,completion_fill",
      "+test=expand",
      "+test=edge",
      "+test=blocked",
      "+test=transposed",
      "+test=compress",
      "+test=malformed",
      "+test=noc",
      "+test=credits",
      "+test=core_reset,core_reset_edge,core_reset_status",
      "+test=ahb_reset,ahb_reset_edge",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sfc_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/sfc_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
