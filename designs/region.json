{
  "top": "router_region",
  "files": [
    "rtl/router_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/handshake_sync.sv",
    "rtl/buffer_sram.sv",
    "rtl/route_compute.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/vc_slots.sv",
    "rtl/buffer_write_side.sv",
    "rtl/buffer_read_side.sv",
    "rtl/input_buffer.sv",
    "rtl/switch_allocator.sv",
    "rtl/crossbar.sv",
    "rtl/output_port.sv",
    "rtl/crosspoint.sv",
    "rtl/link_station.sv",
    "rtl/ahb_registers.sv",
    "rtl/region_controller.sv",
    "rtl/router_region.sv"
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
      "tb/router_model.sv",
      "tb/clock_source.sv",
      "tb/link_source.sv",
      "tb/link_sink.sv",
      "tb/ahb_master.sv",
      "tb/region_tb.sv"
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
  "model": "tb/router_model.sv",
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
