{
  "top": "dfu",
  "files": [
    "rtl/dfu_pkg.sv",
    "rtl/dfu_clock_gate.sv",
    "rtl/dfu_sram_64x64.sv",
    "rtl/dfu_declet_decode.sv",
    "rtl/dfu_declet_encode.sv",
    "rtl/dfu_residue_gen.sv",
    "rtl/dfu_residue3_gen.sv",
    "rtl/dfu_issue.sv",
    "rtl/dfu_regfile.sv",
    "rtl/dfu_unpack_operand.sv",
    "rtl/dfu_unpack.sv",
    "rtl/dfu_align.sv",
    "rtl/dfu_bcd_add.sv",
    "rtl/dfu_mul_multiples.sv",
    "rtl/dfu_mul_tree.sv",
    "rtl/dfu_mul_final.sv",
    "rtl/dfu_round.sv",
    "rtl/dfu_parity_predict.sv",
    "rtl/dfu_pack.sv",
    "rtl/dfu_parity_check.sv",
    "rtl/dfu_checker.sv",
    "rtl/dfu_axi_regs.sv",
    "rtl/dfu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.925926, "target_ns": 0.925926},
    {"port": "aclk", "period_ns": 1.851852, "target_ns": 1.851852}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "dfu_tb",
    "files": ["tb/dfu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mul_stream",
      "+test=inject",
      "+test=vectors",
      "+test=random",
      "+test=regfile",
      "+test=axi",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=illegal"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfu_model.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Self Checking in Current Floating-Point Units (Lipetz and Schwarz)", "IEEE 754-2008"]}
}
