{
  "top": "roa",
  "files": [
    "rtl/roa_sync.sv",
    "rtl/roa_reset_sync.sv",
    "rtl/roa_clock_gate.sv",
    "rtl/roa_word_aligner.sv",
    "rtl/roa_deskew_fifo.sv",
    "rtl/roa_cds.sv",
    "rtl/roa_sram_512x32.sv",
    "rtl/roa_bank.sv",
    "rtl/roa_write_xbar.sv",
    "rtl/roa_raster_reader.sv",
    "rtl/roa_line_seq.sv",
    "rtl/roa_regs.sv",
    "rtl/roa_reg_port.sv",
    "rtl/roa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 10, "target_ns": 10},
    {"port": "link_clk", "period_ns": 25, "target_ns": 25},
    {"port": "reg_clk", "period_ns": 30, "target_ns": 30}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "link_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "roa_tb",
    "files": ["tb/roa_model.sv", "tb/roa_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=2 +period_ns=10",
      "+test=skew +seed=3 +period_ns=10",
      "+test=lockloss_pauses +seed=4 +period_ns=10",
      "+test=packet +seed=5 +period_ns=10",
      "+test=tags_testmode +seed=6 +period_ns=10",
      "+test=overrun_stall +seed=7 +period_ns=10",
      "+test=enable_masked +seed=8 +period_ns=10",
      "+test=linkreset_masked +seed=9 +period_ns=10",
      "+test=resets_masked +seed=10 +period_ns=10",
      "+test=resetsweep +seed=11 +period_ns=10",
      "+test=registers_meeting +seed=12 +period_ns=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/roa_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/roa_a.mk", "sdc": ["constraints/roa_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
