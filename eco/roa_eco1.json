{
  "top": "roa",
  "files": [
    "build/eco1/src/rtl/roa_sync.sv",
    "build/eco1/src/rtl/roa_reset_sync.sv",
    "build/eco1/src/rtl/roa_clock_gate.sv",
    "build/eco1/src/rtl/roa_word_aligner.sv",
    "build/eco1/src/rtl/roa_deskew_fifo.sv",
    "build/eco1/src/rtl/roa_cds.sv",
    "build/eco1/src/rtl/roa_sram_512x32.sv",
    "build/eco1/src/rtl/roa_bank.sv",
    "build/eco1/src/rtl/roa_write_xbar.sv",
    "build/eco1/src/rtl/roa_raster_reader.sv",
    "build/eco1/src/rtl/roa_line_seq.sv",
    "build/eco1/src/rtl/roa_regs.sv",
    "build/eco1/src/rtl/roa_reg_port.sv",
    "build/eco1/src/rtl/roa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "link_clk", "period_ns": 33.333, "target_ns": 33.333},
    {"port": "reg_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "link_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "roa_tb",
    "files": ["build/eco1/src/tb/roa_model.sv", "build/eco1/src/tb/roa_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=2",
      "+test=skew +seed=3",
      "+test=lockloss_pauses +seed=4",
      "+test=packet +seed=5",
      "+test=tags +seed=6",
      "+test=overrun_stall +seed=7",
      "+test=enable_masked +seed=8",
      "+test=linkreset_masked +seed=9",
      "+test=resets_masked +seed=10",
      "+test=resetsweep +seed=11",
      "+test=registers_meeting +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/tb/roa_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/roa_a.mk", "sdc": ["constraints/roa_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
