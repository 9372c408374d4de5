{
  "top": "rack_slice",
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
    "rtl/rack_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rack_tb",
    "instance": "dut.u_slice_0",
    "files": [
      "ip/rack_pll/rack_pll.v",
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
      "rtl/rack_top.sv",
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
      "+test=workload +period_ns=10",
      "+test=walks +period_ns=10",
      "+test=rewrite +period_ns=10",
      "+test=malformed +period_ns=10",
      "+test=backpressure +period_ns=10",
      "+test=dsack +period_ns=10",
      "+test=ageing +period_ns=10",
      "+test=core_reset +period_ns=10",
      "+test=axil_reset +period_ns=10",
      "+test=pll +period_ns=10",
      "+test=hazards +period_ns=10",
      "+test=mixed +period_ns=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rack_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice_settings.tcl",
    "sdc": [
      "constraints/rack_slice.func.sdc"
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
