{
  "top": "sbr",
  "files": ["rtl/sbr_pkg.sv", "rtl/sbr.sv", "rtl/sbr_bank_port.sv", "rtl/sbr_best_price.sv", "rtl/sbr_carry_node.sv", "rtl/sbr_clock_gate.sv", "rtl/sbr_config.sv", "rtl/sbr_decode.sv", "rtl/sbr_egress.sv", "rtl/sbr_fill_lane.sv", "rtl/sbr_ingress.sv", "rtl/sbr_issue.sv", "rtl/sbr_journal_bank.sv", "rtl/sbr_journal_match.sv", "rtl/sbr_level_adder.sv", "rtl/sbr_level_bank.sv", "rtl/sbr_level_carry.sv", "rtl/sbr_level_update.sv", "rtl/sbr_occupancy.sv", "rtl/sbr_order_bank.sv", "rtl/sbr_order_hash.sv", "rtl/sbr_regfile_128x64.sv", "rtl/sbr_reset_reg.sv", "rtl/sbr_resolve.sv", "rtl/sbr_rollback_seq.sv", "rtl/sbr_sram_256x128.sv", "rtl/sbr_sram_256x64.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "sbr_tb", "files": ["tb/sbr_model_pkg.sv", "tb/sbr_stimulus_pkg.sv", "tb/sbr_tb.sv"], "inc": [], "data": [], "seconds": 40, "plusargs": ["+test=workload", "+test=random +seed=1", "+test=holds +seed=2", "+test=random +seed=3 +ready_high", "+test=reset +seed=4", "+test=directed_a", "+test=directed_b", "+test=directed_c", "+test=timeout_idle", "+test=timeout_load +seed=7", "+test=config", "+test=timeout_pair"]},
  "spec": "doc/spec.rst",
  "model": "tb/sbr_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sbr_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
