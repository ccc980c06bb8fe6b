{
  "top": "corvo_jd",
  "files": [
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_512x32.sv",
    "build/eco/rtl/sram_256x32.sv",
    "build/eco/rtl/scale_saturate.sv",
    "build/eco/rtl/complex_multiplier.sv",
    "build/eco/rtl/prm_loader.sv",
    "build/eco/rtl/mac_array.sv",
    "build/eco/rtl/despreader.sv",
    "build/eco/rtl/dfe_booth_encode.sv",
    "build/eco/rtl/dfe_csa_tree.sv",
    "build/eco/rtl/dfe_prefix_add.sv",
    "build/eco/rtl/dfe_clip.sv",
    "build/eco/rtl/dfe_cmac.sv",
    "build/eco/rtl/dfe_damp.sv",
    "build/eco/rtl/canceller.sv",
    "build/eco/rtl/solver.sv",
    "build/eco/rtl/sequencer.sv",
    "build/eco/rtl/sym_packer.sv",
    "build/eco/rtl/axil_slave.sv",
    "build/eco/rtl/csr.sv",
    "build/eco/rtl/corvo_jd.sv"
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
      "build/eco/tb/corvo_jd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=damped",
      "+test=partial",
      "+test=r2",
      "+test=extremes",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=malformed,tuser",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_reset +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/corvo_jd_model.py",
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
