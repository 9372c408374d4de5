// Shared widths, field positions and serial-number compares
package rack_pkg;

  // record
  localparam int REC_W = 64;
  localparam int REC_END_LSB = 0;
  localparam int REC_TS_LSB = 32;
  localparam int TS_W = 29;
  localparam int REC_RETX = 61;
  localparam int REC_LOST = 62;
  localparam int REC_SACKED = 63;

  // ring and connections
  localparam int SLOTS = 64;
  localparam int SLOT_W = 6;
  localparam int COUNT_W = 7;
  localparam int CONNS = 256;
  localparam int SLICES = 8;
  localparam int LOCAL_CONNS = 32;
  localparam int LCONN_W = 5;
  localparam int BANKS = 16;
  localparam int BANK_ADDR_W = 7;

  // top ACK descriptor
  localparam int ACK_W = 320;
  localparam int ACK_CONN_LSB = 0;
  localparam int ACK_CUM_LSB = 8;
  localparam int ACK_COUNT_LSB = 40;
  localparam int ACK_BLOCK_LSB = 43;
  localparam int ACK_DSACK = 299;

  // slice ACK descriptor: the top's without conn[2:0] and the reserved bits
  localparam int SACK_W = 297;
  localparam int SACK_CONN_LSB = 0;
  localparam int SACK_CUM_LSB = 5;
  localparam int SACK_COUNT_LSB = 37;
  localparam int SACK_BLOCK_LSB = 40;
  localparam int SACK_DSACK = 296;

  // top loss report
  localparam int LOSS_W = 96;
  localparam int LOSS_CONN_LSB = 0;
  localparam int LOSS_HEAD_LSB = 8;
  localparam int LOSS_MASK_LSB = 14;
  localparam int LOSS_COUNT_LSB = 78;

  // slice loss report
  localparam int SLOSS_W = 82;
  localparam int SLOSS_CONN_LSB = 0;
  localparam int SLOSS_HEAD_LSB = 5;
  localparam int SLOSS_MASK_LSB = 11;
  localparam int SLOSS_COUNT_LSB = 75;

  // connection state word, three 46-bit macros
  localparam int STATE_W = 138;
  localparam int ST_SND_UNA_LSB = 0;
  localparam int ST_RACK_TS_LSB = 32;
  localparam int ST_RACK_VALID = 61;
  localparam int ST_RACK_END_LSB = 62;
  localparam int ST_REO_BASE_LSB = 94;
  localparam int REO_BASE_W = 20;
  localparam int ST_REO_MULT_LSB = 114;
  localparam int ST_REO_PERSIST_LSB = 118;
  localparam int ST_ROUND_SLOT_LSB = 123;
  localparam int ST_ROUND_ARMED = 129;
  localparam int ST_LOSS_COUNT_LSB = 130;

  // queue depths and credits
  localparam int ACK_QUEUE_DEPTH = 8;
  localparam int APP_QUEUE_DEPTH = 4;
  localparam int LOSS_QUEUE_DEPTH = 4;
  localparam int MERGE_BUFFER_DEPTH = 4;

  // serial-number compares
  function automatic logic seq_lt(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  function automatic logic seq_leq(input logic [31:0] a, input logic [31:0] b);
    return seq_lt(a, b) || (a == b);
  endfunction

  // true when send time a is later than b, modulo 2^29
  function automatic logic ts_after(input logic [TS_W-1:0] a, input logic [TS_W-1:0] b);
    logic [TS_W-1:0] difference;
    difference = a - b;
    return !difference[TS_W-1] && (difference != '0);
  endfunction

  // RACK order: later send time, ties broken by the later end sequence
  function automatic logic rack_newer(input logic [TS_W-1:0] ts_a, input logic [31:0] end_a,
                                      input logic [TS_W-1:0] ts_b, input logic [31:0] end_b);
    return ts_after(ts_a, ts_b) || ((ts_a == ts_b) && seq_lt(end_b, end_a));
  endfunction

  // newest send time of a connection, top bits only
  localparam int NEWEST_LSB = 21;
  localparam int NEWEST_W = TS_W - NEWEST_LSB;

  // A send time is stale when its top bits lie 64 or more units behind the newest, or ahead
  // of it, which only a wrap of the send-time counter can give.
  function automatic logic ts_stale(input logic [NEWEST_W-1:0] newest, input logic [TS_W-1:0] t);
    logic [NEWEST_W-1:0] difference;
    difference = newest - t[TS_W-1:NEWEST_LSB];
    return difference[NEWEST_W-1:NEWEST_W-2] != 2'b00;
  endfunction

endpackage
