{
  "top": "idd_slice",
  "files": [
    "rtl/idd_apb_commit.sv",
    "rtl/idd_apb_regs.sv",
    "rtl/idd_bmu.sv",
    "rtl/idd_bmu_clamp.sv",
    "rtl/idd_bmu_predict.sv",
    "rtl/idd_bmu_radix4.sv",
    "rtl/idd_bmu_scale.sv",
    "rtl/idd_clock_gate.sv",
    "rtl/idd_input_buffer.sv",
    "rtl/idd_output_fifo.sv",
    "rtl/idd_output_pack.sv",
    "rtl/idd_qpp.sv",
    "rtl/idd_scheduler.sv",
    "rtl/idd_siso.sv",
    "rtl/idd_sova.sv",
    "rtl/idd_sova_acs.sv",
    "rtl/idd_sova_best.sv",
    "rtl/idd_sova_extrinsic.sv",
    "rtl/idd_sova_final_reliability.sv",
    "rtl/idd_sova_prefix_adder.sv",
    "rtl/idd_sova_update.sv",
    "rtl/idd_sram.sv",
    "rtl/idd_status_snapshot.sv",
    "rtl/idd_sync.sv",
    "rtl/idd_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "idd_slice_tb",
    "files": [
      "tb/idd_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spine",
      "+test=reset_codeword",
      "+test=reset_output",
      "+test=preset_traffic",
      "+test=preset_commit",
      "+test=commit_traffic",
      "+test=framing",
      "+test=backpressure +seed=1",
      "+test=regs",
      "+test=need_commit",
      "+test=stress"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/idd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/idd_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}