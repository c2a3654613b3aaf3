{
  "top": "bae",
  "files": [
    "rtl/bae_sync.sv",
    "rtl/bae_reset_sync.sv",
    "rtl/bae_clock_gate.sv",
    "rtl/bae_sram_256x64.sv",
    "rtl/bae_fifo_ram_64x64.sv",
    "rtl/bae_async_fifo.sv",
    "rtl/bae_pack.sv",
    "rtl/bae_unpack.sv",
    "rtl/bae_row_engine.sv",
    "rtl/bae_bank.sv",
    "rtl/bae_address_unit.sv",
    "rtl/bae_scheduler.sv",
    "rtl/bae_emu_port.sv",
    "rtl/bae_host_port.sv",
    "rtl/bae_ring_node.sv",
    "rtl/bae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_emu",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "clk_host",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_emu_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bae_tb",
    "files": [
      "tb/bae_model.sv",
      "tb/bae_emu_agent.sv",
      "tb/bae_host_agent.sv",
      "tb/bae_ring_agent.sv",
      "tb/bae_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ordering",
      "+test=errors",
      "+test=reset_emu",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=reset_core +seed=2",
      "+test=reset_all +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bae_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_design_accesses_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
