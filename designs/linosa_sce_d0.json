{
  "top": "linosa_sce",
  "files": [
    "build/d0/rtl/sce_pkg.sv",
    "build/d0/rtl/linosa_sce.sv",
    "build/d0/rtl/sce_clock_gate.sv",
    "build/d0/rtl/sce_compactor.sv",
    "build/d0/rtl/sce_id_bit.sv",
    "build/d0/rtl/sce_jump_chain.sv",
    "build/d0/rtl/sce_len_input.sv",
    "build/d0/rtl/sce_len_output.sv",
    "build/d0/rtl/sce_len_path.sv",
    "build/d0/rtl/sce_len_scanner.sv",
    "build/d0/rtl/sce_macro_gate.sv",
    "build/d0/rtl/sce_lookup_unit.sv",
    "build/d0/rtl/sce_out_buffer.sv",
    "build/d0/rtl/sce_reg_core.sv",
    "build/d0/rtl/sce_reg_port.sv",
    "build/d0/rtl/sce_reset_sync.sv",
    "build/d0/rtl/sce_spare_group.sv",
    "build/d0/rtl/sce_sram_256x128.sv",
    "build/d0/rtl/sce_sram_256x32.sv",
    "build/d0/rtl/sce_sram_256x64.sv",
    "build/d0/rtl/sce_string_ctrl.sv",
    "build/d0/rtl/sce_sync.sv",
    "build/d0/rtl/sce_window_former.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "linosa_sce_tb",
    "files": [
      "build/d0/tb/sce_ref_pkg.sv",
      "build/d0/tb/sce_bench_if.sv",
      "build/d0/tb/sce_bench_pkg.sv",
      "build/d0/tb/linosa_sce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=escape",
      "+test=short_columns",
      "+test=length_stalls",
      "+test=tiny_strings",
      "+test=east_stalls",
      "+test=length_errors",
      "+test=table_access",
      "+test=registers",
      "+test=resets",
      "+test=handshake_resets",
      "+test=cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/d0/model/sce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/pnr.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "window_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
