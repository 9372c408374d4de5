// AXI4-Lite slave on axil_clk.
// We run one access at a time. Global registers and unmapped addresses are
// answered here, slice and connection registers go through the core-side
// channel and wait for its response. awready and arready rise one cycle after
// an address is first seen, because a slice address must not be taken while
// the core domain is in reset. Every ready and valid leaves through port_enable,
// which falls with the AXI reset before the flip-flops behind it see it.
module rack_reg_port #(
  parameter int CFG_W = 41
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_enable,

  input  logic              axil_awvalid,
  output logic              axil_awready,
  input  logic [15:0]       axil_awaddr,
  input  logic              axil_wvalid,
  output logic              axil_wready,
  input  logic [31:0]       axil_wdata,
  input  logic [3:0]        axil_wstrb,
  output logic              axil_bvalid,
  input  logic              axil_bready,
  output logic [1:0]        axil_bresp,
  input  logic              axil_arvalid,
  output logic              axil_arready,
  input  logic [15:0]       axil_araddr,
  output logic              axil_rvalid,
  input  logic              axil_rready,
  output logic [31:0]       axil_rdata,
  output logic [1:0]        axil_rresp,

  input  logic              pll_lock,

  // core side, read as synchronous signals
  input  logic              core_up,
  input  logic              core_busy,
  input  logic              core_resp,
  input  logic [31:0]       core_resp_data,
  output logic              req,
  output logic [2:0]        req_slice,
  output logic [CFG_W-1:0]  req_data
);

  localparam logic [31:0] ID_VALUE = 32'h5241_434B;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef enum logic [2:0] {
    TARGET_ID,
    TARGET_STATUS,
    TARGET_SCRATCH,
    TARGET_SLICE,
    TARGET_CONN,
    TARGET_NONE
  } target_t;

  function automatic target_t decode(input logic [15:2] address);
    if (address[15:4] == 12'h000) begin
      case (address[3:2])
        2'd0: return TARGET_ID;
        2'd1: return TARGET_STATUS;
        2'd2: return TARGET_SCRATCH;
        default: return TARGET_NONE;
      endcase
    end else if (address[15:7] == 9'h002 && address[3:2] == 2'd0) begin
      return TARGET_SLICE;
    end else if (address[15:12] == 4'h1) begin
      return TARGET_CONN;
    end
    return TARGET_NONE;
  endfunction

  function automatic logic in_slice(input target_t target);
    return target == TARGET_SLICE || target == TARGET_CONN;
  endfunction

  logic [15:2]  aw_address;
  logic         aw_seen;
  logic         aw_held;
  logic         aw_take;
  logic [31:0]  w_data;
  logic [3:0]   w_strb;
  logic         w_held;
  logic         w_take;
  logic         w_held_next;
  logic [15:2]  ar_address;
  logic         ar_seen;
  logic         ar_held;
  logic         ar_take;
  logic         write_done;
  logic         read_done;
  logic         aw_ready;
  logic         w_ready;
  logic         b_valid;
  logic         ar_ready;
  logic         r_valid;

  logic         lock_synced;
  logic [31:0]  scratch;
  logic         prefer_read;
  logic         waiting;
  logic         waiting_read;

  logic         write_ready;
  logic         read_ready;
  logic         pick_read;
  logic         pick_write;
  logic [15:2]  op_address;
  target_t      op_target;
  logic         op_local;
  logic         op_refused;
  logic         op_issue;
  logic         op_start;
  logic [31:0]  local_data;
  logic [1:0]   local_resp;

  logic         finish;
  logic         finish_read;
  logic [1:0]   finish_resp;
  logic [31:0]  finish_data;

  // byte offsets are ignored
  logic unused_offsets;
  assign unused_offsets = ^{axil_awaddr[1:0], axil_araddr[1:0]};

  // The enable is left out of the takes, because it falls between clock edges. While it
  // is low either the clock has stopped or the master is in its own reset, which holds
  // its valids low.
  assign aw_take = axil_awvalid && aw_ready;
  assign w_take = axil_wvalid && w_ready;
  assign ar_take = axil_arvalid && ar_ready;
  assign write_done = b_valid && axil_bready;
  assign read_done = r_valid && axil_rready;

  // handshake outputs
  assign axil_awready = aw_ready && port_enable;
  assign axil_wready = w_ready && port_enable;
  assign axil_bvalid = b_valid && port_enable;
  assign axil_arready = ar_ready && port_enable;
  assign axil_rvalid = r_valid && port_enable;

  rack_sync u_lock_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pll_lock),
    .q(lock_synced)
  );

  // address channels
  always_ff @(posedge clk) begin
    if (!aw_held) begin
      aw_address <= axil_awaddr[15:2];
    end
    if (!ar_held) begin
      ar_address <= axil_araddr[15:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_seen <= 1'b0;
      aw_held <= 1'b0;
      aw_ready <= 1'b0;
      ar_seen <= 1'b0;
      ar_held <= 1'b0;
      ar_ready <= 1'b0;
    end else begin
      aw_seen <= axil_awvalid && !aw_held && !aw_take;
      aw_ready <= aw_seen && !aw_held && !aw_take
               && (core_up || !in_slice(decode(aw_address)));
      if (aw_take) begin
        aw_held <= 1'b1;
      end else if (write_done) begin
        aw_held <= 1'b0;
      end

      ar_seen <= axil_arvalid && !ar_held && !ar_take;
      ar_ready <= ar_seen && !ar_held && !ar_take
               && (core_up || !in_slice(decode(ar_address)));
      if (ar_take) begin
        ar_held <= 1'b1;
      end else if (read_done) begin
        ar_held <= 1'b0;
      end
    end
  end

  // write data channel
  always_comb begin
    w_held_next = w_held;
    if (w_take) begin
      w_held_next = 1'b1;
    end else if (write_done) begin
      w_held_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_held <= 1'b0;
      w_ready <= 1'b0;
    end else begin
      w_held <= w_held_next;
      w_ready <= !w_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (w_take) begin
      w_data <= axil_wdata;
      w_strb <= axil_wstrb;
    end
  end

  // pick the next access, alternating when both wait
  assign write_ready = aw_held && w_held && !b_valid && !waiting;
  assign read_ready = ar_held && !r_valid && !waiting;
  assign pick_read = read_ready && (!write_ready || prefer_read);
  assign pick_write = write_ready && !pick_read;
  assign op_address = pick_read ? ar_address : aw_address;
  assign op_target = decode(op_address);
  assign op_local = !in_slice(op_target);
  assign op_refused = in_slice(op_target) && !core_up;
  assign op_issue = (pick_read || pick_write) && in_slice(op_target) && core_up && !core_busy;
  assign op_start = (pick_read || pick_write) && (op_local || op_refused || op_issue);

  always_comb begin
    local_data = '0;
    local_resp = OKAY;
    case (op_target)
      TARGET_ID: local_data = ID_VALUE;
      TARGET_STATUS: local_data = {30'b0, !core_up, lock_synced};
      TARGET_SCRATCH: local_data = scratch;
      TARGET_NONE: local_resp = DECERR;
      default: local_resp = SLVERR;
    endcase
    if (!pick_read) begin
      local_data = '0;
    end
  end

  // request to the core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
      waiting <= 1'b0;
      waiting_read <= 1'b0;
      prefer_read <= 1'b0;
    end else begin
      req <= op_issue;
      if (op_issue) begin
        waiting <= 1'b1;
        waiting_read <= pick_read;
      end else if (waiting && (core_resp || !core_up)) begin
        waiting <= 1'b0;
      end
      if (op_start) begin
        prefer_read <= !pick_read;
      end
    end
  end

  // configuration bus: {wdata, reg, local conn, slice_reg, write}
  always_ff @(posedge clk) begin
    if (op_issue) begin
      req_slice <= op_address[6:4];
      req_data <= {w_data, op_address[3:2], op_address[11:7], op_target == TARGET_SLICE, pick_write};
    end
  end

  // A response that arrives with nothing waiting belongs to a request from
  // before an AXI reset and is dropped.
  always_comb begin
    finish = 1'b0;
    finish_read = pick_read;
    finish_resp = OKAY;
    finish_data = '0;
    if (waiting) begin
      finish_read = waiting_read;
      if (core_resp) begin
        finish = 1'b1;
        finish_data = waiting_read ? core_resp_data : 32'b0;
      end else if (!core_up) begin
        finish = 1'b1;
        finish_resp = SLVERR;
      end
    end else if (op_start && !op_issue) begin
      finish = 1'b1;
      finish_resp = local_resp;
      finish_data = local_data;
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      axil_bresp <= OKAY;
      r_valid <= 1'b0;
      axil_rdata <= '0;
      axil_rresp <= OKAY;
    end else begin
      if (finish && !finish_read) begin
        b_valid <= 1'b1;
        axil_bresp <= finish_resp;
      end else if (write_done) begin
        b_valid <= 1'b0;
      end

      if (finish && finish_read) begin
        r_valid <= 1'b1;
        axil_rdata <= finish_data;
        axil_rresp <= finish_resp;
      end else if (read_done) begin
        r_valid <= 1'b0;
      end
    end
  end

  // scratch register, written per byte
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (pick_write && op_target == TARGET_SCRATCH) begin
      for (int b = 0; b < 4; b++) begin
        if (w_strb[b]) begin
          scratch[8*b +: 8] <= w_data[8*b +: 8];
        end
      end
    end
  end

endmodule
