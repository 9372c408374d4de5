// Simulation model of the rack_pll macro: CLK at nine times REF once locked
module rack_pll (
  input  wire REF,
  input  wire EN,
  output reg  CLK,
  output reg  LOCK
);

  // REF periods that must match before LOCK rises
  localparam integer LOCK_CYCLES = 8;

  realtime last_edge;
  realtime ref_period;
  realtime half_period;
  realtime next_toggle;
  integer  steady;

  initial begin
    CLK = 1'b0;
    LOCK = 1'b0;
    last_edge = 0.0;
    ref_period = 0.0;
    half_period = 0.0;
    next_toggle = 0.0;
    steady = 0;
  end

  // Measure REF on its rising edges. A period that moves by more than 1%, a
  // request from the testbench or EN low drops LOCK and restarts the count.
  /* verilator lint_off BLKSEQ */
  always @(posedge REF or negedge EN) begin
    if (!EN) begin
      LOCK <= 1'b0;
      steady = 0;
      last_edge = 0.0;
      ref_period = 0.0;
      half_period = 0.0;
    end else begin
      if (last_edge > 0.0) begin
        if (ref_period > 0.0 && ($realtime - last_edge > 1.01 * ref_period
                              || $realtime - last_edge < 0.99 * ref_period)) begin
          steady = 0;
        end else if (steady < LOCK_CYCLES) begin
          steady = steady + 1;
        end
        ref_period = $realtime - last_edge;
        half_period = ref_period / 18.0;
      end
      last_edge = $realtime;

      if (rack_pll_control::unlock_request) begin
        steady = 0;
      end
      LOCK <= (steady >= LOCK_CYCLES);
    end
  end
  /* verilator lint_on BLKSEQ */

  // Output clock, free-running once a REF period is known. Edges are placed
  // from a running real-valued time, so rounding to the simulator's precision
  // does not pull the average frequency off nine times REF.
  always begin
    if (EN && half_period > 0.0) begin
      if (next_toggle + half_period < $realtime) begin
        next_toggle = $realtime;
      end
      next_toggle = next_toggle + half_period;
      /* verilator lint_off ZERODLY */
      #(next_toggle - $realtime) CLK = !CLK;
      /* verilator lint_on ZERODLY */
    end else begin
      CLK = 1'b0;
      @(posedge REF);
    end
  end

endmodule
