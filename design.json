{
  "top": "kmb",
  "files": [
    "rtl/kmb_reset_synchronizer.sv",
    "rtl/kmb_clock_gate.sv",
    "rtl/kmb_sram_pair.sv",
    "rtl/kmb_input_writer.sv",
    "rtl/kmb_plane_bank.sv",
    "rtl/kmb_row_compare.sv",
    "rtl/kmb_row_index.sv",
    "rtl/kmb_row_pointer.sv",
    "rtl/kmb_row_pointers.sv",
    "rtl/kmb_comparator_lane.sv",
    "rtl/kmb_comparator_array.sv",
    "rtl/kmb_match_queue.sv",
    "rtl/kmb_compactor.sv",
    "rtl/kmb_output_fifo.sv",
    "rtl/kmb_control_registers.sv",
    "rtl/kmb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "aclk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kmb_tb",
    "files": [
      "tb/kmb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throttle",
      "+test=dense",
      "+test=bursts",
      "+test=tiles",
      "+test=fifo",
      "+test=resets",
      "+test=errors",
      "+test=alternating",
      "+test=clustered",
      "+test=envelope",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kmb_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kmb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_voxels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
