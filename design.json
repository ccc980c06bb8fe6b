{
  "top": "corvo_jd",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/scale_saturate.sv",
    "rtl/complex_multiplier.sv",
    "rtl/prm_loader.sv",
    "rtl/mac_array.sv",
    "rtl/despreader.sv",
    "rtl/dfe_booth_encode.sv",
    "rtl/dfe_csa_tree.sv",
    "rtl/dfe_prefix_add.sv",
    "rtl/dfe_clip.sv",
    "rtl/dfe_cmac.sv",
    "rtl/canceller.sv",
    "rtl/solver.sv",
    "rtl/sequencer.sv",
    "rtl/sym_packer.sv",
    "rtl/axil_slave.sv",
    "rtl/csr.sv",
    "rtl/corvo_jd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 26.667,
      "target_ns": 26.667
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
    "top": "corvo_jd_tb",
    "files": [
      "tb/corvo_jd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=r2",
      "+test=extremes",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=malformed",
      "+test=tuser",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_reset +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/corvo_jd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/corvo_jd_func.sdc"
    ]
  },
  "goal": {
    "figure": "slot_cycles_over_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
