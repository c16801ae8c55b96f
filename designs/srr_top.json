{
  "top": "srr_top",
  "files": [
    "rtl/srr_pkg.sv",
    "rtl/srr_clock_gate.sv",
    "rtl/srr_tile_input_buffer.sv",
    "rtl/srr_tile_test.sv",
    "rtl/srr_tile_recirc_buffer.sv",
    "rtl/srr_tile_loop.sv",
    "rtl/srr_tile_dispatch.sv",
    "rtl/srr_tile.sv",
    "rtl/srr_top_pkg.sv",
    "rtl/srr_sync.sv",
    "rtl/srr_reset_sync.sv",
    "rtl/srr_queue_ram.sv",
    "rtl/srr_top_apb.sv",
    "rtl/srr_top_arbiter.sv",
    "rtl/srr_top_config_core.sv",
    "rtl/srr_top_config_pclk.sv",
    "rtl/srr_top_distribution.sv",
    "rtl/srr_top_fp16_compare.sv",
    "rtl/srr_top_mbist.sv",
    "rtl/srr_top_neighbour.sv",
    "rtl/srr_top_port.sv",
    "rtl/srr_top_slot.sv",
    "rtl/srr_top_steer.sv",
    "rtl/srr_top_tap.sv",
    "rtl/srr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srr_top_tb",
    "files": [
      "model/fakeregfile_128x64.sv",
      "model/srr_model_pkg.sv",
      "tb/srr_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=partial_off",
      "+test=full",
      "+test=config",
      "+test=mbist",
      "+test=mbist_fault +sram_stuck_path=u_hi,u_slot0.u_ram.u_lo,u_slot1.u_ram.u_lo,u_slot2.u_ram.u_lo,u_slot4.u_ram.u_lo,u_slot5.u_ram.u_lo,u_slot6.u_ram.u_lo,u_slot7.u_ram.u_lo +sram_stuck_bit=5",
      "+test=reset_alone +verilator+rand+reset+2 +verilator+seed+15",
      "+test=reset_transfer",
      "+test=reset_phase +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_phase +seed=2 +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srr_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "srr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srr_top.settings.tcl",
    "sdc": [
      "constraints/srr_top_base.sdc",
      "constraints/srr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fragments_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}