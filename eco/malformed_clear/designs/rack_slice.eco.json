{
  "top": "rack_slice",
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
    "build/eco/source/rtl/rack_slice.sv"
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
      "build/eco/source/rtl/rack_top.sv",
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
      "+test=workload +period_ns=10",
      "+test=walks +period_ns=10",
      "+test=rewrite +period_ns=10",
      "+test=malformed_clear +period_ns=10",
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
  "model": "build/eco/source/tb/rack_model.sv",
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
