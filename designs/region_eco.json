{
  "top": "router_region",
  "files": [
    "build/eco/source/rtl/router_pkg.sv",
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/sync_bit.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/handshake_sync.sv",
    "build/eco/source/rtl/buffer_sram.sv",
    "build/eco/source/rtl/route_compute.sv",
    "build/eco/source/rtl/round_robin_arbiter.sv",
    "build/eco/source/rtl/vc_slots.sv",
    "build/eco/source/rtl/buffer_write_side.sv",
    "build/eco/source/rtl/buffer_read_side.sv",
    "build/eco/source/rtl/input_buffer.sv",
    "build/eco/source/rtl/switch_allocator.sv",
    "build/eco/source/rtl/crossbar.sv",
    "build/eco/source/rtl/output_port.sv",
    "build/eco/source/rtl/crosspoint.sv",
    "build/eco/source/rtl/link_station.sv",
    "build/eco/source/rtl/ahb_registers.sv",
    "build/eco/source/rtl/region_controller.sv",
    "build/eco/source/rtl/router_region.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_north",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_south",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_east",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_west",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "north_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "south_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "east_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "west_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "region_tb",
    "files": [
      "build/eco/source/tb/router_model.sv",
      "build/eco/source/tb/clock_source.sv",
      "build/eco/source/tb/link_source.sv",
      "build/eco/source/tb/link_sink.sv",
      "build/eco/source/tb/ahb_master.sv",
      "build/eco/source/tb/region_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=row_latency",
      "+test=column_latency",
      "+test=contention",
      "+test=freq_change",
      "+test=reset_region",
      "+test=reset_neighbor",
      "+test=reset_registers",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sequence"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/tb/router_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "crosspoint"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/region/config.mk",
    "sdc": [
      "constraints/region.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
