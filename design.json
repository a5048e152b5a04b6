{
  "top": "scd_top",
  "files": [
    "rtl/scd_sync.sv",
    "rtl/scd_clock_gate.sv",
    "rtl/scd_sram_1r1w.sv",
    "rtl/scd_row_assembler.sv",
    "rtl/scd_tile_store.sv",
    "rtl/scd_select_decode.sv",
    "rtl/scd_bd_kernel.sv",
    "rtl/scd_lrp_merge.sv",
    "rtl/scd_chase_engine.sv",
    "rtl/scd_flip_mapper.sv",
    "rtl/scd_syndrome_window.sv",
    "rtl/scd_toggle_table.sv",
    "rtl/scd_hard_engine.sv",
    "rtl/scd_output_reader.sv",
    "rtl/scd_apb_regs.sv",
    "rtl/scd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scd_tb",
    "files": [
      "tb/scd_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=dense",
      "+test=kernel",
      "+test=enable",
      "+test=core_reset",
      "+test=blind",
      "+test=apb_reset",
      "+test=framing",
      "+test=toggle_full",
      "+test=flood",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scd_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/scd.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
