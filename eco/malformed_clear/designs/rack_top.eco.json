{
  "top": "rack_top",
  "files": [
    "build/eco/source/rtl/rack_pkg.sv",
    "build/eco/source/rtl/rack_clock_gate.sv",
    "build/eco/source/rtl/rack_record_bank.sv",
    "build/eco/source/rtl/rack_state_ram.sv",
    "build/eco/source/rtl/rack_reset_copy.sv",
    "build/eco/source/rtl/rack_slice_ports.sv",
    "build/eco/source/rtl/rack_ack_queue.sv",
    "build/eco/source/rtl/rack_append_queue.sv",
    "build/eco/source/rtl/rack_append_unit.sv",
    "build/eco/source/rtl/rack_ring_pointers.sv",
    "build/eco/source/rtl/rack_newest_time.sv",
    "build/eco/source/rtl/rack_sequencer.sv",
    "build/eco/source/rtl/rack_walk_control.sv",
    "build/eco/source/rtl/rack_compare_lane.sv",
    "build/eco/source/rtl/rack_max_tree.sv",
    "build/eco/source/rtl/rack_record_array.sv",
    "build/eco/source/rtl/rack_loss_queue.sv",
    "build/eco/source/rtl/rack_config_unit.sv",
    "ip/rack_pll/rack_pll_stub.v",
    "build/eco/source/rtl/rack_clock_mux.sv",
    "build/eco/source/rtl/rack_clock_buffer.sv",
    "build/eco/source/rtl/rack_clock_div.sv",
    "build/eco/source/rtl/rack_reset_sync.sv",
    "build/eco/source/rtl/rack_sync.sv",
    "build/eco/source/rtl/rack_clocking.sv",
    "build/eco/source/rtl/rack_intake.sv",
    "build/eco/source/rtl/rack_ack_intake.sv",
    "build/eco/source/rtl/rack_app_intake.sv",
    "build/eco/source/rtl/rack_reg_port.sv",
    "build/eco/source/rtl/rack_cfg_channel.sv",
    "build/eco/source/rtl/rack_loss_merge.sv",
    "build/eco/source/rtl/rack_spine_row.sv",
    "build/eco/source/rtl/rack_slice.sv",
    "build/eco/source/rtl/rack_top.sv"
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
      "build/eco/source/tb/rack_bench_pins.sv",
      "build/eco/source/tb/rack_model.sv",
      "build/eco/source/tb/rack_scoreboard.sv",
      "build/eco/source/tb/rack_sequences.sv",
      "build/eco/source/tb/rack_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=walks",
      "+test=rewrite",
      "+test=malformed_clear",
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
  "model": "build/eco/source/tb/rack_model.sv",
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
