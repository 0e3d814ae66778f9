{
  "top": "terceira_enc",
  "files": [
    "rtl/enc_sync.v",
    "rtl/enc_reset_sync.v",
    "rtl/enc_clock_gate.v",
    "rtl/enc_sram_256x64.v",
    "rtl/enc_sram_256x128.v",
    "rtl/enc_regfile_128x64.v",
    "rtl/enc_stream_in.v",
    "rtl/enc_sequencer.v",
    "rtl/enc_act_store.v",
    "rtl/enc_param_store.v",
    "rtl/enc_mac_array.v",
    "rtl/enc_psum.v",
    "rtl/enc_requant.v",
    "rtl/enc_attention.v",
    "rtl/enc_out_port.v",
    "rtl/enc_ahb_slave.v",
    "rtl/enc_core_regs.v",
    "rtl/terceira_enc.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.867, "target_ns": 0.867},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_terceira_enc",
    "files": ["tb/tb_terceira_enc.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=dil1",
      "+test=minbeams",
      "+test=config_change",
      "+test=stalls",
      "+test=ahb +then=saturation",
      "+test=framing",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_release",
      "+test=aborts",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/terceira_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/terceira_enc.sdc"]},
  "goal": {"figure": "bench_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
