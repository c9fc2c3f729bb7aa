{
  "top": "tungsten_msb",
  "files": [
    "rtl/common/msb_pkg.sv",
    "rtl/common/msb_sync.sv",
    "rtl/common/msb_reset_sync.sv",
    "rtl/common/msb_clock_gate.sv",
    "rtl/common/msb_sram_256x64.sv",
    "rtl/common/msb_sram_128x64.sv",
    "rtl/slice/msb_slice_input.sv",
    "rtl/slice/msb_bank_arbiter.sv",
    "rtl/slice/msb_bank_queue.sv",
    "rtl/slice/msb_bank.sv",
    "rtl/slice/msb_read_port.sv",
    "rtl/slice/msb_slice.sv",
    "rtl/top/msb_apb.sv",
    "rtl/top/msb_ingress_port.sv",
    "rtl/top/msb_address_generator.sv",
    "rtl/top/msb_crossbar.sv",
    "rtl/top/msb_slot_allocator.sv",
    "rtl/top/msb_scoreboard.sv",
    "rtl/top/msb_release_engine.sv",
    "rtl/top/msb_output_stage.sv",
    "rtl/top/msb_counters.sv",
    "rtl/top/tungsten_msb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tungsten_msb_tb",
    "files": [
      "tb/msb_tb_pkg.sv",
      "tb/msb_launcher.sv",
      "tb/msb_pa_sink.sv",
      "tb/msb_apb_master.sv",
      "tb/tungsten_msb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=slots",
      "+test=dr1",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=apb",
      "+test=violations",
      "+test=zero",
      "+test=disable",
      "+test=bound",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/msb_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "msb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tungsten_msb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_meshlet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
