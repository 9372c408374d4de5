{
  "top": "rack_top",
  "files": [
    "rtl/rack_pkg.sv",
    "rtl/rack_clock_gate.sv",
    "rtl/rack_record_bank.sv",
    "rtl/rack_state_ram.sv",
    "rtl/rack_reset_copy.sv",
    "rtl/rack_slice_ports.sv",
    "rtl/rack_ack_queue.sv",
    "rtl/rack_append_queue.sv",
    "rtl/rack_append_unit.sv",
    "rtl/rack_ring_pointers.sv",
    "rtl/rack_newest_time.sv",
    "rtl/rack_sequencer.sv",
    "rtl/rack_walk_control.sv",
    "rtl/rack_compare_lane.sv",
    "rtl/rack_max_tree.sv",
    "rtl/rack_record_array.sv",
    "rtl/rack_loss_queue.sv",
    "rtl/rack_config_unit.sv",
    "ip/rack_pll/rack_pll_stub.v",
    "rtl/rack_clock_mux.sv",
    "rtl/rack_clock_buffer.sv",
    "rtl/rack_clock_div.sv",
    "rtl/rack_reset_sync.sv",
    "rtl/rack_sync.sv",
    "rtl/rack_clocking.sv",
    "rtl/rack_intake.sv",
    "rtl/rack_ack_intake.sv",
    "rtl/rack_app_intake.sv",
    "rtl/rack_reg_port.sv",
    "rtl/rack_cfg_channel.sv",
    "rtl/rack_loss_merge.sv",
    "rtl/rack_spine_row.sv",
    "rtl/rack_slice.sv",
    "rtl/rack_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rack_tb",
    "files": [
      "ip/rack_pll/rack_pll_control.sv",
      "tb/rack_bench_pins.sv",
      "tb/rack_model.sv",
      "tb/rack_scoreboard.sv",
      "tb/rack_sequences.sv",
      "tb/rack_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=walks",
      "+test=rewrite",
      "+test=malformed",
      "+test=backpressure",
      "+test=dsack",
      "+test=ageing",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=pll",
      "+test=hazards",
      "+test=mixed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rack_model.sv",
  "macros": [
    "rack_pll",
    "rack_slice",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top_settings.tcl",
    "sdc": [
      "constraints/rack_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ack_rate_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
