// Transaction-level reference model of the RACK engine and its register map
package rack_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CONNECTIONS = 256;
  localparam int SLICES = 8;
  localparam int SLOTS = 64;

  localparam bit [31:0] ID_VALUE = 32'h5241_434B;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  // connection register index (address offset / 4)
  localparam int REG_RING = 0;
  localparam int REG_REORDER = 1;
  localparam int REG_SND_UNA = 2;
  localparam int REG_RACK = 3;

  // record, bit 63 first
  typedef struct packed {
    bit        sacked;
    bit        lost;
    bit        retx;
    bit [28:0] send_time;
    bit [31:0] end_seq;
  } record_t;

  typedef struct packed {
    bit             dsack;
    bit [3:0][31:0] right;
    bit [3:0][31:0] left;
    bit [2:0]       sack_count;
    bit [31:0]      cum_ack;
    bit [7:0]       conn;
  } ack_t;

  // same layout as bits [84:0] of the loss report port
  typedef struct packed {
    bit [6:0]  count;
    bit [63:0] mask;
    bit [5:0]  head;
    bit [7:0]  conn;
  } loss_t;

  typedef struct packed {
    bit [7:0] conn;
    bit       kind;
    bit [5:0] slot;
    record_t  record;
  } append_t;

  typedef struct {
    bit      malformed;
    int      retired;
    int      seen;
    bit      report_valid;
    loss_t   report;
    bit      any_lose;
  } walk_result_t;

  typedef enum int {
    ADDRESS_UNMAPPED,
    ADDRESS_ID,
    ADDRESS_STATUS,
    ADDRESS_SCRATCH,
    ADDRESS_MALFORMED,
    ADDRESS_CONNECTION
  } address_kind_t;

  typedef struct {
    address_kind_t kind;
    int            slice;
    int            conn;
    int            index;
  } address_t;

  // serial-number arithmetic
  function automatic bit seq_lt(bit [31:0] a, bit [31:0] b);
    bit [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  function automatic bit seq_leq(bit [31:0] a, bit [31:0] b);
    return seq_lt(a, b) || (a == b);
  endfunction

  // (a - b) mod 2^29 as a signed value
  function automatic int ts_diff(bit [28:0] a, bit [28:0] b);
    bit [28:0] difference;
    difference = a - b;
    return difference[28] ? int'(difference) - (1 << 29) : int'(difference);
  endfunction

  // Only the top 8 bits of the newest send time are kept, in units of 2^21 ticks. A time is
  // stale when its top bits lie at least 64 units behind the newest or anywhere ahead of it.
  localparam int NEWEST_LSB = 21;

  function automatic bit ts_stale(bit [28:0] newest, bit [28:0] t);
    bit [7:0] difference;
    difference = newest[28:NEWEST_LSB] - t[28:NEWEST_LSB];
    return difference[7:6] != 2'b00;
  endfunction

  function automatic bit rack_newer(bit [28:0] ts_a, bit [31:0] end_a, bit [28:0] ts_b, bit [31:0] end_b);
    return (ts_diff(ts_a, ts_b) > 0) || ((ts_a == ts_b) && seq_lt(end_b, end_a));
  endfunction

  function automatic int popcount(bit [63:0] value);
    int total = 0;
    for (int i = 0; i < 64; i++) total += value[i];
    return total;
  endfunction

  // port packing
  function automatic bit [319:0] ack_bits(ack_t ack);
    bit [319:0] bits = '0;
    bits[7:0] = ack.conn;
    bits[39:8] = ack.cum_ack;
    bits[42:40] = ack.sack_count;
    for (int i = 0; i < 4; i++) begin
      bits[43 + 64 * i +: 32] = ack.left[i];
      bits[75 + 64 * i +: 32] = ack.right[i];
    end
    bits[299] = ack.dsack;
    return bits;
  endfunction

  function automatic bit [95:0] loss_bits(loss_t report);
    return {11'b0, report};
  endfunction

  // address bits [1:0] are ignored
  function automatic address_t decode(bit [15:0] byte_address);
    address_t result;
    bit [15:0] address = {byte_address[15:2], 2'b00};
    result.kind = ADDRESS_UNMAPPED;
    result.slice = 0;
    result.conn = 0;
    result.index = 0;
    if (address == 16'h0000) result.kind = ADDRESS_ID;
    else if (address == 16'h0004) result.kind = ADDRESS_STATUS;
    else if (address == 16'h0008) result.kind = ADDRESS_SCRATCH;
    else if (address[15:7] == 9'h002 && address[3:0] == 4'h0) begin
      result.kind = ADDRESS_MALFORMED;
      result.slice = address[6:4];
    end else if (address[15:12] == 4'h1) begin
      result.kind = ADDRESS_CONNECTION;
      result.conn = address[11:4];
      result.slice = address[6:4];
      result.index = address[3:2];
    end
    return result;
  endfunction

  function automatic bit [15:0] connection_address(int conn, int index);
    return 16'h1000 + 16'(conn * 16) + 16'(index * 4);
  endfunction

  function automatic bit [15:0] malformed_address(int slice);
    return 16'h0100 + 16'(slice * 16);
  endfunction

  // One connection: ring pointers, ring contents and the 138-bit state word
  class rack_connection;
    int        conn;
    bit        open;
    bit [5:0]  head;
    bit [6:0]  count;
    record_t   ring[SLOTS];
    bit        pending;

    // state word; state_known is cleared where the macros hold an unknown word
    bit        state_known;
    bit [31:0] snd_una;
    bit [28:0] rack_ts;
    bit        rack_valid;
    bit [31:0] rack_end;
    bit [19:0] reo_base;
    bit [3:0]  reo_mult;
    bit [4:0]  reo_persist;
    bit [5:0]  round_slot;
    bit        round_armed;
    bit [7:0]  loss_count;

    // send time of the last applied append or rewrite; the design keeps its top 8 bits
    bit [28:0] newest;

    // malformed inputs of this connection since the last core reset or clear of its slice
    int        malformed;

    function new(int index);
      conn = index;
      open = 0;
      head = 0;
      count = 0;
      pending = 0;
      state_known = 0;
      malformed = 0;
      newest = 0;
      foreach (ring[s]) ring[s] = '0;
      clear_state(0);
    endfunction

    function void clear_state(bit [31:0] una);
      snd_una = una;
      rack_ts = 0;
      rack_valid = 0;
      rack_end = 0;
      reo_base = 0;
      reo_mult = 1;
      reo_persist = 0;
      round_slot = 0;
      round_armed = 0;
      loss_count = 0;
    endfunction

    function rack_connection copy();
      rack_connection other = new(conn);
      other.open = open;
      other.head = head;
      other.count = count;
      other.ring = ring;
      other.pending = pending;
      other.state_known = state_known;
      other.snd_una = snd_una;
      other.rack_ts = rack_ts;
      other.rack_valid = rack_valid;
      other.rack_end = rack_end;
      other.reo_base = reo_base;
      other.reo_mult = reo_mult;
      other.reo_persist = reo_persist;
      other.round_slot = round_slot;
      other.round_armed = round_armed;
      other.loss_count = loss_count;
      other.malformed = malformed;
      other.newest = newest;
      return other;
    endfunction

    // equal in everything the ports can ever show
    function bit same(rack_connection other);
      if (open != other.open || head != other.head || count != other.count) return 0;
      if (pending != other.pending || malformed != other.malformed) return 0;
      if (state_known != other.state_known) return 0;
      if (newest[28:NEWEST_LSB] != other.newest[28:NEWEST_LSB]) return 0;
      for (int q = 0; q < count; q++) begin
        if (ring[slot_of(q)] != other.ring[slot_of(q)]) return 0;
      end
      if (state_known) begin
        if (snd_una != other.snd_una || rack_valid != other.rack_valid) return 0;
        if (rack_ts != other.rack_ts || rack_end != other.rack_end) return 0;
        if (reo_base != other.reo_base || reo_mult != other.reo_mult) return 0;
        if (reo_persist != other.reo_persist || round_armed != other.round_armed) return 0;
        if (round_slot != other.round_slot || loss_count != other.loss_count) return 0;
      end
      return 1;
    endfunction

    function bit [5:0] slot_of(int position);
      return 6'(head + position);
    endfunction

    function bit outstanding(bit [5:0] slot);
      return 7'(6'(slot - head)) < count;
    endfunction

    function bit [6:0] room();
      return 7'(SLOTS) - count;
    endfunction

    // An opened ring is empty, so the first applied append sets the newest send time before
    // anything is judged against it, and opening leaves it alone.
    function bit stale(bit [28:0] t);
      return ts_stale(newest, t);
    endfunction

    function bit [23:0] reorder_window();
      return 24'(reo_base) * 24'(reo_mult);
    endfunction

    // core reset: flip-flops clear, the macros keep a word we no longer know
    function void core_reset();
      open = 0;
      head = 0;
      count = 0;
      pending = 0;
      malformed = 0;
      state_known = 0;
    endfunction

    // configuration
    function void open_connection(bit [31:0] una);
      clear_state(una);
      state_known = 1;
      open = 1;
      head = 0;
      count = 0;
      pending = 0;
    endfunction

    function void close_connection();
      open = 0;
      head = 0;
      count = 0;
      pending = 0;
    endfunction

    // state registers of a closed connection read 0, since the macros are not reset
    function bit read_register(int index, output bit [31:0] data);
      data = '0;
      if (!open && index != REG_RING) return 1;
      case (index)
        REG_RING: begin
          data[31] = open;
          data[22:16] = count;
          data[5:0] = head;
          return 1;
        end
        REG_REORDER: begin
          data[28:24] = reo_persist;
          data[23:20] = reo_mult;
          data[19:0] = reo_base;
        end
        REG_SND_UNA: data = snd_una;
        default: begin
          data[31] = rack_valid;
          data[30] = round_armed;
          data[7:0] = loss_count;
        end
      endcase
      return 1;
    endfunction

    function void write_register(int index, bit [31:0] data);
      case (index)
        REG_RING: close_connection();
        REG_REORDER: if (open) reo_base = data[19:0];
        REG_SND_UNA: open_connection(data);
        default: ;
      endcase
    endfunction

    // append port
    function bit append(record_t record);
      if (!open || count == 7'(SLOTS)) begin
        malformed++;
        return 0;
      end
      ring[slot_of(count)] = record;
      count++;
      newest = record.send_time;
      return 1;
    endfunction

    function bit rewrite(bit [5:0] slot, record_t record);
      record_t stored;
      stored = ring[slot];
      if (!open || !outstanding(slot) || stored.end_seq != record.end_seq) begin
        malformed++;
        return 0;
      end
      stored.lost = record.lost;
      stored.retx = record.retx;
      stored.send_time = record.send_time;
      ring[slot] = stored;
      newest = record.send_time;
      return 1;
    endfunction

    // One ACK walk. Without a reservation nothing is declared lost and the
    // rescan-pending bit records that something should have been.
    function walk_result_t walk(ack_t ack, bit reservation);
      walk_result_t result;
      bit [31:0] start;
      bit [31:0] last_end;
      bit [63:0] sacked_now;
      bit [63:0] cumacked;
      bit candidate_found;
      bit [28:0] candidate_ts;
      bit [31:0] candidate_end;
      bit [31:0] new_una;
      bit [5:0] old_head;
      int n;
      int retired;
      int left_over;
      int blocks;
      bit [23:0] window;
      bit [63:0] mask;

      result.malformed = 0;
      result.retired = 0;
      result.seen = count;
      result.report_valid = 0;
      result.report = '0;
      result.any_lose = 0;

      if (!open || seq_lt(ack.cum_ack, snd_una)) begin
        malformed++;
        result.malformed = 1;
        return result;
      end

      n = count;
      old_head = head;
      blocks = (ack.sack_count > 4) ? 4 : int'(ack.sack_count);

      // pass 1
      start = snd_una;
      last_end = snd_una;
      sacked_now = '0;
      cumacked = '0;
      candidate_found = 0;
      candidate_ts = 0;
      candidate_end = 0;
      retired = 0;
      for (int q = 0; q < n; q++) begin
        bit [5:0] slot;
        record_t record;
        bit is_cumacked;
        bit sack_hit;
        slot = slot_of(q);
        record = ring[slot];
        is_cumacked = seq_leq(record.end_seq, ack.cum_ack);
        sack_hit = 0;
        for (int i = 0; i < blocks; i++) begin
          if (i == 0 && ack.dsack) continue;
          if (seq_leq(ack.left[i], start) && seq_leq(record.end_seq, ack.right[i])) sack_hit = 1;
        end
        cumacked[slot] = is_cumacked;
        sacked_now[slot] = sack_hit && !is_cumacked;
        if ((is_cumacked || sack_hit) && !record.sacked && !record.retx && !stale(record.send_time)) begin
          if (!candidate_found || rack_newer(record.send_time, record.end_seq, candidate_ts, candidate_end)) begin
            candidate_ts = record.send_time;
            candidate_end = record.end_seq;
          end
          candidate_found = 1;
        end
        if (is_cumacked && retired == q) retired++;
        start = record.end_seq;
        last_end = record.end_seq;
      end

      if ((n == 0 && seq_lt(snd_una, ack.cum_ack)) || (n > 0 && seq_lt(last_end, ack.cum_ack))) begin
        malformed++;
        result.malformed = 1;
        return result;
      end

      // between the passes
      new_una = seq_lt(snd_una, ack.cum_ack) ? ack.cum_ack : snd_una;
      snd_una = new_una;
      head = 6'(old_head + retired);
      count = 7'(n - retired);
      left_over = n - retired;
      if (rack_valid && stale(rack_ts)) rack_valid = 0;
      if (candidate_found) begin
        if (!rack_valid || !rack_newer(rack_ts, rack_end, candidate_ts, candidate_end)) begin
          rack_ts = candidate_ts;
          rack_end = candidate_end;
        end
        rack_valid = 1;
      end
      if (left_over == 0) rack_valid = 0;
      if (round_armed && !(7'(6'(round_slot - head)) < 7'(left_over))) round_armed = 0;
      if (ack.dsack && ack.sack_count >= 1 && !round_armed) begin
        reo_mult = (reo_mult == 15) ? 4'd15 : reo_mult + 1;
        reo_persist = 16;
        if (left_over > 0) begin
          round_armed = 1;
          round_slot = 6'(old_head + n - 1);
        end
      end
      window = reorder_window();

      // pass 2
      mask = '0;
      for (int q = retired; q < n; q++) begin
        bit [5:0] slot;
        record_t record;
        bit sacked_final;
        bit lose;
        slot = 6'(old_head + q);
        record = ring[slot];
        sacked_final = record.sacked || sacked_now[slot];
        lose = !sacked_final && !record.lost && ((rack_valid && (ts_diff(rack_ts, record.send_time) > int'(window))) || stale(record.send_time));
        if (lose) result.any_lose = 1;
        record.sacked = sacked_final;
        if (lose && reservation) begin
          record.lost = 1;
          mask[slot] = 1;
        end
        ring[slot] = record;
      end

      // after pass 2
      if (!reservation && result.any_lose) pending = 1;
      if (mask != 0) begin
        result.report_valid = 1;
        result.report.conn = 8'(conn);
        result.report.head = head;
        result.report.mask = mask;
        result.report.count = 7'(popcount(mask));
        loss_count += 8'(popcount(mask));
        if (reo_persist > 0) begin
          reo_persist--;
          if (reo_persist == 0) reo_mult = 1;
        end
      end
      result.retired = retired;
      return result;
    endfunction

    // rescan: a walk of {cum_ack = snd_una, no SACK blocks}, always with a reservation
    function walk_result_t rescan();
      ack_t ack;
      ack = '0;
      ack.conn = 8'(conn);
      ack.cum_ack = snd_una;
      pending = 0;
      return walk(ack, 1);
    endfunction
  endclass

  // The whole engine as one deterministic history: every walk finds a free
  // report entry, and operations of a connection apply in the order given.
  class rack_model;
    rack_connection connections[CONNECTIONS];
    bit [31:0] scratch;
    bit        pll_locked;
    bit        core_in_reset;

    function new();
      foreach (connections[c]) connections[c] = new(c);
      scratch = 0;
      pll_locked = 1;
      core_in_reset = 0;
    endfunction

    function void reset_core();
      foreach (connections[c]) connections[c].core_reset();
    endfunction

    function void reset_axil();
      scratch = 0;
    endfunction

    // a write of MALFORMED, whatever its data and strobes
    function void clear_malformed(int slice);
      for (int c = slice; c < CONNECTIONS; c += SLICES) connections[c].malformed = 0;
    endfunction

    function int slice_malformed(int slice);
      int total = 0;
      for (int c = slice; c < CONNECTIONS; c += SLICES) total += connections[c].malformed;
      return (total > 65535) ? 65535 : total;
    endfunction

    function walk_result_t ack(ack_t descriptor);
      return connections[descriptor.conn].walk(descriptor, 1);
    endfunction

    function bit append(append_t request);
      if (request.kind) return connections[request.conn].rewrite(request.slot, request.record);
      return connections[request.conn].append(request.record);
    endfunction

    function walk_result_t rescan(int conn);
      return connections[conn].rescan();
    endfunction

    // register port; known is 0 where the data cannot be predicted
    function bit [1:0] read(bit [15:0] address, output bit [31:0] data, output bit known);
      address_t target;
      target = decode(address);
      data = '0;
      known = 1;
      case (target.kind)
        ADDRESS_ID: data = ID_VALUE;
        ADDRESS_STATUS: data = {30'b0, core_in_reset, pll_locked};
        ADDRESS_SCRATCH: data = scratch;
        ADDRESS_MALFORMED: data = 32'(slice_malformed(target.slice));
        ADDRESS_CONNECTION: known = connections[target.conn].read_register(target.index, data);
        default: begin
          known = 0;
          return RESP_DECERR;
        end
      endcase
      return RESP_OKAY;
    endfunction

    function bit [1:0] write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
      address_t target;
      target = decode(address);
      case (target.kind)
        ADDRESS_SCRATCH:
          for (int b = 0; b < 4; b++) if (strobe[b]) scratch[8 * b +: 8] = data[8 * b +: 8];
        ADDRESS_MALFORMED: clear_malformed(target.slice);
        ADDRESS_CONNECTION: connections[target.conn].write_register(target.index, data);
        ADDRESS_UNMAPPED: return RESP_DECERR;
        default: ;
      endcase
      return RESP_OKAY;
    endfunction
  endclass

endpackage
