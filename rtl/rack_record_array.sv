// Sixteen record banks and their write ports.
// Walk write-back changes only the sacked and lost flags and comes straight from the lanes.
// Appends and rewrites share one registered data word and address that can reach any bank,
// so at most one of them writes in a cycle, and never into a bank that a walk writes.
module rack_record_array
  import rack_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic [BANK_ADDR_W-1:0]  read_address,
  input  logic [BANKS-1:0]        read_enable,
  output logic [REC_W-1:0]        read_data [BANKS],

  input  logic [LANES-1:0]        walk_write,
  input  logic [LANES-1:0]        walk_sacked,
  input  logic [LANES-1:0]        walk_lost,
  input  logic [BANK_ADDR_W-1:0]  walk_address,
  input  logic                    walk_half,

  input  logic                    shared_valid,
  input  logic [3:0]              shared_bank,
  input  logic [BANK_ADDR_W-1:0]  shared_address,
  input  logic [REC_W-1:0]        shared_record,
  input  logic                    shared_rewrite
);

  localparam logic [REC_W-1:0] WALK_MASK = {2'b11, 62'b0};
  localparam logic [REC_W-1:0] REWRITE_MASK = {1'b0, 31'h7fff_ffff, 32'b0};

  logic shared_clk;
  logic [BANKS-1:0] shared_write;
  logic [BANK_ADDR_W-1:0] held_address;
  logic [REC_W-1:0] held_record;
  logic held_rewrite;

  rack_clock_gate u_gate (
    .clk(clk),
    .enable(shared_valid),
    .test_enable(test_mode),
    .gated_clk(shared_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_write <= '0;
    end else begin
      shared_write <= shared_valid ? (BANKS'(1) << shared_bank) : '0;
    end
  end

  always_ff @(posedge shared_clk) begin
    held_address <= shared_address;
    held_record <= shared_record;
    held_rewrite <= shared_rewrite;
  end

  // Checks start once a reset has been seen, because until then the state and
  // the registered reset may hold their power-up values. The flag serves the
  // checks alone and synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int LANE = b % LANES;
    localparam int HALF = b / LANES;
    logic walk_here;
    logic write_enable;
    logic [BANK_ADDR_W-1:0] write_address;
    logic [REC_W-1:0] write_data;
    logic [REC_W-1:0] write_mask;

    if (LANES == BANKS) begin : g_full
      assign walk_here = walk_write[LANE];
    end else begin : g_half
      assign walk_here = walk_write[LANE] && (walk_half == HALF[0]);
    end

    assign write_enable = walk_here || shared_write[b];
    assign write_address = shared_write[b] ? held_address : walk_address;
    assign write_data[61:0] = held_record[61:0];
    assign write_data[63:62] = shared_write[b] ? held_record[63:62] : {walk_sacked[LANE], walk_lost[LANE]};
    assign write_mask = shared_write[b] ? (held_rewrite ? REWRITE_MASK : '1) : WALK_MASK;

    rack_record_bank u_bank (
      .clk(clk),
      .read_enable(read_enable[b]),
      .read_address(read_address),
      .read_data(read_data[b]),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data),
      .write_mask(write_mask)
    );

    always_ff @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert (!(walk_here && shared_write[b])) else $error("two writes to record bank %0d", b);
      end
    end
  end

endmodule
