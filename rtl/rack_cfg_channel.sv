// Core side of the register port.
// A request from the AXI domain is taken on a core edge that is also a rising
// axil_clk edge and leaves for the spine as a one-cycle valid for its slice.
// What the AXI domain reads is written on the core edge between two rising
// axil_clk edges instead, so no register is ever sampled on the edge where it
// changes, in the cells or in any simulation. The outstanding flag lives here:
// an AXI reset leaves it set until the response arrives, and only a core reset
// clears it early.
module rack_cfg_channel #(
  parameter int CFG_W = 41
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              axil_rise_next,
  input  logic              axil_fall_next,

  // from the AXI domain
  input  logic              req,
  input  logic [2:0]        req_slice,
  input  logic [CFG_W-1:0]  req_data,

  // to the AXI domain
  output logic              core_up,
  output logic              core_busy,
  output logic              core_resp,
  output logic [31:0]       core_resp_data,

  // spine
  output logic [7:0]        cfg_valid,
  output logic [CFG_W-1:0]  cfg_data,
  input  logic              resp_valid,
  input  logic [31:0]       resp_data
);

  logic outstanding;
  logic outstanding_next;
  logic answer_waiting;
  logic answered;
  logic take;

  // The response register in spine row 0 is clocked only by a response, so
  // resp_data still holds it when answer_waiting hands it over later.
  assign answered = resp_valid || answer_waiting;

  // core_up is read here as the AXI side reads it. A request that finds it low
  // is not taken, and that side ends the access with SLVERR.
  assign take = axil_rise_next && req && !outstanding && core_up;

  always_comb begin
    outstanding_next = outstanding;
    if (take) begin
      outstanding_next = 1'b1;
    end else if (axil_fall_next && answered) begin
      outstanding_next = 1'b0;
    end
  end

  // request toward the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      outstanding <= 1'b0;
      answer_waiting <= 1'b0;
    end else begin
      cfg_valid <= take ? (8'b1 << req_slice) : 8'b0;
      outstanding <= outstanding_next;
      answer_waiting <= answered && !axil_fall_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cfg_data <= req_data;
    end
  end

  // handover to the AXI domain, reset included
  always_ff @(posedge clk) begin
    if (axil_fall_next) begin
      core_up <= rst_n;
      if (!rst_n) begin
        core_busy <= 1'b0;
        core_resp <= 1'b0;
      end else begin
        core_busy <= outstanding_next;
        core_resp <= answered;
        if (answered) begin
          core_resp_data <= resp_data;
        end
      end
    end
  end

endmodule
