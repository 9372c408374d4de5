// PLL, lock gate, scan bypass, AXI clock divider, reset synchronizers and reset copies.
// The PLL output reaches the core tree through a clock gate that opens two PLL
// cycles after LOCK rises and closes as soon as it falls. Both domains are held
// in reset while the PLL is not locked, and the divider is reset by lock alone,
// so clk_axil keeps running through a core reset. The logic of each domain takes
// its reset from a copy of the synchronizer output, and the port enables are low
// until both have been released.
module rack_clocking (
  input  logic ref_clk,
  input  logic rst_n,
  input  logic rst_axil_n,
  input  logic test_mode,

  output logic core_clk,
  output logic clk_core,
  output logic core_rst_n,
  output logic copy_clear_n,
  output logic core_port_enable,
  output logic axil_clk,
  output logic axil_rst_n,
  output logic axil_port_enable,
  output logic axil_rise_next,
  output logic axil_fall_next,
  output logic pll_lock
);

  logic pll_clk;
  logic lock_enable;
  logic pll_clk_gated;
  logic divider_rst_n;
  logic core_sync_n;
  logic axil_sync_n;

  // PLL
  rack_pll u_pll (
    .REF(ref_clk),
    .EN(1'b1),
    .CLK(pll_clk),
    .LOCK(pll_lock)
  );

  // lock gate
  rack_reset_sync u_lock_sync (
    .clk(pll_clk),
    .arst_n(pll_lock || test_mode),
    .test_mode(test_mode),
    .rst_n(lock_enable)
  );

  rack_clock_gate u_lock_gate (
    .clk(pll_clk),
    .enable(lock_enable),
    .test_enable(test_mode),
    .gated_clk(pll_clk_gated)
  );

  // core root, ref_clk in test mode
  rack_clock_mux u_core_mux (
    .clk0(pll_clk_gated),
    .clk1(ref_clk),
    .sel(test_mode),
    .clk_out(core_clk)
  );

  // Copy for the neighbours at the clk_core port. It leaves the root ahead of the
  // tree, so its pin leads the registers, and the layout routes it on its own.
  rack_clock_buffer u_core_fwd_buffer (
    .clk_in(core_clk),
    .clk_out(clk_core)
  );

  // AXI clock
  rack_reset_sync u_divider_reset (
    .clk(core_clk),
    .arst_n(pll_lock || test_mode),
    .test_mode(test_mode),
    .rst_n(divider_rst_n)
  );

  rack_clock_div u_axil_div (
    .clk(core_clk),
    .rst_n(divider_rst_n),
    .test_mode(test_mode),
    .clk_div(axil_clk),
    .rise_next(axil_rise_next),
    .fall_next(axil_fall_next)
  );

  // Three stages hold every core reset, however short, across two core edges
  // after the first one, so one of them is a rising axil_clk edge on which the
  // register port sees it.
  rack_reset_sync #(
    .STAGES(3)
  ) u_core_reset (
    .clk(core_clk),
    .arst_n(rst_n && (pll_lock || test_mode)),
    .test_mode(test_mode),
    .rst_n(core_sync_n)
  );

  rack_reset_sync u_axil_reset (
    .clk(axil_clk),
    .arst_n(rst_axil_n && (pll_lock || test_mode)),
    .test_mode(test_mode),
    .rst_n(axil_sync_n)
  );

  // Reset copies. A synchronizer output falls between edges, so the first flip-flop
  // of each copy may go metastable on an assertion and the second settles it. Loss
  // of lock clears the copies at once, because the lock gate has then stopped the
  // clock that would carry the assertion through them.
  rack_reset_copy u_core_reset_copy (
    .clk(core_clk),
    .clear_n(copy_clear_n),
    .rst_n(core_sync_n),
    .test_mode(test_mode),
    .rst_n_copy(core_rst_n)
  );

  rack_reset_copy u_axil_reset_copy (
    .clk(axil_clk),
    .clear_n(copy_clear_n),
    .rst_n(axil_sync_n),
    .test_mode(test_mode),
    .rst_n_copy(axil_rst_n)
  );

  // Clear of every copy, the slices' too. It falls only on loss of lock.
  assign copy_clear_n = pll_lock || test_mode;

  // port enables: fall with the synchronizer, rise after the copy
  assign core_port_enable = core_sync_n && core_rst_n;
  assign axil_port_enable = axil_sync_n && axil_rst_n;

endmodule
