{
  "top": "scd_top",
  "files": [
    "build/eco/rtl/scd_sync.sv",
    "build/eco/rtl/scd_clock_gate.sv",
    "build/eco/rtl/scd_sram_1r1w.sv",
    "build/eco/rtl/scd_row_assembler.sv",
    "build/eco/rtl/scd_tile_store.sv",
    "build/eco/rtl/scd_select_decode.sv",
    "build/eco/rtl/scd_bd_kernel.sv",
    "build/eco/rtl/scd_lrp_merge.sv",
    "build/eco/rtl/scd_chase_engine.sv",
    "build/eco/rtl/scd_flip_mapper.sv",
    "build/eco/rtl/scd_syndrome_window.sv",
    "build/eco/rtl/scd_toggle_table.sv",
    "build/eco/rtl/scd_hard_engine.sv",
    "build/eco/rtl/scd_output_reader.sv",
    "build/eco/rtl/scd_apb_regs.sv",
    "build/eco/rtl/scd_top.sv"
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
      "build/eco/tb/scd_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": [
      "eco/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=eco/cases",
      "+test=gaps +cases=eco/cases",
      "+test=dense +cases=eco/cases",
      "+test=kernel +cases=eco/cases",
      "+test=enable +cases=eco/cases",
      "+test=core_reset +cases=eco/cases",
      "+test=blind +cases=eco/cases",
      "+test=apb_reset +cases=eco/cases",
      "+test=framing_cut,framing_double_cut,framing +cases=eco/cases",
      "+test=toggle_full +cases=eco/cases",
      "+test=flood +cases=eco/cases",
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
