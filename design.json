{
  "top": "norma_wcb",
  "files": [
    "rtl/wcb_clock_gate.sv",
    "rtl/wcb_table_ram.sv",
    "rtl/wcb_line_ram.sv",
    "rtl/wcb_ingress.sv",
    "rtl/wcb_owner.sv",
    "rtl/wcb_combine.sv",
    "rtl/wcb_dispatch.sv",
    "rtl/wcb_key.sv",
    "rtl/wcb_mac_engine.sv",
    "rtl/wcb_egress.sv",
    "rtl/wcb_passthrough.sv",
    "rtl/wcb_csr.sv",
    "rtl/norma_wcb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "cfg_clk", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "norma_wcb_tb",
    "files": ["tb/norma_wcb_tb_pkg.sv", "tb/norma_wcb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=timeout,timeout_age",
      "+test=capacity",
      "+test=fence",
      "+test=revoke",
      "+test=drops",
      "+test=flush",
      "+test=backpressure",
      "+test=resets,reset_readies",
      "+test=resets,passthrough_reset +seed=2",
      "+test=testmode,testmode_queue",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/combine.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "line_bytes_per_engine_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "A Lightweight, Plug-and-Play and Autonomous JTAG Authentication IP for Secure Device Testing",
    "NIST SP 800-232, Ascon-Based Lightweight Cryptography Standards for Constrained Devices"
  ]}
}
