{
  "top": "pipal_tbu",
  "files": [
    "rtl/tbu_pkg.sv",
    "rtl/tbu_clock_gate.sv",
    "rtl/tbu_sync.sv",
    "rtl/tbu_reset_sync.sv",
    "rtl/tbu_reset_stage.sv",
    "rtl/tbu_sram_256x128.sv",
    "rtl/tbu_sram_128x64.sv",
    "rtl/tbu_context_table.sv",
    "rtl/tbu_ingress.sv",
    "rtl/tbu_request_xbar.sv",
    "rtl/tbu_bank.sv",
    "rtl/tbu_egress.sv",
    "rtl/tbu_miss_queue.sv",
    "rtl/tbu_tracker.sv",
    "rtl/tbu_link_tx.sv",
    "rtl/tbu_link_rx.sv",
    "rtl/tbu_inval_engine.sv",
    "rtl/tbu_cfg_port.sv",
    "rtl/tbu_cfg_regs.sv",
    "rtl/pipal_tbu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pipal_tbu_tb",
    "files": ["tb/pipal_tbu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=misses", "+test=ordering", "+test=remap", "+test=faults",
                 "+test=inval", "+test=resets", "+test=reset_lengths", "+test=registers",
                 "+test=stress +seed=1", "+test=stress +seed=2"]
  },
  "spec": "doc/spec.rst",
  "model": "model/tbu_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_translations_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
