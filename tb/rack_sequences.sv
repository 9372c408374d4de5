// Testbench machinery and test sequences for rack_top
package rack_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import rack_model_pkg::*;
  import rack_scoreboard_pkg::*;

// applied to test_mode by the testbench module
bit test_mode_request = 0;

class rack_bench;
  // An operation accepted this many core cycles ago has landed in every slice.
  localparam int AGE = 600;
  localparam int QUIET = 400;

  virtual rack_bench_pins pins;
  rack_scoreboard sb;
  string test_name;
  real period_ns;

  // watchdog, in simulated time
  real watchdog_us = 200.0;

  task watchdog();
    #1;
    while ($realtime < watchdog_us * 1000.0) #(1000.0);
    $display("ERROR watchdog: no verdict after %0.0f us (cycle %0d)", watchdog_us, cycle);
    $display("BENCH FAIL");
    $finish;
  endtask

  // random numbers (xorshift, own state so every simulator draws the same stimulus)
  bit [31:0] random_state = 32'h1234_5678;

  function bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % 32'(limit));
  endfunction

  function bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // cycle loop state

  longint cycle = 0;
  bit axil_edge = 0;
  bit judging = 0;
  bit core_reset_held = 0;
  int core_reset_edges = 0;
  bit axil_reset_held = 0;
  int axil_reset_edges = 0;
  bit pll_down = 0;
  bit relocking = 0;

  // samples taken after the drive settles, valid at the next edge
  bit        sample_ack_ready = 0;
  bit        sample_app_ready = 0;
  bit        sample_loss_valid = 0;
  bit [95:0] sample_loss_report = '0;
  bit        sample_awready = 0;
  bit        sample_wready = 0;
  bit        sample_bvalid = 0;
  bit [1:0]  sample_bresp = '0;
  bit        sample_arready = 0;
  bit        sample_rvalid = 0;
  bit [31:0] sample_rdata = '0;
  bit [1:0]  sample_rresp = '0;
  bit        held_loss_valid = 0;
  bit [95:0] held_loss_report = '0;

  // stimulus sources
  ack_t      ack_fifo[$];
  append_t   app_fifo[$];
  ack_t      ack_current = '0;
  append_t   app_current = '0;
  int        ack_gap_percent = 0;
  int        app_gap_percent = 0;

  // loss_ready: 0 high, 1 held low, 2 random
  int        loss_mode = 0;

  // generated traffic
  bit        traffic_acks = 0;
  bit        traffic_appends = 0;
  int        traffic_kind = 0;
  int        traffic_first = 0;
  int        traffic_count = 256;
  int        previous_conn = 0;

  // counters
  longint    acks_accepted = 0;
  longint    appends_accepted = 0;
  longint    last_event_cycle = 0;
  longint    last_report_cycle = 0;
  longint    window_sum = 0;
  int        reports_seen[CONNECTIONS];

  // per-connection bookkeeping for the stimulus
  longint    record_cycle[CONNECTIONS][SLOTS];
  longint    reserved_until[CONNECTIONS][SLOTS];
  longint    rewrite_due[CONNECTIONS][SLOTS];
  longint    last_ack_cycle[CONNECTIONS];
  longint    last_append_cycle[CONNECTIONS];
  longint    hold_appends_until[CONNECTIONS];
  bit [31:0] next_seq[CONNECTIONS];
  bit [28:0] last_tick[CONNECTIONS];
  int        refill[CONNECTIONS];
  longint    refill_due[CONNECTIONS];
  bit        paused[CONNECTIONS];
  bit        ack_hold[CONNECTIONS];
  bit        force_rewrites = 0;
  longint    rewrites_accepted = 0;

  // AXI4-Lite master

  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
  } axi_request_t;

  typedef enum int {AXI_IDLE, AXI_ADDRESS, AXI_RESPONSE} axi_state_t;

  axi_request_t axi_queue[$];
  axi_request_t axi_current;
  axi_state_t   axi_state = AXI_IDLE;
  int           axi_started = 0;
  int           axi_finished = 0;
  int           axi_wait_edges = 0;
  longint       last_issue_cycle = 0;
  bit           axi_cut = 0;
  bit           axi_cut_may_complete = 0;
  bit [31:0]    axi_cut_data = '0;
  bit [31:0]    axi_data = '0;
  bit [1:0]     axi_resp = '0;
  bit [31:0]    scratch_model = 0;
  bit           random_bready = 0;
  bit           hold_responses = 0;
  bit           status_check = 1;
  bit           axi_skew = 0;
  int           axi_skew_edges = 0;
  bit           axi_skew_data = 0;
  int           data_delay = 0;
  bit           malformed_check = 1;

  function bit [1:0] expected_resp(bit [15:0] address);
    address_t target = decode(address);
    return (target.kind == ADDRESS_UNMAPPED) ? RESP_DECERR : RESP_OKAY;
  endfunction

  function bit slice_address(bit [15:0] address);
    address_t target = decode(address);
    return target.kind == ADDRESS_MALFORMED || target.kind == ADDRESS_CONNECTION;
  endfunction

  function config_t config_of(axi_request_t request);
    config_t operation;
    address_t target = decode(request.address);
    operation.write = request.write;
    operation.index = 2'(target.index);
    operation.data = request.data;
    return operation;
  endfunction

  function void axi_issued();
    address_t target = decode(axi_current.address);
    last_issue_cycle = cycle;
    if (target.kind == ADDRESS_CONNECTION) begin
      sb.config_issued(target.conn, config_of(axi_current));
    end
    if (axi_current.write && target.kind == ADDRESS_SCRATCH) begin
      for (int b = 0; b < 4; b++) if (axi_current.strobe[b]) scratch_model[8 * b +: 8] = axi_current.data[8 * b +: 8];
    end
  endfunction

  function void axi_completed(bit [31:0] data, bit [1:0] resp);
    address_t target = decode(axi_current.address);
    bit [1:0] wanted;
    wanted = expected_resp(axi_current.address);
    if (axi_cut && slice_address(axi_current.address)) wanted = RESP_SLVERR;
    if (axi_cut && axi_cut_may_complete && resp == RESP_OKAY) begin
      wanted = RESP_OKAY;
      if (data !== axi_cut_data) sb.fail($sformatf("read of %04h across a core reset returned %08h, expected %08h or SLVERR",
                                                   axi_current.address, data, axi_cut_data));
    end
    if (resp !== wanted) begin
      sb.fail($sformatf("%s %04h: response %02b, expected %02b", axi_current.write ? "write" : "read",
                        axi_current.address, resp, wanted));
    end
    if (target.kind == ADDRESS_CONNECTION) begin
      if (axi_cut) sb.config_dropped(target.conn);
      else sb.config_done(target.conn, data, resp == RESP_OKAY);
    end
    if (!axi_current.write && resp != RESP_OKAY && data !== 0)
      sb.fail($sformatf("read of %04h with response %02b returned data %08h", axi_current.address, resp, data));
    if (!axi_current.write && resp == RESP_OKAY && !axi_cut) begin
      case (target.kind)
        ADDRESS_ID:
          if (data !== ID_VALUE) sb.fail($sformatf("ID read %08h", data));
        ADDRESS_STATUS:
          if (status_check && data !== {30'b0, core_reset_held, 1'b1}) sb.fail($sformatf("STATUS read %08h with core reset %0d", data, core_reset_held));
        ADDRESS_SCRATCH:
          if (data !== scratch_model) sb.fail($sformatf("SCRATCH read %08h, expected %08h", data, scratch_model));
        ADDRESS_MALFORMED:
          if (malformed_check && (!sb.malformed_possible(target.slice, int'(data)) || data[31:16] != 0))
            sb.fail($sformatf("slice %0d MALFORMED read %0d, expected %0d", target.slice, data, sb.malformed_expected(target.slice)));
        default: ;
      endcase
    end
    if (axi_current.write && resp == RESP_OKAY && !axi_cut && target.kind == ADDRESS_MALFORMED) sb.malformed_clear(target.slice);
    note($sformatf("AXI %04h done %02b %08h", axi_current.address, resp, data));
    axi_data = data;
    axi_resp = resp;
    axi_cut = 0;
    axi_cut_may_complete = 0;
    axi_finished++;
    axi_state = AXI_IDLE;
  endfunction

  // handshakes and responses at a rising edge of clk_axil
  function void axi_observe();
    if (axil_reset_held) return;
    if (axi_state == AXI_RESPONSE) begin
      if (axi_current.write && sample_bvalid && pins.axil_bready) axi_completed('0, sample_bresp);
      else if (!axi_current.write && sample_rvalid && pins.axil_rready) axi_completed(sample_rdata, sample_rresp);
      else axi_wait_edges++;
      if (axi_state == AXI_RESPONSE && axi_wait_edges > 20000) begin
        sb.fail($sformatf("no response to the access of %04h", axi_current.address));
        axi_state = AXI_IDLE;
        axi_finished++;
      end
    end else if (judging && (sample_bvalid || sample_rvalid)) begin
      sb.fail("AXI response with no access outstanding");
    end
    if (judging && axi_state == AXI_RESPONSE && (axi_current.write ? sample_rvalid : sample_bvalid))
      sb.fail($sformatf("%s response while a %s of %04h is outstanding", axi_current.write ? "read" : "write",
                        axi_current.write ? "write" : "read", axi_current.address));
    if (axi_state == AXI_ADDRESS) begin
      if (((pins.axil_awvalid && sample_awready) || (pins.axil_arvalid && sample_arready))
          && slice_address(axi_current.address) && core_reset_held && core_reset_edges > 6)
        sb.fail($sformatf("slice address %04h taken while the core is in reset", axi_current.address));
      if (pins.axil_awvalid && sample_awready) pins.axil_awvalid = 1'b0;
      if (pins.axil_wvalid && sample_wready) pins.axil_wvalid = 1'b0;
      if (pins.axil_arvalid && sample_arready) pins.axil_arvalid = 1'b0;
      if (!pins.axil_awvalid && !pins.axil_wvalid && !pins.axil_arvalid && axi_skew_edges == 0) begin
        axi_state = AXI_RESPONSE;
        axi_wait_edges = 0;
        note($sformatf("AXI %s %04h issued", axi_current.write ? "write" : "read", axi_current.address));
        axi_issued();
      end
    end
  endfunction

  function void axi_drive();
    if (axil_reset_held) return;
    if (axi_state == AXI_ADDRESS && axi_skew_edges > 0) begin
      axi_skew_edges--;
      if (axi_skew_edges == 0) begin
        if (axi_skew_data) pins.axil_wvalid = 1'b1;
        else pins.axil_awvalid = 1'b1;
      end
    end
    pins.axil_bready = hold_responses ? 1'b0 : (random_bready ? chance(70) : 1'b1);
    pins.axil_rready = hold_responses ? 1'b0 : (random_bready ? chance(70) : 1'b1);
    if (axi_state == AXI_IDLE && axi_queue.size() > 0) begin
      axi_current = axi_queue.pop_front();
      axi_started++;
      axi_state = AXI_ADDRESS;
      if (axi_current.write) begin
        pins.axil_awvalid = 1'b1;
        pins.axil_awaddr = axi_current.address;
        pins.axil_wvalid = 1'b1;
        pins.axil_wdata = axi_current.data;
        pins.axil_wstrb = axi_current.strobe;
        // address and data in either order
        if (axi_skew && chance(60)) begin
          axi_skew_data = chance(50);
          axi_skew_edges = 1 + random_below(3);
          if (axi_skew_data) pins.axil_wvalid = 1'b0;
          else pins.axil_awvalid = 1'b0;
        end
        if (data_delay > 0) begin
          axi_skew_data = 1;
          axi_skew_edges = data_delay;
          pins.axil_wvalid = 1'b0;
        end
      end else begin
        pins.axil_arvalid = 1'b1;
        pins.axil_araddr = axi_current.address;
      end
    end
  endfunction

  // stream ports

  function bit [28:0] tick_now();
    return 29'(cycle / 29);
  endfunction

  function bit record_old(int conn, bit [5:0] slot);
    return cycle - record_cycle[conn][slot] >= AGE;
  endfunction

  function void loss_observe();
    loss_t report;
    if (!judging || pll_down || relocking) begin
      held_loss_valid = 0;
      return;
    end
    if (core_reset_held) begin
      if (core_reset_edges > 2 && pins.loss_ready && sample_loss_valid) sb.fail("loss_valid while the core is in reset");
      held_loss_valid = 0;
      return;
    end
    if ($isunknown(sample_loss_valid)) sb.fail("loss_valid unknown");
    if (held_loss_valid && !(sample_loss_valid && sample_loss_report == held_loss_report))
      sb.fail($sformatf("loss report withdrawn or changed before loss_ready: %h", held_loss_report));
    held_loss_valid = 0;
    if (!sample_loss_valid) return;
    if (!pins.loss_ready) begin
      held_loss_valid = 1;
      held_loss_report = sample_loss_report;
      return;
    end
    report = sample_loss_report[84:0];
    note($sformatf("loss report conn %0d head %0d mask %016h", report.conn, report.head, report.mask));
    last_report_cycle = cycle;
    if ($isunknown(sample_loss_report) || sample_loss_report[95:85] != 0)
      sb.fail($sformatf("loss report with unknown or reserved bits: %h", sample_loss_report));
    else if (report.count != 7'(popcount(report.mask)) || report.mask == 0)
      sb.fail($sformatf("loss report conn %0d count %0d for mask %016h", report.conn, report.count, report.mask));
    sb.report_seen(report);
    reports_seen[report.conn]++;
    schedule_rewrites(report);
  endfunction

  // the transmit engine retransmits what was reported lost
  bit rewrites_on = 0;

  function void schedule_rewrites(loss_t report);
    if (!rewrites_on) return;
    for (int s = 0; s < SLOTS; s++) begin
      if (report.mask[s] && chance(60)) begin
        reserved_until[report.conn][s] = cycle + 100000;
        rewrite_due[report.conn][s] = cycle + AGE;
      end
    end
  endfunction

  // An ACK and a later append of one connection that may meet in the slice
  // reach the scoreboard together, to be applied in either order.
  bit   meeting = 0;
  int   meeting_conn = 0;
  bit   meeting_ack_held = 0;
  ack_t meeting_ack;

  function void ports_observe();
    bit ack_taken;
    bit app_taken;
    bit ack_event;
    bit app_event;
    rack_connection state;
    int count_before;
    int seen;
    bit [5:0] old_head;
    ack_taken = pins.ack_valid && sample_ack_ready;
    app_taken = pins.app_valid && sample_app_ready;
    if (core_reset_held && core_reset_edges > 2 && (sample_ack_ready || sample_app_ready))
      sb.fail("ACK or append port ready while the core is in reset");
    if (!ack_taken && !app_taken) return;
    if (ack_taken) note($sformatf("ACK accepted conn %0d cum %08h", ack_current.conn, ack_current.cum_ack));
    if (app_taken) note($sformatf("append accepted conn %0d kind %0d", app_current.conn, app_current.kind));
    last_event_cycle = cycle;
    count_before = app_taken ? sb.view(app_current.conn).count : 0;
    old_head = ack_taken ? sb.view(ack_current.conn).head : 0;
    seen = ack_taken ? sb.view(ack_current.conn).count : 0;
    ack_event = ack_taken;
    app_event = app_taken;
    if (meeting && ack_taken && ack_current.conn == meeting_conn) begin
      meeting_ack = ack_current;
      meeting_ack_held = 1;
      ack_event = 0;
    end
    if (meeting && meeting_ack_held && app_taken && app_current.conn == meeting_conn) begin
      sb.either_order(meeting_ack, app_current);
      meeting = 0;
      meeting_ack_held = 0;
      app_event = 0;
    end
    sb.cycle_events(ack_event, ack_current, app_event, app_current);
    if (ack_taken) begin
      acks_accepted++;
      last_ack_cycle[ack_current.conn] = cycle;
      pins.ack_valid = 1'b0;
      after_ack(ack_current, old_head, seen);
    end
    if (app_taken) begin
      appends_accepted++;
      last_append_cycle[app_current.conn] = cycle;
      pins.app_valid = 1'b0;
      state = sb.view(app_current.conn);
      if (app_current.kind) begin
        rewrites_accepted++;
        ack_hold[app_current.conn] = 0;
        reserved_until[app_current.conn][app_current.slot] = cycle + AGE;
      end else if (state.count == 7'(count_before + 1) || (ack_taken && ack_current.conn == app_current.conn)) begin
        record_cycle[app_current.conn][state.slot_of(state.count - 1)] = cycle;
      end
    end
  endfunction

  function void after_ack(ack_t ack, bit [5:0] old_head, int seen);
    rack_connection state = sb.view(ack.conn);
    window_sum += seen;
    for (bit [5:0] slot = old_head; slot != state.head; slot++) begin
      reserved_until[ack.conn][slot] = 0;
      rewrite_due[ack.conn][slot] = 0;
    end
    if (ack.dsack) hold_appends_until[ack.conn] = cycle + AGE;
    if (traffic_appends && state.open) begin
      int wanted = int'(state.room()) - refill[ack.conn];
      if (pins.app_valid && !app_current.kind && app_current.conn == ack.conn) wanted--;
      if (wanted > 0) begin
        refill[ack.conn] += wanted;
        refill_due[ack.conn] = cycle + (chance(30) ? 0 : 100 + random_below(200));
      end
    end
  endfunction

  function void ports_drive();
    ack_t generated;
    append_t request;
    if (!pins.ack_valid && !chance(ack_gap_percent)) begin
      if (ack_fifo.size() > 0) present_ack(ack_fifo.pop_front());
      else if (traffic_acks && generate_ack(generated)) present_ack(generated);
    end
    if (!pins.app_valid && !chance(app_gap_percent)) begin
      if (app_fifo.size() > 0) present_append(app_fifo.pop_front());
      else if (traffic_appends && generate_append(request)) present_append(request);
    end
    case (loss_mode)
      0: pins.loss_ready = 1'b1;
      1: pins.loss_ready = 1'b0;
      default: pins.loss_ready = chance(50);
    endcase
  endfunction

  // traffic generator

  function bit [31:0] position_start(rack_connection state, int position);
    return (position == 0) ? state.snd_una : state.ring[state.slot_of(position - 1)].end_seq;
  endfunction

  function bit [31:0] position_end(rack_connection state, int position);
    return state.ring[state.slot_of(position)].end_seq;
  endfunction

  function ack_t ack_from(rack_connection state, int retire);
    ack_t ack = '0;
    ack.conn = 8'(state.conn);
    ack.cum_ack = (retire == 0) ? state.snd_una : position_end(state, retire - 1);
    return ack;
  endfunction

  // one more SACK block over positions first..last
  function ack_t with_block(ack_t ack, rack_connection state, int first, int last);
    int i = (ack.sack_count > 3) ? 3 : int'(ack.sack_count);
    ack.left[i] = position_start(state, first);
    ack.right[i] = position_end(state, last);
    ack.sack_count = 3'(i + 1);
    return ack;
  endfunction

  // positions a generated ACK may touch: old records before the first one kept back
  function int usable_positions(rack_connection state);
    for (int q = 0; q < state.count; q++) begin
      bit [5:0] slot = state.slot_of(q);
      if (!record_old(state.conn, slot) || reserved_until[state.conn][slot] > cycle) return q;
    end
    return state.count;
  endfunction

  function bit generate_ack(output ack_t ack);
    int conn;
    rack_connection state;
    int usable;
    int retire;
    int blocks;
    int cursor;
    case (traffic_kind)
      1: conn = traffic_first + ((previous_conn - traffic_first + 1) % traffic_count);
      default: conn = chance(25) ? previous_conn : traffic_first + random_below(traffic_count);
    endcase
    previous_conn = conn;
    state = sb.view(conn);
    ack = '0;
    ack.conn = 8'(conn);
    ack.cum_ack = state.snd_una;
    if (sb.floating(conn) || paused[conn] || ack_hold[conn]) return 0;
    if (!state.open) return 1;
    usable = usable_positions(state);

    // retire up to three records, always leaving one outstanding
    retire = 0;
    if (usable > 1) begin
      case (random_below(8))
        0, 1: retire = 0;
        2, 3, 4: retire = 1;
        5, 6: retire = 2;
        default: retire = 3;
      endcase
      if (retire > usable - 1) retire = usable - 1;
    end
    ack = ack_from(state, retire);

    // a partial ACK into the next record now and then
    if (retire < usable - 1 && chance(8)) begin
      bit [31:0] first = position_start(state, retire);
      bit [31:0] last = position_end(state, retire);
      ack.cum_ack = first + (last - first) / 2;
    end

    // SACK blocks over old records, leaving holes
    blocks = random_below(5);
    cursor = retire + 1 + random_below(4);
    for (int b = 0; b < blocks; b++) begin
      int first = cursor;
      int last = first + random_below(4);
      if (last >= usable) break;
      ack = with_block(ack, state, first, last);
      if (chance(10)) begin
        ack.right[ack.sack_count - 1] -= 1;
      end else if (chance(50)) begin
        // edges moved into the neighbouring records, which stay uncovered
        if (first > 0) ack.left[ack.sack_count - 1] -= 32'(random_below(int'(position_start(state, first) - position_start(state, first - 1))));
        if (last + 1 < usable) ack.right[ack.sack_count - 1] += 32'(random_below(int'(position_end(state, last + 1) - position_end(state, last))));
      end
      cursor = last + 2 + random_below(12);
    end
    if (ack.sack_count < 4 && chance(5)) begin
      int i = ack.sack_count;
      ack.left[i] = position_end(state, usable > 0 ? usable - 1 : 0);
      ack.right[i] = ack.left[i] - 32'(random_below(2));
      ack.sack_count += 1;
    end
    if (ack.sack_count == 4 && chance(30)) ack.sack_count = 3'(5 + random_below(3));

    // DSACK only where no append of this connection can be in flight
    if (chance(6) && usable == state.count && refill[conn] == 0 && cycle - last_append_cycle[conn] >= AGE
        && !(pins.app_valid && app_current.conn == conn)) begin
      ack.dsack = 1'b1;
      if (ack.sack_count == 0) ack.sack_count = 1;
      else if (ack.sack_count < 4 && ack.sack_count > 0) begin
        for (int i = int'(ack.sack_count); i > 0; i--) begin
          ack.left[i] = ack.left[i - 1];
          ack.right[i] = ack.right[i - 1];
        end
        ack.sack_count += 1;
      end
      ack.left[0] = state.snd_una - 32'(100 + random_below(2000));
      ack.right[0] = state.snd_una - 32'(random_below(100));
    end
    return 1;
  endfunction

  // segment sizes from 1 byte to 32 KB, so that every bit of an edge matters somewhere
  function bit [31:0] segment_size();
    return 32'(1 + random_below(1 << (1 + random_below(15))));
  endfunction

  function record_t new_record(int conn);
    record_t record = '0;
    bit [28:0] tick = tick_now() + 29'(conn);
    next_seq[conn] += segment_size();
    record.end_seq = next_seq[conn];
    if (ts_diff(tick, last_tick[conn]) < 0) tick = last_tick[conn];
    record.send_time = tick;
    last_tick[conn] = tick;
    return record;
  endfunction

  int refill_cursor = 0;

  function bit generate_append(output append_t request);
    request = '0;

    // retransmissions first
    for (int i = 0; i < 16; i++) begin
      int conn = traffic_first + random_below(traffic_count);
      rack_connection state = sb.view(conn);
      if (paused[conn] || sb.floating(conn)) continue;
      for (int q = 0; q < state.count; q++) begin
        bit [5:0] slot = state.slot_of(q);
        if (rewrite_due[conn][slot] != 0 && rewrite_due[conn][slot] <= cycle) begin
          record_t record = state.ring[slot];

          // a rewrite goes only where no ACK of its connection can still be in flight
          if (cycle - last_ack_cycle[conn] < AGE || (pins.ack_valid && ack_current.conn == conn)) begin
            if (force_rewrites) ack_hold[conn] = 1;
            break;
          end
          rewrite_due[conn][slot] = 0;
          record.send_time = tick_now() + 29'(conn);
          if (ts_diff(record.send_time, last_tick[conn]) < 0) record.send_time = last_tick[conn];
          last_tick[conn] = record.send_time;
          record.retx = 1'b1;
          record.lost = 1'b0;
          record.sacked = 1'b0;
          request.conn = 8'(conn);
          request.kind = 1'b1;
          request.slot = slot;
          request.record = record;
          return 1;
        end
      end
    end

    // refill rings in connection order, so consecutive appends go to different slices
    for (int i = 0; i < traffic_count; i++) begin
      int conn = traffic_first + ((refill_cursor + i) % traffic_count);
      if (refill[conn] > 0 && refill_due[conn] <= cycle && hold_appends_until[conn] <= cycle && !paused[conn]) begin
        refill[conn]--;
        refill_cursor = (conn - traffic_first + 1) % traffic_count;
        request.conn = 8'(conn);
        request.kind = 1'b0;
        request.record = new_record(conn);
        return 1;
      end
    end
    return 0;
  endfunction

  // the loop: one pass per rising edge of clk_core

  // an ACK and an append presented together once both ports are ready
  bit      pair_waiting = 0;
  ack_t    pair_ack;
  append_t pair_append;

  function void present_ack(ack_t ack);
    ack_current = ack;
    pins.ack_desc = ack_bits(ack);
    pins.ack_valid = 1'b1;
  endfunction

  function void present_append(append_t request);
    app_current = request;
    pins.app_conn = request.conn;
    pins.app_kind = request.kind;
    pins.app_slot = request.kind ? request.slot : 6'(random_word());
    pins.app_record = request.record;
    pins.app_valid = 1'b1;
  endfunction

  task queue_pair(ack_t ack, append_t request);
    flush();
    pair_ack = ack;
    pair_append = request;
    pair_waiting = 1;
    while (pair_waiting || pins.ack_valid || pins.app_valid) @(posedge pins.clk_core);
  endtask

  // control outputs must be known once reset has acted
  bit unknown_reported = 0;

  function void check_known();
    if (!judging || unknown_reported || pll_down) return;
    if ($isunknown({pins.ack_ready, pins.app_ready, pins.loss_valid, pins.axil_awready, pins.axil_wready,
                    pins.axil_bvalid, pins.axil_arready, pins.axil_rvalid})) begin
      unknown_reported = 1;
      sb.fail($sformatf("control output unknown: ack_ready %b app_ready %b loss_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
                        pins.ack_ready, pins.app_ready, pins.loss_valid, pins.axil_awready, pins.axil_wready,
                        pins.axil_bvalid, pins.axil_arready, pins.axil_rvalid));
    end
  endfunction

  task sample_outputs();
    sample_ack_ready = pins.ack_ready;
    sample_app_ready = pins.app_ready;
    sample_loss_valid = pins.loss_valid;
    sample_loss_report = pins.loss_report;
    sample_awready = pins.axil_awready;
    sample_wready = pins.axil_wready;
    sample_bvalid = pins.axil_bvalid;
    sample_bresp = pins.axil_bresp;
    sample_arready = pins.axil_arready;
    sample_rvalid = pins.axil_rvalid;
    sample_rdata = pins.axil_rdata;
    sample_rresp = pins.axil_rresp;
  endtask

  // Outputs that move between clock edges (a reset asserted, or lock lost
  // with the clock stopped) are sampled again, so the next edge sees them.
  realtime last_edge_time = 0.0;

  task output_watch();
    forever begin
      @(pins.ack_ready or pins.app_ready or pins.loss_valid or pins.loss_report or pins.axil_awready or pins.axil_wready
        or pins.axil_bvalid or pins.axil_bresp or pins.axil_arready or pins.axil_rvalid or pins.axil_rdata or pins.axil_rresp);
      #0.001;
      if ($realtime - last_edge_time > 0.15) sample_outputs();
    end
  endtask

  // clk_axil toggles on rising core edges, and in test mode it rises with
  // every one, so an AXI edge is one after which clk_axil reads high.
  task cycle_loop();
    forever begin
      @(posedge pins.clk_core);
      last_edge_time = $realtime;
      cycle++;
      if (core_reset_held) core_reset_edges++;
      #0.1;
      axil_edge = (pins.clk_axil === 1'b1);
      if (axil_reset_held && axil_edge) axil_reset_edges++;
      if (axil_edge) axi_observe();
      loss_observe();
      ports_observe();
      if (judging && !core_reset_held && !pll_down) ports_drive();
      if (axil_edge) axi_drive();
      #0.1;
      sample_outputs();
      check_known();
      if (pair_waiting && !pins.ack_valid && !pins.app_valid && sample_ack_ready && sample_app_ready) begin
        present_ack(pair_ack);
        present_append(pair_append);
        pair_waiting = 0;
        #0.05;
        sample_outputs();
      end
      if (axil_reset_held && axil_reset_edges > 2 && (sample_awready || sample_wready || sample_arready || sample_bvalid || sample_rvalid))
        sb.fail("AXI port active while its reset is held");
    end
  endtask

  // test steps

  bit verbose = 0;

  function void note(string text);
    if (verbose) $display("cycle %0d: %s", cycle, text);
  endfunction

  task edges(int count);
    repeat (count) @(posedge pins.clk_core);
  endtask

  function int axi_start(bit write, bit [15:0] address, bit [31:0] data = 0, bit [3:0] strobe = 4'hF);
    axi_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    axi_queue.push_back(request);
    return axi_started + axi_queue.size() - 1;
  endfunction

  task axi_wait(int ticket);
    while (axi_finished <= ticket) @(posedge pins.clk_core);
  endtask

  task axi_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axi_wait(axi_start(1, address, data, strobe));
  endtask

  task axi_read(bit [15:0] address, output bit [31:0] data, output bit [1:0] resp);
    axi_wait(axi_start(0, address));
    data = axi_data;
    resp = axi_resp;
  endtask

  task check_read(bit [15:0] address);
    bit [31:0] data;
    bit [1:0] resp;
    axi_read(address, data, resp);
  endtask

  task open_connection(int conn, bit [31:0] una, bit [19:0] base);
    axi_write(connection_address(conn, REG_SND_UNA), una);
    if (base != 0) axi_write(connection_address(conn, REG_REORDER), 32'(base));
    next_seq[conn] = una;
    last_tick[conn] = tick_now();
    for (int s = 0; s < SLOTS; s++) begin
      reserved_until[conn][s] = 0;
      rewrite_due[conn][s] = 0;
    end
    refill[conn] = 0;
    hold_appends_until[conn] = 0;
  endtask

  task set_base(int conn, bit [19:0] base);
    axi_write(connection_address(conn, REG_REORDER), 32'(base));
  endtask

  // records with send times first_tick, first_tick + step, ...
  task queue_records(int conn, int count, bit [28:0] first_tick, int step);
    for (int i = 0; i < count; i++) begin
      append_t request = '0;
      next_seq[conn] += segment_size();
      request.conn = 8'(conn);
      request.record.end_seq = next_seq[conn];
      request.record.send_time = first_tick + 29'(i * step);
      app_fifo.push_back(request);
    end
  endtask

  function append_t rewrite_of(int conn, int position, bit [28:0] tick, bit lost = 0, bit retx = 1);
    rack_connection state = sb.view(conn);
    append_t request = '0;
    request.conn = 8'(conn);
    request.kind = 1'b1;
    request.slot = state.slot_of(position);
    request.record = state.ring[request.slot];
    request.record.send_time = tick;
    request.record.lost = lost;
    request.record.retx = retx;
    request.record.sacked = 1'b0;
    return request;
  endfunction

  task queue_rewrite(int conn, int position, bit [28:0] tick, bit lost = 0, bit retx = 1);
    app_fifo.push_back(rewrite_of(conn, position, tick, lost, retx));
  endtask

  function append_t append_of(int conn, bit [28:0] tick);
    append_t request = '0;
    next_seq[conn] += segment_size();
    request.conn = 8'(conn);
    request.record.end_seq = next_seq[conn];
    request.record.send_time = tick;
    return request;
  endfunction

  // the ACK first, then the append delay cycles after the ACK was taken
  task offer_meeting(ack_t ack, append_t request, int delay);
    flush();
    meeting = 1;
    meeting_conn = ack.conn;
    ack_fifo.push_back(ack);
    while (ack_fifo.size() > 0 || pins.ack_valid) @(posedge pins.clk_core);
    edges(delay);
    app_fifo.push_back(request);
    flush();
    if (meeting) sb.fail($sformatf("conn %0d: ACK and append offered together were not both taken", ack.conn));
    meeting = 0;
    meeting_ack_held = 0;
  endtask

  task flush();
    int guard = 0;
    while (ack_fifo.size() > 0 || app_fifo.size() > 0 || pins.ack_valid || pins.app_valid || axi_queue.size() > 0 || axi_state != AXI_IDLE) begin
      @(posedge pins.clk_core);
      guard++;
      if (guard > 200000) begin
        sb.fail("stimulus not accepted");
        ack_fifo = {};
        app_fifo = {};
        pins.ack_valid = 1'b0;
        pins.app_valid = 1'b0;
        return;
      end
    end
  endtask

  // nothing left in flight: wait, then every history must be complete
  task settle(int idle = QUIET);
    int saved_mode = loss_mode;
    longint start;
    note("settle");
    flush();
    loss_mode = 0;
    start = cycle;
    while (cycle - start < 200 || cycle - last_event_cycle < idle || cycle - last_report_cycle < 100) @(posedge pins.clk_core);
    sb.quiet_all();
    loss_mode = saved_mode;
  endtask

  task check_malformed_all();
    for (int s = 0; s < SLICES; s++) check_read(malformed_address(s));
  endtask

  task check_connection(int conn);
    for (int r = 0; r < 4; r++) check_read(connection_address(conn, r));
  endtask

  // wait for the design to come out of reset with the PLL locked
  task wait_running();
    bit [31:0] data;
    bit [1:0] resp;
    status_check = 0;
    for (int i = 0; i < 200; i++) begin
      axi_read(16'h0004, data, resp);
      if (data == 32'h1) begin
        status_check = 1;
        return;
      end
    end
    status_check = 1;
    sb.fail("the core did not leave reset");
  endtask

  // power-up: hold both resets until the PLL has locked and the clocks run
  task power_up(bit hold_traffic = 0);
    pins.rst_n = 1'b0;
    pins.rst_axil_n = 1'b0;
    core_reset_held = 1;
    axil_reset_held = 1;
    core_reset_edges = 0;
    axil_reset_edges = 0;
    edges(64);
    judging = 1;
    edges(16);
    if (hold_traffic) first_cycle_traffic();
    edges(4);
    pins.rst_axil_n = 1'b1;
    axil_reset_held = 0;
    edges(6);
    pins.rst_n = 1'b1;
    core_reset_held = 0;
    note("reset released");
    if (hold_traffic) wait_accepted();
    wait_running();
  endtask

  // an ACK, an append and a slice read held valid across the release of a reset
  int first_conn = 77;

  task first_cycle_traffic();
    ack_t ack = '0;
    append_t request = '0;
    ack.conn = 8'(first_conn);
    ack.cum_ack = 32'h1000;
    request.conn = 8'(first_conn);
    request.record.end_seq = 32'h2000;
    present_ack(ack);
    present_append(request);
  endtask

  // the ports must be ready at most 8 core cycles after rst_n rises
  task wait_accepted(bit timed = 1);
    int guard = 0;
    while ((pins.ack_valid || pins.app_valid) && guard < 2000) begin
      @(posedge pins.clk_core);
      guard++;
    end
    if (pins.ack_valid || pins.app_valid) sb.fail("ACK or append not accepted after the reset");
    else if (timed && guard > 10) sb.fail($sformatf("ACK and append taken %0d core cycles after rst_n rose", guard));
  endtask

  // fill rings of the given connections in connection order
  task fill_rings(int first, int count, int records, int stride = 1);
    for (int i = 0; i < records; i++) begin
      for (int c = 0; c < count; c++) begin
        int conn = first + c * stride;
        append_t request = '0;
        request.conn = 8'(conn);
        request.record = new_record(conn);
        app_fifo.push_back(request);
      end
    end
  endtask

  task finish_test();
    settle();
    check_malformed_all();
    $display("SUMMARY %s: %0d ACKs, %0d appends, %0d rewrites, %0d loss reports checked, %0d register reads checked, most histories %0d",
             test_name, acks_accepted, appends_accepted - rewrites_accepted, rewrites_accepted, sb.reports_checked, sb.reads_checked, sb.largest);
    if (sb.errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", sb.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // traffic setup

  bit [19:0] base_choices[6] = '{20'd0, 20'd1, 20'd3, 20'd12, 20'd60, 20'd400};

  // SACK blocks over the runs of set positions, at most four
  function ack_t ack_with_runs(rack_connection state, int retire, bit [63:0] positions);
    ack_t ack = ack_from(state, retire);
    int q = 0;
    while (q < state.count && ack.sack_count < 4) begin
      if (positions[q]) begin
        int last = q;
        while (last + 1 < state.count && positions[last + 1]) last++;
        ack = with_block(ack, state, q, last);
        q = last + 1;
      end else begin
        q++;
      end
    end
    return ack;
  endfunction

  function ack_t single_sack(int conn, int retire, int position);
    rack_connection state = sb.view(conn);
    return with_block(ack_from(state, retire), state, position, position);
  endfunction

  function void traffic_clear();
    for (int c = 0; c < CONNECTIONS; c++) begin
      refill[c] = 0;
      hold_appends_until[c] = 0;
      paused[c] = 0;
      ack_hold[c] = 0;
      for (int s = 0; s < SLOTS; s++) begin
        reserved_until[c][s] = 0;
        rewrite_due[c][s] = 0;
      end
    end
  endfunction

  function bit rings_full(int first, int count);
    for (int c = first; c < first + count; c++) if (sb.view(c).count != 7'(SLOTS) || refill[c] != 0) return 0;
    return 1;
  endfunction

  // open connections, fill their rings, then offer generated ACKs
  task start_traffic(int first, int count, int gap);
    int guard = 0;
    traffic_first = first;
    traffic_count = count;
    previous_conn = first;
    traffic_kind = 0;
    traffic_appends = 1;
    rewrites_on = 1;
    for (int c = first; c < first + count; c++) begin
      open_connection(c, random_word(), base_choices[random_below(6)]);
      refill[c] = SLOTS;
      refill_due[c] = cycle;
    end
    while (!rings_full(first, count) && guard < 100000) begin
      @(posedge pins.clk_core);
      guard++;
    end
    if (!rings_full(first, count)) sb.fail("rings not filled");
    edges(AGE);
    ack_gap_percent = gap;
    traffic_acks = 1;
  endtask

  task stop_traffic();
    traffic_acks = 0;
    traffic_appends = 0;
    rewrites_on = 0;
    flush();
    ack_gap_percent = 0;
  endtask

  // workload: sustained full-window ACKs, throughput and power windows

  task test_workload();
    longint first_cycle;
    longint first_acks;
    longint first_sum;
    real first_ns;
    real rate;
    int uniform_cycles = 10000;
    int consecutive_cycles = 2000;
    void'($value$plusargs("cycles=%d", uniform_cycles));
    watchdog_us = 150.0;
    power_up();
    start_traffic(0, CONNECTIONS, 0);

    // the sustained load is ACKs and appends alone; retransmissions are left to other runs
    rewrites_on = 0;

    // uniform over all connections, one ACK in four repeating the previous one
    first_cycle = cycle;
    first_acks = acks_accepted;
    first_sum = window_sum;
    first_ns = $realtime;
    edges(uniform_cycles);
    rate = real'(acks_accepted - first_acks) * 900.0 / real'(cycle - first_cycle);
    $display("FIGURE ack_rate_mpps %0.1f", rate);
    $display("FIGURE load_start_ns %0.1f", first_ns);
    $display("FIGURE load_end_ns %0.1f", $realtime);
    $display("FIGURE mean_window %0.1f", real'(window_sum - first_sum) / real'(acks_accepted - first_acks));
    $display("FIGURE cycles %0d", cycle - first_cycle);

    // consecutive connection numbers
    traffic_kind = 1;
    first_cycle = cycle;
    first_acks = acks_accepted;
    edges(consecutive_cycles);
    rate = real'(acks_accepted - first_acks) * 900.0 / real'(cycle - first_cycle);
    $display("FIGURE consecutive_ack_rate_mpps %0.1f", rate);

    // traffic stops, then the idle window
    stop_traffic();
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    edges(1000);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    edges(1000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    settle();
    for (int i = 0; i < 6; i++) check_connection(random_below(CONNECTIONS));

    // every ring topped up, then one append too many with no ACK to wait for
    for (int i = 0; i < SLOTS; i++) begin
      for (int c = 0; c < CONNECTIONS; c++) if (int'(sb.view(c).room()) > i) queue_records(c, 1, tick_now(), 1);
    end
    settle();
    for (int c = 0; c < CONNECTIONS; c++) queue_records(c, 1, tick_now(), 1);
    settle();

    // The same while every slice walks ACKs of its last eight connections.
    // The appends find no ACK of their own and are dropped; the ACK that
    // follows much later must not let them in.
    for (int k = 0; k < 20; k++)
      for (int slice = 0; slice < SLICES; slice++) ack_fifo.push_back(ack_from(sb.view(192 + slice + 8 * (k % 8)), 0));
    edges(20);
    for (int c = 0; c < 192; c++) queue_records(c, 1, tick_now(), 1);
    flush();
    edges(200);
    for (int c = 0; c < 192; c++) ack_fifo.push_back(ack_from(sb.view(c), 1));
    settle();
  endtask

  // walks: every head value, short walks of one slice, alternating slots

  task test_walks();
    bit [28:0] tick;
    int short_conns[8];
    watchdog_us = 60.0;
    power_up();

    // heads 0 to 63 on connections 0 to 63, full windows wrapping into the head's group
    for (int c = 0; c < 64; c++) open_connection(c, random_word(), (c % 8 == 5) ? 20'd3 : 20'd0);
    tick = tick_now();
    for (int c = 1; c < 64; c++) queue_records(c, c, tick, 1);
    settle();
    for (int c = 1; c < 64; c++) ack_fifo.push_back(ack_from(sb.view(c), c));
    settle();
    tick = tick_now();
    for (int i = 0; i < SLOTS; i++)
      for (int c = 0; c < 64; c++) queue_records(c, 1, tick + 29'(i), 1);
    settle();
    for (int c = 0; c < 64; c++) begin
      rack_connection state = sb.view(c);
      bit [63:0] positions = '0;
      case (c % 4)
        0: positions[63] = 1'b1;
        1: positions = 64'hF000_0000_0F00_0000;
        2: positions = 64'hC000_3F00_0010_1C00;
        default: positions = '0;
      endcase
      ack_fifo.push_back(ack_with_runs(state, (c % 4 == 1) ? 5 : ((c % 4 == 3) ? 63 : 0), positions));
    end
    settle();
    for (int c = 0; c < 64; c++) begin
      rack_connection state = sb.view(c);
      int retire = (state.count > 8) ? 8 : 0;
      ack_fifo.push_back(single_sack(c, retire, state.count - 1));
    end
    settle();

    // RACK order over send times in random order, so that every node of
    // every slice's max tree decides some walk's newest delivered record.
    // Windows of 33 to 64 records, and each round delivers a record newer
    // than the RACK time so far, so that the tree's choice shows in the losses.
    for (int c = 192; c < 224; c++) open_connection(c, random_word(), 0);
    tick = tick_now();
    for (int c = 192; c < 224; c++) begin
      int order[64];
      int length = 33 + (c * 7) % 32;
      foreach (order[q]) order[q] = q;
      for (int q = 63; q > 0; q--) begin
        int other = random_below(q + 1);
        int kept = order[q];
        order[q] = order[other];
        order[other] = kept;
      end
      for (int q = 0; q < length; q++) queue_records(c, 1, tick + 29'(2 * order[q]), 0);
    end
    settle();
    for (int round = 0; round < 8; round++) begin
      for (int c = 192; c < 224; c++) begin
        rack_connection state = sb.view(c);
        bit [63:0] positions = '0;
        int group = random_below((state.count + 7) / 8);
        bit newer = 0;
        for (int j = 0; j < 4 || (!newer && j < 24); j++) begin
          int position = 8 * group + random_below(8);
          if (round % 2 == 1) position = random_below(state.count);
          if (position >= state.count) continue;
          positions[position] = 1'b1;
          if (!state.rack_valid || ts_diff(state.ring[state.slot_of(position)].send_time, state.rack_ts) > 0) newer = 1;
        end
        ack_fifo.push_back(ack_with_runs(state, 0, positions));
      end
      settle();
    end

    // The newest delivered record sits in one lane of a pair and an older one
    // in the other, with an unsacked record sent between them. That record is
    // lost only if the pair's newer record sets the RACK time. Every slice
    // sees all four pairs, in both orders over the slices.
    for (int c = 224; c < 256; c++) open_connection(c, random_word(), 0);
    tick = tick_now();
    for (int c = 224; c < 256; c++) begin
      int pair = c / 8 - 28;
      int flip = (c % 8 + pair) % 2;
      for (int q = 0; q < 8; q++) begin
        bit [28:0] offset = 29'(q);
        if (q == 2 * pair + flip) offset = 40;
        else if (q == 2 * pair + 1 - flip) offset = 12;
        else if (q == (2 * pair + 2) % 8) offset = 24;
        queue_records(c, 1, tick + offset, 0);
      end
    end
    settle();
    for (int c = 224; c < 256; c++) begin
      int pair = c / 8 - 28;
      bit [63:0] positions = '0;
      positions[2 * pair] = 1'b1;
      positions[2 * pair + 1] = 1'b1;
      ack_fifo.push_back(ack_with_runs(sb.view(c), 0, positions));
    end
    settle();
    for (int c = 224; c < 256; c++) check_read(connection_address(c, REG_RACK));

    // Walks that leave exactly 32 records, one with a DSACK, so that the
    // RACK time and the round stay valid.
    for (int c = 136; c < 144; c++) begin
      open_connection(c, random_word(), 0);
      queue_records(c, 40, tick_now(), 1);
    end
    settle();
    for (int c = 136; c < 144; c++) ack_fifo.push_back(single_sack(c, 8, 20));
    settle();
    for (int c = 136; c < 144; c++) check_read(connection_address(c, REG_RACK));
    for (int c = 136; c < 144; c++) ack_fifo.push_back(dsack_ack(c, 0, 5));
    settle();
    for (int c = 136; c < 144; c++) check_read(connection_address(c, REG_RACK));

    // back-to-back short walks of different connections of slice 3
    for (int i = 0; i < 8; i++) begin
      short_conns[i] = 67 + 8 * i;
      open_connection(short_conns[i], random_word(), 0);
    end
    tick = tick_now();
    for (int i = 0; i < 8; i++) queue_records(short_conns[i], 10 + i, tick, 1);
    settle();
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 8; i++) begin
        rack_connection state = sb.view(short_conns[i]);
        bit [63:0] positions = 64'(random_word());
        if (state.count == 0) continue;
        positions &= (64'd1 << state.count) - 1;
        positions[state.count - 1] = (round != 1);
        ack_fifo.push_back(ack_with_runs(state, round, positions));
      end
      flush();
      if (round == 1) begin
        tick = tick_now();
        for (int i = 0; i < 8; i++) queue_records(short_conns[i], 4, tick, 1);
        settle();
      end
    end
    settle();

    // alternating lost and sacked slots over a full window, head 0 and head 37
    open_connection(130, random_word(), 20'hFFFFF);
    open_connection(133, random_word(), 20'hFFFFF);
    queue_records(133, 37, tick_now(), 1);
    settle();
    ack_fifo.push_back(ack_from(sb.view(133), 37));
    settle();
    tick = tick_now();
    queue_records(130, 64, tick, 1);
    queue_records(133, 64, tick, 1);
    settle();
    for (int k = 0; k < 8; k++) begin
      for (int c = 130; c <= 133; c += 3) begin
        rack_connection state = sb.view(c);
        bit [63:0] positions = '0;
        for (int j = 0; j < 4; j++) positions[8 * k + 2 * j + 1] = 1'b1;
        ack_fifo.push_back(ack_with_runs(state, 0, positions));
      end
    end
    settle();
    set_base(130, 0);
    set_base(133, 0);
    settle();
    ack_fifo.push_back(ack_from(sb.view(130), 0));
    ack_fifo.push_back(ack_from(sb.view(133), 0));
    settle();
    check_connection(130);
    check_connection(133);

    // SACK edges exactly 2^31 away from a record's edges. In serial arithmetic
    // a difference of 2^31 is negative, so a right edge at end + 2^31 and a
    // left edge at start + 2^31 both cover the record. That record sits in
    // each lane in turn, covered by each block in turn and by nothing else,
    // and has the oldest send time, so it is lost if an edge is missed.
    tick = tick_now();
    for (int c = 0; c < 64; c++) begin
      open_connection(c, random_word() & ~32'd1, 0);
      for (int q = 0; q < 24; q++) begin
        append_t request = '0;
        next_seq[c] += 32'd64;
        request.conn = 8'(c);
        request.record.end_seq = next_seq[c];
        request.record.send_time = (q == edge_position(c)) ? tick : tick + 29'(1 + q);
        app_fifo.push_back(request);
      end
    end
    settle();
    for (int c = 0; c < 64; c++) begin
      rack_connection state = sb.view(c);
      int block = (c / 8) % 4;
      int position = edge_position(c);
      ack_t ack = ack_from(state, 0);
      for (int i = 0; i < block; i++) begin
        ack.left[i] = state.snd_una - 32'd1000;
        ack.right[i] = ack.left[i];
      end
      if (c < 32) begin
        ack.left[block] = position_start(state, position);
        ack.right[block] = position_end(state, position) + 32'h8000_0000;
      end else begin
        ack.left[block] = position_start(state, position) + 32'h8000_0000;
        ack.right[block] = position_end(state, position);
      end
      ack.sack_count = 3'(block + 1);
      ack_fifo.push_back(ack);
    end
    settle();
    for (int c = 0; c < 64; c += 9) check_connection(c);

    // full ACK queues, 32 records of 16 bytes on connections 64 to 127
    tick = tick_now();
    for (int c = 64; c < 128; c++) begin
      open_connection(c, random_word() & ~32'h1F, 0);
      for (int q = 0; q < 32; q++) begin
        append_t request = '0;
        next_seq[c] += 32'd16;
        request.conn = 8'(c);
        request.record.end_seq = next_seq[c];
        request.record.send_time = tick + 29'(q);
        app_fifo.push_back(request);
      end
    end
    settle();

    // Sixteen ACKs a slice back to back keep its queue full, so every entry is
    // written. The first eight only repeat snd_una. Each of the second eight
    // has four blocks, and block 2 covers one record of a different odd
    // position, so the record after that block must still be reported lost.
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int k = 0; k < 8; k++) ack_fifo.push_back(ack_from(sb.view(64 + slice + 8 * k), 0));
      for (int k = 0; k < 8; k++) begin
        int c = 64 + slice + 8 * k;
        bit [63:0] positions = '0;
        positions[2] = 1'b1;
        positions[5] = 1'b1;
        positions[7 + 2 * k] = 1'b1;
        positions[30] = 1'b1;
        ack_fifo.push_back(ack_with_runs(sb.view(c), 0, positions));
      end
    end
    settle();
  endtask

  // position of the record that only a 2^31 edge covers, in lane (c + c / 8) mod 8
  function int edge_position(int conn);
    return 8 + (conn + conn / 8) % 8;
  endfunction

  // rewrite: SACK kept, stale rewrites, SACK of an original after its rewrite

  // one connection a slice, each with its own delay from ACK to rewrite
  int meeting_conns[5] = '{1, 2, 3, 4, 5};
  int meeting_delays[5] = '{2, 4, 7, 11, 16};

  task test_rewrite();
    bit [28:0] tick;
    record_t old_record;
    bit [5:0] old_slot;
    append_t request;
    bit [31:0] data;
    bit [1:0] resp;
    watchdog_us = 40.0;
    power_up();
    tick = tick_now();

    // SACK then rewrite of the same slot, then RACK passes it: slot stays out of the report
    open_connection(10, random_word(), 0);
    queue_records(10, 10, tick, 1);
    settle();
    ack_fifo.push_back(single_sack(10, 0, 5));
    settle();
    for (int q = 0; q <= 5; q++) queue_rewrite(10, q, tick + 20);
    settle();
    queue_records(10, 6, tick + 30, 1);
    settle();
    ack_fifo.push_back(single_sack(10, 0, 15));
    settle();
    check_connection(10);

    // late rewrite after the slot was reused, and a rewrite of a slot not outstanding
    open_connection(20, random_word(), 20'hFFFFF);
    queue_records(20, 64, tick, 1);
    settle();
    old_slot = sb.view(20).slot_of(12);
    old_record = sb.view(20).ring[old_slot];
    ack_fifo.push_back(ack_from(sb.view(20), 20));
    settle();
    queue_records(20, 20, tick + 100, 1);
    settle();
    request = '0;
    request.conn = 20;
    request.kind = 1'b1;
    request.slot = old_slot;
    request.record = old_record;
    request.record.send_time = tick + 5000;
    request.record.retx = 1'b1;
    app_fifo.push_back(request);
    settle();
    ack_fifo.push_back(ack_from(sb.view(20), 5));
    settle();
    request.slot = sb.view(20).slot_of(sb.view(20).count);
    request.record = sb.view(20).ring[request.slot];
    request.record.retx = 1'b1;
    app_fifo.push_back(request);
    settle();
    set_base(20, 0);
    settle();
    ack_fifo.push_back(single_sack(20, 0, sb.view(20).count - 1));
    settle();
    check_connection(20);

    // the original of a retransmission is SACKed: RACK does not move to the retransmission
    open_connection(30, random_word(), 0);
    queue_records(30, 10, tick, 1);
    settle();
    ack_fifo.push_back(single_sack(30, 0, 3));
    settle();
    queue_rewrite(30, 1, tick + 50);
    queue_records(30, 5, tick + 60, 1);
    settle();
    ack_fifo.push_back(single_sack(30, 0, 1));
    settle();
    ack_fifo.push_back(ack_from(sb.view(30), 0));
    settle();
    check_connection(30);

    // rewrites that keep the lost flag, and one without the retransmitted flag
    open_connection(41, random_word(), 0);
    queue_records(41, 12, tick, 2);
    settle();
    ack_fifo.push_back(single_sack(41, 0, 4));
    settle();
    queue_rewrite(41, 0, tick + 40, 1, 1);
    queue_rewrite(41, 1, tick + 40, 0, 0);
    queue_rewrite(41, 2, tick + 40, 0, 1);
    queue_records(41, 4, tick + 50, 1);
    settle();
    ack_fifo.push_back(single_sack(41, 0, 1));
    settle();
    ack_fifo.push_back(single_sack(41, 0, sb.view(41).count - 1));
    settle();
    ack_fifo.push_back(ack_from(sb.view(41), sb.view(41).count));
    settle();
    check_connection(41);

    // Appends of connection 154 while four other connections of slice 2 walk
    // full windows back to back. A walk step holds only the banks of its own
    // group, so the appends land and the RING read is answered long before
    // the queued ACKs run out.
    for (int c = 154; c <= 186; c += 8) open_connection(c, random_word(), 0);
    tick = tick_now();
    for (int c = 162; c <= 186; c += 8) queue_records(c, 64, tick, 1);
    settle();
    for (int k = 0; k < 64; k++) ack_fifo.push_back(single_sack(162 + 8 * (k % 4), 0, 63 - k / 4));
    edges(60);
    queue_records(154, 8, tick_now(), 1);
    while (app_fifo.size() > 0 || pins.app_valid) @(posedge pins.clk_core);
    edges(100);
    axi_read(connection_address(154, REG_RING), data, resp);
    if (ack_fifo.size() == 0)
      sb.fail("RING read of connection 154 answered only after the walks of slice 2 were all accepted");
    else if (data[22:16] != 7'd8)
      sb.fail($sformatf("connection 154 holds %0d records while slice 2 walks, expected 8", data[22:16]));
    settle();
    check_connection(154);

    // A rewrite taken a few cycles after an ACK of its connection, while that
    // walk runs, and of a slot the walk retires. After the walk the rewrite
    // finds its slot gone and is malformed, and the slot's original send time
    // sets the RACK time, so every record behind it is lost. Before the walk
    // the slot is a retransmission and the records behind it are not lost.
    tick = tick_now();
    foreach (meeting_delays[i]) begin
      open_connection(meeting_conns[i], random_word(), 0);
      queue_records(meeting_conns[i], 3, tick, 1);
      queue_records(meeting_conns[i], 1, tick + 20, 0);
      queue_records(meeting_conns[i], 60, tick + 10, 0);
    end
    settle();
    foreach (meeting_delays[i]) begin
      rack_connection state = sb.view(meeting_conns[i]);
      request = '0;
      request.conn = 8'(meeting_conns[i]);
      request.kind = 1'b1;
      request.slot = state.slot_of(3);
      request.record = state.ring[request.slot];
      request.record.send_time = tick + 30;
      request.record.retx = 1'b1;
      offer_meeting(ack_from(state, 4), request, meeting_delays[i]);
    end
    settle();
    foreach (meeting_conns[i]) check_connection(meeting_conns[i]);
    check_malformed_all();
  endtask

  // malformed inputs and the register map

  task test_malformed();
    bit [31:0] data;
    bit [1:0] resp;
    bit [15:0] unmapped[12] = '{16'h000C, 16'h0010, 16'h00FC, 16'h0104, 16'h0108, 16'h010C,
                                16'h0180, 16'h0200, 16'h0FFC, 16'h2000, 16'h8000, 16'hFFFC};
    int full_conns[2] = '{2, 214};
    rack_connection state;
    ack_t ack;
    append_t request;
    watchdog_us = 120.0;

    // ACK and append to an unopened connection in the first cycle after reset
    power_up(1);
    check_malformed_all();

    // global registers
    check_read(16'h0000);
    check_read(16'h0004);
    check_read(16'h0008);
    axi_write(16'h0008, 32'hA5A5_5A5A);
    check_read(16'h0008);
    axi_write(16'h0008, 32'h1234_5678, 4'b0101);
    check_read(16'h0008);
    axi_write(16'h0000, 32'hFFFF_FFFF);
    axi_write(16'h0004, 32'hFFFF_FFFF);
    check_read(16'h0000);

    // the two first-cycle inputs of slice 5 cleared
    check_read(malformed_address(5));
    axi_write(malformed_address(5), 32'h0);
    check_read(malformed_address(5));
    foreach (unmapped[i]) begin
      check_read(unmapped[i]);
      axi_write(unmapped[i], random_word());
    end

    // ACK below snd_una and beyond the last record
    open_connection(1, 32'h7FFF_FFC0, 0);
    open_connection(9, 32'hFFFF_FFF0, 0);
    queue_records(1, 10, tick_now(), 1);
    settle();
    state = sb.view(1);
    ack = ack_from(state, 0);
    ack.cum_ack = state.snd_una - 1;
    ack_fifo.push_back(ack);
    ack = ack_from(state, 10);
    ack.cum_ack += 1;
    ack_fifo.push_back(ack);
    ack = single_sack(1, 2, 5);
    ack.cum_ack = state.snd_una - 32'h10;
    ack_fifo.push_back(ack);
    state = sb.view(9);
    ack = ack_from(state, 0);
    ack.cum_ack = state.snd_una + 5;
    ack_fifo.push_back(ack);
    ack_fifo.push_back(ack_from(state, 0));
    settle();
    check_connection(1);
    check_connection(9);

    // append to a full ring with no ACK pending, low and high local connections
    foreach (full_conns[i]) begin
      open_connection(full_conns[i], random_word(), 0);
      queue_records(full_conns[i], 64, tick_now(), 1);
    end
    settle();
    foreach (full_conns[i]) queue_records(full_conns[i], 1, tick_now(), 1);
    settle();
    foreach (full_conns[i]) check_connection(full_conns[i]);

    // The same with the ACK queue of slice 6 kept full by walks of other
    // connections. The append to 214 is dropped at once, so a RING read sent
    // right after connection 222's appends behind it already sees them.
    for (int c = 150; c <= 174; c += 8) begin
      open_connection(c, random_word(), 0);
      queue_records(c, 64, tick_now(), 1);
    end
    open_connection(222, random_word(), 0);
    settle();
    for (int k = 0; k < 64; k++) ack_fifo.push_back(single_sack(150 + 8 * (k % 4), 0, 63 - k / 4));
    edges(60);
    queue_records(214, 1, tick_now(), 1);
    queue_records(222, 4, tick_now(), 1);
    while (app_fifo.size() > 0 || pins.app_valid) @(posedge pins.clk_core);
    axi_read(connection_address(222, REG_RING), data, resp);
    if (ack_fifo.size() == 0)
      sb.fail("RING read of connection 222 answered only after the walks of slice 6 were all accepted");
    else if (data[22:16] != 7'd4)
      sb.fail($sformatf("connection 222 holds %0d records behind a full-ring append, expected 4", data[22:16]));
    settle();
    check_connection(214);
    check_connection(222);

    // rewrites of a slot not outstanding and with another end sequence
    open_connection(3, random_word(), 0);
    queue_records(3, 10, tick_now(), 1);
    settle();
    state = sb.view(3);
    request = '0;
    request.conn = 3;
    request.kind = 1'b1;
    request.slot = 40;
    request.record = state.ring[2];
    app_fifo.push_back(request);
    request.slot = 2;
    request.record.end_seq += 1;
    app_fifo.push_back(request);
    request.record.end_seq -= 1;
    request.record.retx = 1'b1;
    app_fifo.push_back(request);
    settle();

    // traffic to a closed connection
    open_connection(4, random_word(), 20'd77);
    queue_records(4, 5, tick_now(), 1);
    settle();
    axi_write(connection_address(4, REG_RING), 32'h0);
    state = sb.view(4);
    ack_fifo.push_back(ack_from(state, 0));
    queue_records(4, 1, tick_now(), 1);
    request = '0;
    request.conn = 4;
    request.kind = 1'b1;
    request.slot = 0;
    app_fifo.push_back(request);
    settle();
    axi_write(connection_address(4, REG_REORDER), 32'hFFFF_FFFF);
    axi_write(connection_address(4, REG_RACK), 32'hFFFF_FFFF);
    check_connection(4);

    // byte strobes are ignored on connection registers
    axi_write(connection_address(12, REG_SND_UNA), 32'hCAFE_F00D, 4'b0001);
    axi_write(connection_address(12, REG_REORDER), 32'hFFF1_2345, 4'b0010);
    axi_write(connection_address(12, REG_RACK), 32'hFFFF_FFFF);
    check_connection(12);
    settle();
    check_malformed_all();
    for (int c = 0; c < 16; c++) check_connection(c);

    saturate_malformed(2);
  endtask

  // MALFORMED of one slice driven to 65,534 by ACKs and appends to its closed
  // connections, then read after each of four more, across the saturation
  task saturate_malformed(int slice);
    int target = 65534;
    int sent = 0;
    ack_t ack;
    append_t request;
    while (sb.malformed_expected(slice) + ack_fifo.size() + app_fifo.size() + int'(pins.ack_valid) + int'(pins.app_valid) < target) begin
      if (ack_fifo.size() < 8) begin
        ack = '0;
        ack.conn = 8'(slice + 8 * (1 + sent % 31));
        ack.cum_ack = random_word();
        ack_fifo.push_back(ack);
        sent++;
      end else if (app_fifo.size() < 8) begin
        request = '0;
        request.conn = 8'(slice + 8 * (1 + (sent + 15) % 31));
        request.record.end_seq = random_word();
        app_fifo.push_back(request);
        sent++;
      end else begin
        @(posedge pins.clk_core);
      end
    end
    flush();
    edges(100);
    check_read(malformed_address(slice));
    for (int i = 0; i < 4; i++) begin
      ack = '0;
      ack.conn = 8'(slice + 8 * (1 + i));
      ack_fifo.push_back(ack);
      flush();
      edges(100);
      check_read(malformed_address(slice));
    end
  endtask

  // backpressure: loss_ready held low, every loss reported once, rescans

  // an ACK that SACKs two positions past the first record still unmarked
  function ack_t lossy_ack(int conn, int retire);
    rack_connection state = sb.view(conn);
    int q = retire + 1;
    while (q < state.count - 3 && (state.ring[state.slot_of(q)].sacked || state.ring[state.slot_of(q)].lost)) q++;
    if (q + 2 >= state.count) q = state.count - 3;
    return with_block(ack_from(state, retire), state, q + 2, q + 2);
  endfunction

  task test_backpressure();
    bit [28:0] tick;
    int slice_five[4] = '{69, 77, 85, 93};
    watchdog_us = 60.0;
    power_up();
    for (int c = 0; c < 64; c++) open_connection(c, random_word(), 0);
    foreach (slice_five[i]) open_connection(slice_five[i], random_word(), 0);
    open_connection(101, random_word(), 0);
    tick = tick_now();
    for (int i = 0; i < 40; i++) begin
      for (int c = 0; c < 64; c++) queue_records(c, 1, tick + 29'(i), 1);
      foreach (slice_five[k]) queue_records(slice_five[k], 1, tick + 29'(i), 1);
      queue_records(101, 1, tick + 29'(i), 1);
    end
    settle();

    // losses with loss_ready low for thousands of cycles, three lossy walks a connection
    loss_mode = 1;
    for (int round = 0; round < 6; round++) begin
      for (int c = (round % 2) * 32; c < (round % 2) * 32 + 32; c++) begin
        ack_fifo.push_back(lossy_ack(c, round % 3 == 2));
      end
      flush();
      edges(300);
    end
    edges(1500);
    loss_mode = 0;
    settle();

    // every report entry of slice 5 taken, then one lossy ACK with no later ACK
    loss_mode = 1;
    for (int round = 0; round < 4; round++) begin
      foreach (slice_five[i]) ack_fifo.push_back(lossy_ack(slice_five[i], 0));
      flush();
    end
    edges(300);
    ack_fifo.push_back(lossy_ack(101, 0));
    flush();
    edges(1000);
    loss_mode = 0;
    settle();

    // loss_ready at random under generated traffic
    for (int c = 0; c < 32; c++) begin
      refill[c] = int'(sb.view(c).room());
      refill_due[c] = cycle;
    end
    traffic_first = 0;
    traffic_count = 32;
    traffic_appends = 1;
    edges(AGE + 200);
    rewrites_on = 1;
    traffic_acks = 1;
    ack_gap_percent = 40;
    loss_mode = 2;
    random_bready = 1;
    edges(2500);
    stop_traffic();
    random_bready = 0;
    loss_mode = 0;
    settle();

    // A deferred loss withdrawn by a wider window written before its rescan.
    // No report entry of slice 5 can free up while loss_ready is low, so the
    // REORDER write lands first and the rescan finds nothing lost.
    open_connection(109, random_word(), 0);
    queue_records(109, 40, tick_now(), 1);
    settle();
    loss_mode = 1;
    for (int round = 0; round < 4; round++) begin
      foreach (slice_five[i]) ack_fifo.push_back(lossy_ack(slice_five[i], 0));
      flush();
    end
    edges(300);
    ack_fifo.push_back(lossy_ack(109, 0));
    flush();
    edges(300);
    sb.deferred(109);
    set_base(109, 20'hFFFFF);
    sb.deferred(109);
    check_read(connection_address(109, REG_REORDER));
    edges(300);
    loss_mode = 0;
    settle();
    check_connection(109);
  endtask

  // dsack: rounds, persistence and saturation, send times far apart and wrapping

  function ack_t dsack_ack(int conn, int retire, int position);
    rack_connection state = sb.view(conn);
    ack_t ack = ack_from(state, retire);
    ack.dsack = 1'b1;
    ack.left[0] = position_start(state, position);
    ack.right[0] = position_end(state, position);
    ack.sack_count = 1;
    return ack;
  endfunction

  // two connections in every slice, listed so that their walks overlap in the slice
  int dsack_conns[16] = '{48, 56, 49, 57, 50, 58, 51, 59, 52, 60, 53, 61, 54, 62, 55, 63};

  task check_dsack_conns();
    foreach (dsack_conns[i]) begin
      check_read(connection_address(dsack_conns[i], REG_REORDER));
      check_read(connection_address(dsack_conns[i], REG_RACK));
    end
  endtask

  task reopen_dsack_conns(bit [19:0] base);
    foreach (dsack_conns[i]) open_connection(dsack_conns[i], random_word(), base);
  endtask

  task test_dsack();
    bit [28:0] tick;
    ack_t ack;
    watchdog_us = 80.0;
    power_up();
    tick = tick_now();

    // several DSACKs within one round raise the multiplier once
    reopen_dsack_conns(20'd3);
    foreach (dsack_conns[i]) queue_records(dsack_conns[i], 30, tick, 1);
    settle();
    for (int k = 0; k < 4; k++) foreach (dsack_conns[i]) ack_fifo.push_back(dsack_ack(dsack_conns[i], 0, 3 + k));
    settle();
    check_dsack_conns();

    // DSACK with a real SACK block behind it, then the round's last record retires
    foreach (dsack_conns[i]) ack_fifo.push_back(with_block(dsack_ack(dsack_conns[i], 1, 20), sb.view(dsack_conns[i]), 20, 20));
    settle();
    check_dsack_conns();
    foreach (dsack_conns[i]) ack_fifo.push_back(dsack_ack(dsack_conns[i], 29, 25));
    settle();
    check_dsack_conns();
    foreach (dsack_conns[i]) ack_fifo.push_back(dsack_ack(dsack_conns[i], 0, 0));
    settle();

    // a DSACK flag with no SACK block changes nothing
    foreach (dsack_conns[i]) begin
      ack = dsack_ack(dsack_conns[i], 0, 0);
      ack.sack_count = 0;
      ack_fifo.push_back(ack);
    end
    settle();
    check_dsack_conns();

    // persistence: sixteen loss reports return the multiplier to one
    reopen_dsack_conns(20'd1);
    foreach (dsack_conns[i]) queue_records(dsack_conns[i], 60, tick, 3);
    settle();
    foreach (dsack_conns[i]) ack_fifo.push_back(dsack_ack(dsack_conns[i], 0, 0));
    settle();
    for (int k = 0; k < 18; k++) begin
      foreach (dsack_conns[i]) ack_fifo.push_back(lossy_ack(dsack_conns[i], 1));
      settle(150);
      if (k % 6 == 5) check_dsack_conns();
    end
    check_dsack_conns();

    // the multiplier saturates at 15 on an empty ring, where no round is armed
    reopen_dsack_conns(20'd2);
    for (int k = 0; k < 18; k++) foreach (dsack_conns[i]) ack_fifo.push_back(dsack_ack(dsack_conns[i], 0, 0));
    settle();
    check_dsack_conns();

    // RACK order with send times out of sequence order, and ties broken by end sequence
    reopen_dsack_conns(20'd2);
    foreach (dsack_conns[i]) begin
      int conn = dsack_conns[i];
      queue_records(conn, 4, tick + 29'd40, 0);
      queue_records(conn, 4, tick + 29'd30, 0);
      queue_records(conn, 4, tick + 29'd50, -5);
      queue_records(conn, 8, tick + 29'd20, 2);
    end
    settle();
    foreach (dsack_conns[i]) ack_fifo.push_back(with_block(single_sack(dsack_conns[i], 0, 2), sb.view(dsack_conns[i]), 5, 6));
    settle();
    foreach (dsack_conns[i]) ack_fifo.push_back(with_block(single_sack(dsack_conns[i], 1, 9), sb.view(dsack_conns[i]), 15, 15));
    settle();
    foreach (dsack_conns[i]) ack_fifo.push_back(with_block(with_block(single_sack(dsack_conns[i], 0, 12), sb.view(dsack_conns[i]), 10, 10), sb.view(dsack_conns[i]), 17, 18));
    settle();
    check_dsack_conns();

    // send times jump by more than 2^28 ticks after the last record retired
    reopen_dsack_conns(20'd4);
    foreach (dsack_conns[i]) queue_records(dsack_conns[i], 8, tick, 1);
    settle();
    foreach (dsack_conns[i]) ack_fifo.push_back(single_sack(dsack_conns[i], 0, 7));
    settle();
    foreach (dsack_conns[i]) ack_fifo.push_back(ack_from(sb.view(dsack_conns[i]), 8));
    settle();
    check_dsack_conns();
    foreach (dsack_conns[i]) queue_records(dsack_conns[i], 8, tick + 29'h1000_0000 + 29'd5000, 1);
    settle();
    foreach (dsack_conns[i]) ack_fifo.push_back(single_sack(dsack_conns[i], 0, 6));
    settle();
    check_dsack_conns();

    // the same jump with a record still outstanding ages out the stale RACK time
    reopen_dsack_conns(20'd4);
    foreach (dsack_conns[i]) queue_records(dsack_conns[i], 6, tick, 1);
    settle();
    foreach (dsack_conns[i]) ack_fifo.push_back(single_sack(dsack_conns[i], 3, 5));
    settle();
    foreach (dsack_conns[i]) queue_records(dsack_conns[i], 8, tick + 29'h1000_0000 + 29'd9000, 1);
    settle();
    foreach (dsack_conns[i]) ack_fifo.push_back(single_sack(dsack_conns[i], 0, 9));
    settle();
    check_dsack_conns();

    // send times across the 2^29 wrap
    reopen_dsack_conns(20'd2);
    foreach (dsack_conns[i]) begin
      queue_records(dsack_conns[i], 20, 29'h1FFF_FFF6, 1);
      queue_records(dsack_conns[i], 4, 29'd10, 0);
    end
    settle();
    foreach (dsack_conns[i]) ack_fifo.push_back(single_sack(dsack_conns[i], 0, 8));
    settle();
    foreach (dsack_conns[i]) ack_fifo.push_back(single_sack(dsack_conns[i], 0, 16));
    settle();
    foreach (dsack_conns[i]) ack_fifo.push_back(with_block(single_sack(dsack_conns[i], 2, 21), sb.view(dsack_conns[i]), 22, 22));
    settle();
    foreach (dsack_conns[i]) ack_fifo.push_back(single_sack(dsack_conns[i], 0, 23));
    settle();
    foreach (dsack_conns[i]) check_connection(dsack_conns[i]);
  endtask

  // stale send times after an outage

  // outages of 3, 6, 10, 17 and 20 s in 32 ns ticks; 6 to 17 s leave the old times stale
  int unsigned ageing_outages[5] = '{32'd93_750_000, 32'd187_500_000, 32'd312_500_000, 32'd531_250_000, 32'd625_000_000};
  bit ageing_stale[5] = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b0};

  // one slice each, so the walks of one step overlap
  int ageing_alone[5] = '{160, 161, 162, 163, 164};
  int ageing_fresh[5] = '{165, 166, 167, 168, 169};
  int ageing_full = 170;
  int ageing_short = 171;

  // both in slice 2
  int ageing_old = 178;
  int ageing_late = 186;

  function void expect_record(int conn, bit [5:0] slot, bit outstanding, bit lost, string step);
    rack_connection state = sb.view(conn);
    if (state.outstanding(slot) != outstanding || state.ring[slot].lost != lost)
      sb.fail($sformatf("conn %0d %s: slot %0d outstanding %0d lost %0d, expected %0d and %0d",
                        conn, step, slot, state.outstanding(slot), state.ring[slot].lost, outstanding, lost));
  endfunction

  function void expect_rack(int conn, bit valid, bit [28:0] tick, string step);
    rack_connection state = sb.view(conn);
    if (state.rack_valid != valid || (valid && state.rack_ts != tick))
      sb.fail($sformatf("conn %0d %s: RACK time %0d valid %0d, expected %0d valid %0d",
                        conn, step, state.rack_ts, state.rack_valid, tick, valid));
  endfunction

  task test_ageing();
    bit [28:0] tick;
    bit [28:0] resumed[5];
    bit [28:0] late;
    watchdog_us = 60.0;
    power_up();
    tick = tick_now();

    // five records, the last SACKed for the RACK time, then the outage
    foreach (ageing_alone[k]) begin
      open_connection(ageing_alone[k], random_word(), 20'd20);
      open_connection(ageing_fresh[k], random_word(), 20'd20);
      queue_records(ageing_alone[k], 5, tick, 1);
      queue_records(ageing_fresh[k], 5, tick, 1);
      resumed[k] = tick + 29'(ageing_outages[k]);
    end
    settle();
    foreach (ageing_alone[k]) begin
      ack_fifo.push_back(single_sack(ageing_alone[k], 0, 4));
      ack_fifo.push_back(single_sack(ageing_fresh[k], 0, 4));
    end
    settle();

    // slots 0 and 1 retransmitted after the outage, and one new record on the second set
    foreach (ageing_alone[k]) begin
      queue_rewrite(ageing_alone[k], 0, resumed[k]);
      queue_rewrite(ageing_alone[k], 1, resumed[k] + 29'd1);
      queue_rewrite(ageing_fresh[k], 0, resumed[k]);
      queue_rewrite(ageing_fresh[k], 1, resumed[k] + 29'd1);
      queue_records(ageing_fresh[k], 1, resumed[k] + 29'd2, 0);
    end
    settle();

    // ACK of the retransmitted slot 0, and a stale original SACKed with a fresh one
    foreach (ageing_alone[k]) begin
      ack_fifo.push_back(ack_from(sb.view(ageing_alone[k]), 1));
      ack_fifo.push_back(with_block(single_sack(ageing_fresh[k], 0, 2), sb.view(ageing_fresh[k]), 5, 5));
    end
    settle();
    foreach (ageing_alone[k]) begin
      expect_record(ageing_alone[k], 1, 1, 0, "after the ACK of slot 0");
      expect_record(ageing_alone[k], 2, 1, ageing_stale[k], "after the ACK of slot 0");
      expect_record(ageing_alone[k], 3, 1, ageing_stale[k], "after the ACK of slot 0");
      expect_rack(ageing_alone[k], !ageing_stale[k], tick + 29'd4, "after the ACK of slot 0");
      expect_record(ageing_fresh[k], 0, 1, 0, "after the mixed walk");
      expect_record(ageing_fresh[k], 1, 1, 0, "after the mixed walk");
      expect_record(ageing_fresh[k], 3, 1, 1, "after the mixed walk");
      expect_rack(ageing_fresh[k], 1, resumed[k] + 29'd2, "after the mixed walk");
    end

    // the stale original slot 2 delivered alone
    foreach (ageing_alone[k]) ack_fifo.push_back(single_sack(ageing_alone[k], 0, 1));
    settle();
    foreach (ageing_alone[k]) begin
      expect_record(ageing_alone[k], 1, 1, 0, "after the stale SACK");
      expect_rack(ageing_alone[k], !ageing_stale[k], tick + 29'd4, "after the stale SACK");
    end

    // the first fresh original sets the RACK time again
    foreach (ageing_alone[k]) queue_records(ageing_alone[k], 1, resumed[k] + 29'd2, 0);
    settle();
    foreach (ageing_alone[k]) ack_fifo.push_back(single_sack(ageing_alone[k], 0, 4));
    settle();
    foreach (ageing_alone[k]) begin
      expect_record(ageing_alone[k], 1, 1, 0, "after the fresh SACK");
      expect_record(ageing_alone[k], 3, 1, 1, "after the fresh SACK");
      expect_rack(ageing_alone[k], 1, resumed[k] + 29'd2, "after the fresh SACK");
    end

    // a dropped append and two rewrites not applied, all with a send time 6 s on
    open_connection(ageing_full, random_word(), 20'd20);
    open_connection(ageing_short, random_word(), 20'd20);
    queue_records(ageing_full, 64, tick, 1);
    queue_records(ageing_short, 3, tick, 1);
    settle();
    late = tick + 29'(ageing_outages[1]);
    queue_records(ageing_full, 1, late, 0);
    queue_rewrite(ageing_full, 3, late);
    app_fifo[app_fifo.size() - 1].record.end_seq += 32'd1;
    queue_rewrite(ageing_short, 10, late);
    settle();
    ack_fifo.push_back(single_sack(ageing_full, 0, 10));
    ack_fifo.push_back(single_sack(ageing_short, 0, 2));
    settle();
    expect_record(ageing_full, 0, 1, 0, "after the dropped inputs");
    expect_record(ageing_full, 9, 1, 0, "after the dropped inputs");
    expect_rack(ageing_full, 1, tick + 29'd10, "after the dropped inputs");
    expect_record(ageing_short, 0, 1, 0, "after the dropped inputs");
    expect_rack(ageing_short, 1, tick + 29'd2, "after the dropped inputs");

    // the second walk of the late connection reuses the walk context that the old one left
    open_connection(ageing_old, random_word(), 20'd20);
    open_connection(ageing_late, random_word(), 20'd20);
    queue_records(ageing_old, 2, tick, 1);
    queue_records(ageing_late, 2, resumed[2], 1);
    settle();
    ack_fifo.push_back(single_sack(ageing_old, 0, 1));
    ack_fifo.push_back(single_sack(ageing_late, 0, 1));
    settle();
    ack_fifo.push_back(ack_from(sb.view(ageing_old), 0));
    ack_fifo.push_back(ack_from(sb.view(ageing_late), 0));
    ack_fifo.push_back(ack_from(sb.view(ageing_late), 0));
    settle();
    expect_rack(ageing_late, 1, resumed[2] + 29'd1, "after two walks behind an old one");

    foreach (ageing_alone[k]) begin
      check_connection(ageing_alone[k]);
      check_connection(ageing_fresh[k]);
    end
    check_connection(ageing_full);
    check_connection(ageing_short);
    check_connection(ageing_old);
    check_connection(ageing_late);

    // every connection's own newest send time: one old record each, then a record 10 s on
    // in local connection 31 of each slice, which must leave every other connection fresh
    for (int c = 0; c < CONNECTIONS; c++) open_connection(c, random_word(), 20'd0);
    for (int c = 0; c < CONNECTIONS; c++) queue_records(c, 1, tick, 0);
    settle();
    for (int c = 248; c < CONNECTIONS; c++) queue_records(c, 1, resumed[2], 0);
    settle();
    for (int c = 0; c < 248; c++) ack_fifo.push_back(ack_from(sb.view(c), 0));
    settle();

    // an old record in local connection 30 must leave connection 31 fresh
    for (int c = 240; c < 248; c++) queue_records(c, 1, tick, 0);
    settle();
    for (int c = 248; c < CONNECTIONS; c++) ack_fifo.push_back(ack_from(sb.view(c), 0));
  endtask

  // resets in mid-traffic

  task drop_stimulus();
    traffic_acks = 0;
    traffic_appends = 0;
    rewrites_on = 0;
    pins.ack_valid = 1'b0;
    pins.app_valid = 1'b0;
    ack_fifo = {};
    app_fifo = {};
    held_loss_valid = 0;
  endtask

  // wait for a slice access to be accepted by the register port
  task wait_issued(int ticket);
    int guard = 0;
    while ((axi_started <= ticket || axi_state != AXI_RESPONSE) && axi_finished <= ticket && guard < 10000) begin
      @(posedge pins.clk_core);
      guard++;
    end
  endtask

  // A read of an idle connection's SND_UNA is cut off by rst_n after delay
  // cycles. Only an immediate reset is sure to catch it inside the slices.
  localparam int IDLE_CONN = 60;

  task core_reset_pulse(int delay, bit full = 1);
    int ticket;
    int second;
    ticket = axi_start(0, connection_address(IDLE_CONN, REG_SND_UNA));
    wait_issued(ticket);
    edges(delay);
    @(posedge pins.clk_core);
    #0.15;
    drop_stimulus();
    pins.loss_ready = 1'b0;
    loss_mode = 1;
    pins.rst_n = 1'b0;
    core_reset_held = 1;
    core_reset_edges = 0;
    if (axi_state != AXI_IDLE) begin
      axi_cut = 1;
      axi_cut_may_complete = (delay > 0);
      axi_cut_data = sb.view(IDLE_CONN).snd_una;
    end
    #0.02;
    if (pins.ack_ready !== 1'b0 || pins.app_ready !== 1'b0 || pins.loss_valid !== 1'b0)
      sb.fail($sformatf("rst_n asserted: ack_ready %b app_ready %b loss_valid %b, all must fall at once",
                        pins.ack_ready, pins.app_ready, pins.loss_valid));
    sb.core_reset();
    traffic_clear();
    axi_wait(ticket);
    edges(8);
    loss_mode = 0;
    pins.loss_ready = 1'b1;
    edges(8);
    check_read(16'h0004);

    // a slice read, an ACK and an append wait through the reset and go in its first cycle
    second = axi_start(0, connection_address(first_conn, REG_RING));
    if (full) first_cycle_traffic();
    edges(full ? 40 : 4);
    pins.rst_n = 1'b1;
    core_reset_held = 0;
    if (full) wait_accepted();
    axi_wait(second);
    wait_running();
    if (full) begin
      settle();
      check_malformed_all();
    end
    open_connection(IDLE_CONN, random_word(), 0);
  endtask

  task test_core_reset();
    watchdog_us = 80.0;
    power_up();
    open_connection(IDLE_CONN, random_word(), 0);
    start_traffic(0, 48, 50);
    edges(1500);
    core_reset_pulse(0);
    start_traffic(0, 16, 50);
    edges(500);
    core_reset_pulse(5);

    // the reset lands at every stage of the access's round trip
    for (int delay = 1; delay < 40; delay++) core_reset_pulse(delay, 0);

    // a reset at six phases of the clock, with every port and a configuration write busy
    for (int phase = 0; phase < 6; phase++) core_reset_phase(phase);
    if (reports_held_at_reset != 6) sb.fail($sformatf("%0d of 6 core resets found a loss report held at the port", reports_held_at_reset));

    // the design runs normally again
    start_traffic(0, 48, 50);
    edges(1500);
    stop_traffic();
    settle();
    for (int c = 0; c < 4; c++) check_connection(c);
  endtask

  longint axil_release_cycle = 0;

  task axil_reset_pulse(int ticket, int hold);
    wait_issued(ticket);
    @(posedge pins.clk_axil);
    #0.15;
    pins.rst_axil_n = 1'b0;
    axil_reset_held = 1;
    axil_reset_edges = 0;
    pins.axil_awvalid = 1'b0;
    pins.axil_wvalid = 1'b0;
    pins.axil_arvalid = 1'b0;
    pins.axil_bready = 1'b0;
    pins.axil_rready = 1'b0;
    if (axi_state != AXI_IDLE) begin
      address_t target = decode(axi_current.address);
      if (target.kind == ADDRESS_CONNECTION) begin
        sb.config_dropped(target.conn);
      end
      axi_state = AXI_IDLE;
      axi_finished++;
    end
    axi_skew_edges = 0;
    axi_queue = {};
    scratch_model = 0;
    repeat (hold) @(posedge pins.clk_axil);
    #0.15;
    pins.rst_axil_n = 1'b1;
    axil_reset_held = 0;
    axil_release_cycle = cycle;
  endtask

  // Register response times with the core idle, in rising clk_axil edges from
  // the one that takes the access to the one after which the response is valid.
  // A slice access crosses one spine row for each slice pair on the way out and
  // again on the way back.
  task response_time(bit write, bit [15:0] address, int expected);
    axi_wait(axi_start(write, address));
    if (axi_wait_edges != expected)
      sb.fail($sformatf("%s of %04h answered %0d clk_axil edges after it was taken, expected %0d",
                        write ? "write" : "read", address, axi_wait_edges, expected));
  endtask

  task response_times();
    settle();
    response_time(0, 16'h0000, 1);
    response_time(1, 16'h0008, 1);
    response_time(0, 16'h0104, 1);
    for (int s = 0; s < SLICES; s++) begin
      response_time(0, malformed_address(s), 5 + s / 2);
      response_time(0, connection_address(s, REG_RING), 12 + s / 2);
      response_time(1, connection_address(s + 8, REG_RACK), 12 + s / 2);
    end
  endtask

  task test_axil_reset();
    int ticket;
    bit [31:0] data;
    bit [1:0] resp;
    watchdog_us = 60.0;
    power_up();
    start_traffic(0, 40, 50);
    axi_write(16'h0008, 32'hDEAD_BEEF);
    edges(800);

    // a long reset: the stale response returns while the port is in reset
    ticket = axi_start(0, connection_address(9, REG_SND_UNA));
    axil_reset_pulse(ticket, 40);
    check_read(connection_address(201, REG_RING));
    if (last_issue_cycle - axil_release_cycle > 2 * 9)
      sb.fail($sformatf("first access taken %0d core cycles after rst_axil_n rose", last_issue_cycle - axil_release_cycle));
    check_read(16'h0008);
    edges(400);

    // a short reset: the stale response returns after it, and the first access waits for it
    axi_write(16'h0008, 32'h0BAD_CAFE);
    quiet_connection(16);
    ticket = axi_start(0, connection_address(8, REG_SND_UNA));
    axil_reset_pulse(ticket, 3);
    check_read(connection_address(16, REG_RING));
    paused[16] = 0;
    check_read(16'h0008);
    check_read(16'h0004);

    // a reset at six phases of clk_axil, each in the middle of a transfer
    for (int phase = 0; phase < 6; phase++) axil_reset_phase(phase, phase % 4);
    edges(800);
    stop_traffic();
    settle();
    check_connection(8);
    check_connection(16);
    response_times();
  endtask

  task test_pll();
    longint stopped_cycle;
    watchdog_us = 80.0;
    power_up();
    start_traffic(0, 40, 50);
    axi_write(16'h0008, 32'h5555_AAAA);
    edges(1000);

    // lock lost in mid-traffic: both domains reset, the clocks stop
    @(posedge pins.clk_core);
    #0.15;
    drop_stimulus();
    pins.loss_ready = 1'b0;
    loss_mode = 1;
    pll_down = 1;
    rack_pll_control::unlock_request = 1'b1;
    sb.core_reset();
    traffic_clear();
    scratch_model = 0;
    #(4.0 * period_ns);
    if (pins.ack_ready !== 1'b0 || pins.app_ready !== 1'b0 || pins.loss_valid !== 1'b0)
      sb.fail($sformatf("lock lost: ack_ready %b app_ready %b loss_valid %b, all must fall at once",
                        pins.ack_ready, pins.app_ready, pins.loss_valid));
    stopped_cycle = cycle;
    #(200.0 * period_ns);
    if (cycle != stopped_cycle) sb.fail($sformatf("clk_core ran %0d edges out of lock", cycle - stopped_cycle));
    rack_pll_control::unlock_request = 1'b0;
    note("lock requested");

    // first cycle after relock: an ACK and an append to a connection now closed
    first_cycle_traffic();
    relocking = 1;
    pll_down = 0;
    wait_accepted(0);
    wait_running();
    relocking = 0;
    loss_mode = 0;
    check_read(16'h0008);
    settle();
    check_malformed_all();
    for (int c = 0; c < 4; c++) check_connection(c);

    start_traffic(0, 40, 50);
    edges(1000);
    stop_traffic();
    settle();

    // lock lost with register accesses, loss reports and ACKs in flight
    reports_held_at_reset = 0;
    for (int kind = 0; kind < 3; kind++) lock_loss_case(kind);
    if (reports_held_at_reset != 3) sb.fail($sformatf("%0d of 3 losses of lock found a loss report held at the port", reports_held_at_reset));

    test_mode_run();
  endtask

  // In test mode ref_clk is the core clock and, through the divider bypass,
  // clk_axil. We hold both resets there, then go back to func and power up.
  task test_mode_run();
    int mismatches = 0;
    bit [28:0] tick;

    // both resets held while the clocking changes over
    @(posedge pins.clk_core);
    #0.15;
    drop_stimulus();
    pins.rst_n = 1'b0;
    pins.rst_axil_n = 1'b0;
    core_reset_held = 1;
    axil_reset_held = 1;
    core_reset_edges = 0;
    axil_reset_edges = 0;
    sb.core_reset();
    traffic_clear();
    scratch_model = 0;
    test_mode_request = 1;
    #(4.0 * period_ns);

    // clk_axil and clk_core follow ref_clk. The samples are timed from ref_clk's known phase
    // (rising half a period after each whole period) instead of reading it here,
    // for the same simulator reason as test_mode.
    #(period_ns - $realtime + period_ns * $floor($realtime / period_ns) + 1.0);
    for (int i = 0; i < 32; i++) begin
      if (pins.clk_axil !== 1'(i % 2) || pins.clk_core !== 1'(i % 2)) mismatches++;
      #(period_ns / 2.0);
    end
    if (mismatches > 0) begin
      sb.fail($sformatf("test mode: clk_axil or clk_core missed %0d of 32 ref_clk edges", mismatches));
      $display("%0d errors", sb.errors);
      $display("BENCH FAIL");
      $finish;
    end
    edges(16);

    // Each domain follows rst_n directly in test mode, so a pulse one edge long
    // must reset the top and every slice. Each pulse comes 0 to 3 edges after an
    // ACK to a closed connection of slice 0 was taken, and must drop that ACK
    // wherever it is, so MALFORMED reads 0 afterwards.
    pins.rst_axil_n = 1'b1;
    axil_reset_held = 0;
    pins.rst_n = 1'b1;
    core_reset_held = 0;
    wait_running();
    for (int c = 0; c < SLICES; c++) open_connection(c, random_word(), 0);
    for (int delay = 0; delay < 4; delay++) begin
      ack_t ack = '0;
      ack.conn = 8'(SLICES * (delay + 1));
      ack.cum_ack = random_word();
      ack_fifo.push_back(ack);
      while (ack_fifo.size() > 0 || pins.ack_valid) @(posedge pins.clk_core);
      edges(delay);
      #0.15;
      pins.rst_n = 1'b0;
      core_reset_held = 1;
      core_reset_edges = 0;
      sb.core_reset();
      traffic_clear();
      @(posedge pins.clk_core);
      #0.15;
      pins.rst_n = 1'b1;
      core_reset_held = 0;
      wait_running();
      check_malformed_all();
      if (delay == 0)
        for (int c = 0; c < SLICES; c++) check_read(connection_address(c, REG_SND_UNA));
    end

    // both resets held again for the change back
    pins.rst_n = 1'b0;
    pins.rst_axil_n = 1'b0;
    core_reset_held = 1;
    axil_reset_held = 1;
    core_reset_edges = 0;
    axil_reset_edges = 0;
    sb.core_reset();
    traffic_clear();
    scratch_model = 0;
    edges(16);

    // back to func, then traffic as after any power-up
    test_mode_request = 0;
    #(2.0 * period_ns);
    power_up();
    for (int c = 16; c < 24; c++) open_connection(c, random_word(), (c % 2) ? 20'd2 : 20'd0);
    tick = tick_now();
    for (int c = 16; c < 24; c++) queue_records(c, 20, tick, 1);
    settle();
    for (int c = 16; c < 24; c++) ack_fifo.push_back(lossy_ack(c, 2));
    settle();
    for (int c = 16; c < 24; c++) check_connection(c);
  endtask

  // reset guard

  // After a reset ends (rst_n or rst_axil_n rising with the PLL locked, or the
  // first core edge after relock) the synchronizer and then the reset copy must
  // both release before any ready or valid may rise: 3 + 2 core edges, or
  // 2 + 2 rising clk_axil edges. Test mode bypasses both, so there is no hold.
  localparam int CORE_RELEASE_EDGES = 5;
  localparam int AXIL_RELEASE_EDGES = 4;

  bit lock_lost = 1;
  bit core_down = 1;
  bit axil_down = 1;
  int core_hold = 0;
  int axil_hold = 0;
  bit core_open_reported = 0;
  bit axil_open_reported = 0;
  event guard_on;

  function void guard_update();
    bit core_now = pins.rst_n !== 1'b1 || lock_lost;
    bit axil_now = pins.rst_axil_n !== 1'b1 || lock_lost;
    if (core_down && !core_now) core_hold = test_mode_request ? 0 : CORE_RELEASE_EDGES;
    if (axil_down && !axil_now) axil_hold = test_mode_request ? 0 : AXIL_RELEASE_EDGES;
    if ((core_now && !core_down) || (axil_now && !axil_down)) ->guard_on;
    core_down = core_now;
    axil_down = axil_now;
  endfunction

  function bit guarding();
    return core_down || core_hold > 0 || axil_down || axil_hold > 0;
  endfunction

  // No ready or valid may be high, and so no transfer complete, while the logic behind it is in reset.
  function void guard_check();
    bit core_open = pins.ack_ready === 1'b1 || pins.app_ready === 1'b1 || pins.loss_valid === 1'b1;
    bit axil_open = pins.axil_awready === 1'b1 || pins.axil_wready === 1'b1 || pins.axil_bvalid === 1'b1
                    || pins.axil_arready === 1'b1 || pins.axil_rvalid === 1'b1;
    if ((core_down || core_hold > 0) && core_open) begin
      if (!core_open_reported)
        sb.fail($sformatf("core port open while its logic is in reset (%s, %0d edges to release): ack_ready %b app_ready %b loss_valid %b",
                          core_down ? (lock_lost ? "lock lost" : "rst_n low") : "releasing", core_hold, pins.ack_ready, pins.app_ready, pins.loss_valid));
      core_open_reported = 1;
    end else begin
      core_open_reported = 0;
    end
    if ((axil_down || axil_hold > 0) && axil_open) begin
      if (!axil_open_reported)
        sb.fail($sformatf("AXI port open while its logic is in reset (%s, %0d edges to release): awready %b wready %b bvalid %b arready %b rvalid %b",
                          axil_down ? (lock_lost ? "lock lost" : "rst_axil_n low") : "releasing", axil_hold, pins.axil_awready, pins.axil_wready,
                          pins.axil_bvalid, pins.axil_arready, pins.axil_rvalid));
      axil_open_reported = 1;
    end else begin
      axil_open_reported = 0;
    end
  endfunction

  // time to the next rising edge of ref_clk, which rises half a period after each whole period
  function real next_ref_rise();
    real since = $realtime - period_ns / 2.0;
    return period_ns - (since - period_ns * $floor(since / period_ns));
  endfunction

  task reset_guard();
    fork
      forever begin
        @(pins.rst_n or pins.rst_axil_n);
        guard_update();
        #0.005;
        guard_check();
      end

      // LOCK falls at the first REF edge that finds the request. The edges are
      // timed from ref_clk's known phase, for the reason given in test_mode_run.
      forever begin
        #(next_ref_rise() + 0.002);
        if (rack_pll_control::unlock_request && !lock_lost) begin
          lock_lost = 1;
          guard_update();
          #0.005;
          guard_check();
        end
      end

      // The edge and output watchers sleep while no reset is in progress. The lock gate
      // passes no core edge before lock, so the first one after an outage counts.
      forever begin
        if (!guarding()) @(guard_on);
        @(posedge pins.clk_core);
        if (lock_lost) begin
          lock_lost = 0;
          guard_update();
        end
        if (!core_down && core_hold > 0) core_hold--;
        if (guarding()) begin
          #0.005;
          guard_check();
        end
      end

      forever begin
        if (!guarding()) @(guard_on);
        @(posedge pins.clk_axil);
        if (!axil_down && axil_hold > 0) axil_hold--;
        if (guarding()) begin
          #0.005;
          guard_check();
        end
      end

      forever begin
        if (!guarding()) @(guard_on);
        @(pins.ack_ready or pins.app_ready or pins.loss_valid or pins.axil_awready or pins.axil_wready
          or pins.axil_bvalid or pins.axil_arready or pins.axil_rvalid);
        if (guarding()) begin
          #0.005;
          guard_check();
        end
      end
    join_none
  endtask

  // reset cases at several phases of the clock

  int reports_held_at_reset = 0;

  // A loss report of connection first or first + 1 held at the port by
  // loss_ready, with ACKs and appends to unopened connections queued behind.
  task traffic_in_flight(int first);
    bit [28:0] tick = tick_now();
    int guard = 0;
    for (int c = first; c < first + 2; c++) begin
      open_connection(c, random_word(), 0);
      queue_records(c, 20, tick, 1);
    end
    flush();
    edges(150);
    loss_mode = 1;
    for (int c = first; c < first + 2; c++) ack_fifo.push_back(lossy_ack(c, 2));
    while (pins.loss_valid !== 1'b1 && guard < 2000) begin
      @(pins.clk_axil);
      guard++;
    end
    for (int k = 0; k < 32; k++) begin
      ack_t ack = '0;
      append_t request = '0;
      ack.conn = 8'(192 + k % 16);
      ack.cum_ack = random_word();
      ack_fifo.push_back(ack);
      request.conn = 8'(208 + k % 16);
      request.record.end_seq = random_word();
      app_fifo.push_back(request);
    end
  endtask

  // Phases 0 to 5: just after a rising or a falling clk_axil edge (both are core
  // edges), half a core cycle later, or 10 ps before the next core edge.
  task to_phase(int phase);
    real core_ns = period_ns / 9.0;
    real offset = 0.15;
    if ((phase / 2) % 3 == 1) offset = core_ns / 2.0;
    if ((phase / 2) % 3 == 2) offset = core_ns - 0.01;
    if (phase % 2) begin
      do @(pins.clk_axil); while (pins.clk_axil !== 1'b0);
    end else begin
      @(posedge pins.clk_axil);
    end
    #(offset);
  endtask

  // A core reset with ACKs, appends and a held loss report at the ports and a
  // slice write in flight, then an ACK, an append and a slice read offered
  // across its release.
  task core_reset_phase(int phase);
    int write;
    int read;
    traffic_in_flight(0);
    write = axi_start(1, connection_address(IDLE_CONN, REG_REORDER), 32'(phase + 1));
    wait_issued(write);
    edges(2 * phase);
    to_phase(phase);
    if (pins.loss_valid === 1'b1) reports_held_at_reset++;
    drop_stimulus();
    pins.rst_n = 1'b0;
    core_reset_held = 1;
    core_reset_edges = 0;
    if (axi_state != AXI_IDLE) begin
      axi_cut = 1;
      axi_cut_may_complete = 1;
      axi_cut_data = '0;
    end
    sb.core_reset();
    traffic_clear();
    axi_wait(write);
    edges(12);
    loss_mode = 0;
    read = axi_start(0, connection_address(first_conn, REG_RING));
    first_cycle_traffic();
    to_phase(5 - phase);
    pins.rst_n = 1'b1;
    core_reset_held = 0;
    wait_accepted();
    axi_wait(read);
    open_connection(IDLE_CONN, random_word(), 20'd5);
  endtask

  // An AXI reset in the middle of a transfer, then a read offered across its
  // release. Kind 0: write address and data offered, not yet taken. Kind 1:
  // slice read answered and held by rready. Kind 2: SCRATCH write answered and
  // held by bready. Kind 3: slice write on its way through the slices.
  task axil_reset_phase(int phase, int kind);
    int ticket;
    int guard = 0;
    case (kind)
      0: ticket = axi_start(1, 16'h0008, 32'h1234_0000 + 32'(phase));
      1: ticket = axi_start(0, connection_address(IDLE_CONN, REG_SND_UNA));
      2: ticket = axi_start(1, 16'h0008, 32'h5678_0000 + 32'(phase));
      default: ticket = axi_start(1, connection_address(IDLE_CONN, REG_REORDER), 32'(phase + 7));
    endcase
    hold_responses = (kind == 1 || kind == 2);
    if (kind == 0) begin
      while (axi_state != AXI_ADDRESS && guard < 100) begin
        @(pins.clk_axil);
        guard++;
      end
    end else if (kind == 3) begin
      wait_issued(ticket);
      edges(phase);
    end else begin
      while (!sample_bvalid && !sample_rvalid && guard < 2000) begin
        @(pins.clk_axil);
        guard++;
      end
    end
    to_phase(phase);
    pins.rst_axil_n = 1'b0;
    axil_reset_held = 1;
    axil_reset_edges = 0;
    pins.axil_awvalid = 1'b0;
    pins.axil_wvalid = 1'b0;
    pins.axil_arvalid = 1'b0;
    pins.axil_bready = 1'b0;
    pins.axil_rready = 1'b0;
    hold_responses = 0;
    if (axi_state != AXI_IDLE) begin
      address_t target = decode(axi_current.address);
      if (target.kind == ADDRESS_CONNECTION) sb.config_dropped(target.conn);
      axi_state = AXI_IDLE;
      axi_finished++;
    end
    axi_skew_edges = 0;
    axi_queue = {};
    scratch_model = 0;
    repeat (3 + phase) @(posedge pins.clk_axil);

    // the next access is offered from the first moment after the release
    ticket = axi_start(0, connection_address(201, REG_RING));
    to_phase(5 - phase);
    pins.rst_axil_n = 1'b1;
    axil_reset_held = 0;
    axil_release_cycle = cycle;
    axi_drive();
    axi_wait(ticket);
    if (last_issue_cycle - axil_release_cycle > 2 * 9)
      sb.fail($sformatf("first access taken %0d core cycles after rst_axil_n rose", last_issue_cycle - axil_release_cycle));
    check_read(16'h0008);
    if (kind == 3) open_connection(IDLE_CONN, random_word(), 20'd5);
  endtask

  // Lock lost with traffic, a held loss report and a register access: kind 0, a
  // slice read still in the slices; kind 1, a slice read answered and held by
  // rready; kind 2, a slice write answered and held by bready.
  task lock_loss_case(int kind);
    int ticket;
    int guard = 0;
    traffic_in_flight(48);
    if (kind == 2) ticket = axi_start(1, connection_address(IDLE_CONN, REG_REORDER), 32'(kind + 11));
    else ticket = axi_start(0, connection_address(IDLE_CONN, REG_SND_UNA));
    hold_responses = (kind != 0);
    if (kind == 0) begin
      wait_issued(ticket);
      edges(4);
    end else begin
      while (!sample_bvalid && !sample_rvalid && guard < 2000) begin
        @(pins.clk_axil);
        guard++;
      end
    end
    if (pins.loss_valid === 1'b1) reports_held_at_reset++;
    rack_pll_control::unlock_request = 1'b1;
    #(next_ref_rise() + 0.02);
    drop_stimulus();
    pll_down = 1;
    sb.core_reset();
    traffic_clear();
    scratch_model = 0;
    pins.axil_awvalid = 1'b0;
    pins.axil_wvalid = 1'b0;
    pins.axil_arvalid = 1'b0;
    hold_responses = 0;
    if (axi_state != AXI_IDLE) begin
      address_t target = decode(axi_current.address);
      if (target.kind == ADDRESS_CONNECTION) sb.config_dropped(target.conn);
      axi_state = AXI_IDLE;
      axi_finished++;
    end
    axi_queue = {};
    #(20.0 * period_ns);
    rack_pll_control::unlock_request = 1'b0;

    // an ACK, an append and a slice read wait for the first cycle after relock
    ticket = axi_start(0, connection_address(first_conn, REG_RING));
    first_cycle_traffic();
    relocking = 1;
    pll_down = 0;
    wait_accepted(0);
    axi_wait(ticket);
    wait_running();
    relocking = 0;
    loss_mode = 0;
    check_read(16'h0008);
    open_connection(IDLE_CONN, random_word(), 20'd5);
  endtask

  // mixed: generated traffic with register accesses, reopens and faults

  // keep generated traffic off a connection until nothing of it can be in flight
  task quiet_connection(int conn);
    paused[conn] = 1;
    while (cycle - last_ack_cycle[conn] < AGE || cycle - last_append_cycle[conn] < AGE
           || (pins.ack_valid && ack_current.conn == conn) || (pins.app_valid && app_current.conn == conn)) @(posedge pins.clk_core);
  endtask

  task test_mixed();
    int conn;
    int ticket;
    rack_connection state;
    ack_t ack;
    int actions = 40;
    void'($value$plusargs("actions=%d", actions));
    watchdog_us = 100.0;
    power_up();
    force_rewrites = 1;
    start_traffic(64, 64, 20);
    app_gap_percent = 10;
    loss_mode = 2;
    random_bready = 1;
    axi_skew = 1;
    for (int action = 0; action < actions; action++) begin
      edges(50 + random_below(150));
      conn = 64 + random_below(64);
      case (random_below(10))
        0, 1, 2: begin
          // a register read while the connection's traffic goes on
          quiet_connection(conn);
          ticket = axi_start(0, connection_address(conn, random_below(4)));
          wait_issued(ticket);
          paused[conn] = 0;
          axi_wait(ticket);
        end
        3: begin
          quiet_connection(conn);
          ticket = axi_start(1, connection_address(conn, REG_REORDER), random_word(), 4'(random_word()));
          wait_issued(ticket);
          paused[conn] = 0;
          axi_wait(ticket);
        end
        4: begin
          // close and reopen with the other connections running
          quiet_connection(conn);
          axi_write(connection_address(conn, REG_RING), random_word());
          edges(100);
          check_read(connection_address(conn, REG_RING));
          open_connection(conn, random_word(), base_choices[random_below(6)]);
          refill[conn] = SLOTS;
          refill_due[conn] = cycle;
          paused[conn] = 0;
        end
        5: begin
          // ACKs below snd_una and beyond the last record
          state = sb.view(conn);
          ack = ack_from(state, 0);
          ack.cum_ack = state.snd_una - 32'(1 + random_below(1000));
          ack_fifo.push_back(ack);
          if (state.count == SLOTS && !sb.floating(conn)) begin
            ack = ack_from(state, 0);
            ack.cum_ack = next_seq[conn] + 32'(1 + random_below(1000));
            ack_fifo.push_back(ack);
          end
        end
        6: begin
          check_read(16'h0000);
          axi_write(16'h0008, random_word(), 4'(random_word()));
          check_read(16'h0008);
          check_read(16'h0004);
        end
        7: check_read(16'h0010 + 16'(random_below(200) * 4));
        default: begin
          // an ACK to a connection that was never opened
          ack = '0;
          ack.conn = 8'(128 + random_below(128));
          ack.cum_ack = random_word();
          ack_fifo.push_back(ack);
        end
      endcase
    end
    stop_traffic();
    random_bready = 0;
    axi_skew = 0;
    loss_mode = 0;
    settle();
    for (int c = 64; c < 128; c += 7) check_connection(c);
  endtask

  // hazards of one connection

  task test_hazards();
    rack_connection predicted;
    ack_t first;
    ack_t second;
    append_t request;
    int ticket;
    watchdog_us = 60.0;
    power_up();
    for (int c = 0; c < 16; c++) open_connection(c, random_word(), (c < 8) ? 20'd0 : 20'd2);
    fill_rings(0, 16, SLOTS);
    settle();

    // append and ACK of one connection in the same cycle, ring full and with room
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < 4; c++) begin
        request = '0;
        request.conn = 8'(c);
        request.record = new_record(c);
        queue_pair(single_sack(c, 2 - round, 30 + 10 * round), request);
      end
      settle();
    end

    // two ACKs of one connection back to back
    for (int c = 4; c < 8; c++) begin
      predicted = sb.view(c).copy();
      first = with_block(ack_from(predicted, 1), predicted, 10, 12);
      void'(predicted.walk(first, 1));
      second = with_block(ack_from(predicted, 2), predicted, 20, 20);
      ack_fifo.push_back(first);
      ack_fifo.push_back(second);
    end
    settle();

    // background traffic on slices of their own connections
    start_traffic(128, 24, 30);

    // a register access and an ACK of one connection together
    for (int c = 8; c < 12; c++) begin
      ticket = axi_start(0, connection_address(c, (c % 2) ? REG_RACK : REG_RING));
      wait_issued(ticket);
      ack_fifo.push_back(single_sack(c, 1, 30));
      axi_wait(ticket);
      edges(AGE);
      ticket = axi_start(1, connection_address(c, REG_REORDER), 32'd0);
      wait_issued(ticket);
      ack_fifo.push_back(single_sack(c, 0, 40));
      axi_wait(ticket);
      edges(AGE);
    end

    // closing and reopening a connection under traffic
    ticket = axi_start(1, connection_address(12, REG_RING), 32'h0);
    wait_issued(ticket);
    ack_fifo.push_back(single_sack(12, 1, 20));
    queue_records(12, 1, tick_now(), 1);
    ack_fifo.push_back(single_sack(12, 0, 30));
    axi_wait(ticket);
    edges(AGE);
    ticket = axi_start(1, connection_address(12, REG_SND_UNA), 32'h1000);
    wait_issued(ticket);
    next_seq[12] = 32'h1000;
    queue_records(12, 3, tick_now(), 1);
    axi_wait(ticket);
    edges(AGE);
    stop_traffic();
    settle();
    check_connection(12);

    // an append held behind an accepted ACK of its connection while the slice has no credit
    for (int c = 16; c < 96; c++) open_connection(c, random_word(), 0);
    fill_rings(16, 80, SLOTS);
    for (int c = 0; c < 8; c++) queue_records(c, int'(sb.view(c).room()), tick_now(), 1);
    settle();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int k = 0; k < 20; k++) ack_fifo.push_back(single_sack(slice + 8 * (2 + k % 10), 0, 62));
      ack_fifo.push_back(single_sack(slice, 3, 50));
      while (ack_fifo.size() > 0 || pins.ack_valid) @(posedge pins.clk_core);
      queue_records(slice, 3, tick_now(), 1);
      settle();
      check_read(connection_address(slice, REG_RING));
    end

    // A close issued 0 to 7 cycles after a full-window ACK was taken reaches
    // the slice while that walk reads and writes its 64 records.
    for (int c = 96; c < 104; c++) open_connection(c, random_word(), 0);
    for (int c = 96; c < 104; c++) queue_records(c, SLOTS, tick_now(), 1);
    settle();
    for (int c = 96; c < 104; c++) begin
      ack_fifo.push_back(single_sack(c, 0, SLOTS - 1));
      while (ack_fifo.size() > 0 || pins.ack_valid) @(posedge pins.clk_core);
      edges(c - 96);
      axi_write(connection_address(c, REG_RING), 32'h0);
      check_read(connection_address(c, REG_RING));
    end
    settle();
    for (int c = 96; c < 104; c++) check_connection(c);
    check_malformed_all();
  endtask

  // MALFORMED clear

  // Inputs of slice 0 for the same-cycle cases: an ACK below the snd_una of
  // open connection 0 is malformed at the end of its walk, an ACK to closed
  // connection 8 is dropped by the sequencer and an append to closed
  // connection 16 by the append unit.
  localparam int SOURCES = 3;
  localparam int WALK_CONN = 0;
  localparam int DROP_CONN = 8;
  localparam int APPEND_CONN = 16;
  localparam string SOURCE_NAMES[SOURCES] = '{"walk", "dropped ACK", "dropped append"};

  // core cycles after the first AXI edge of a trial
  localparam int TRIAL_ACCESS = 64;
  localparam int TRIAL_SPAN = 128;

  int same_cycle[SOURCES] = '{-1, -1, -1};

  function void offer_input(int source);
    ack_t ack = '0;
    append_t request = '0;
    case (source)
      0: begin
        ack = ack_from(sb.view(WALK_CONN), 0);
        ack.cum_ack -= 1;
        ack_fifo.push_back(ack);
      end
      1: begin
        ack.conn = 8'(DROP_CONN);
        ack.cum_ack = random_word();
        ack_fifo.push_back(ack);
      end
      default: begin
        request.conn = 8'(APPEND_CONN);
        request.record.end_seq = random_word();
        app_fifo.push_back(request);
      end
    endcase
  endfunction

  task read_count(int slice, output int count);
    bit [31:0] data;
    bit [1:0] resp;
    axi_read(malformed_address(slice), data, resp);
    count = int'(data);
  endtask

  // A read or write of slice 0's MALFORMED offered at an AXI edge, with each
  // input offered at its own core cycle (-1 leaves it out). Gives the count
  // before, what the access read and the count once all has landed.
  task clear_trial(bit write, int offered[SOURCES], output int count_before, output int seen, output int count_after);
    int ticket = -1;
    flush();
    edges(50);
    read_count(0, count_before);

    // cycle 0 is a rising clk_axil edge
    do begin
      @(posedge pins.clk_core);
      #0.05;
    end while (pins.clk_axil !== 1'b1);
    for (int i = 0; i < TRIAL_SPAN; i++) begin
      if (i == TRIAL_ACCESS) ticket = axi_start(write, malformed_address(0), random_word(), 4'(random_word()));
      for (int s = 0; s < SOURCES; s++) if (offered[s] == i) offer_input(s);
      @(posedge pins.clk_core);
      #0.05;
    end
    axi_wait(ticket);
    seen = int'(axi_data);

    flush();
    edges(200);
    read_count(0, count_after);
  endtask

  // Moves one input until a read no longer sees it. At the first such cycle the
  // input lands in the cycle in which the read samples the count, and a write
  // offered at the same time takes effect in that cycle too.
  task find_same_cycle(int source);
    int offered[SOURCES] = same_cycle;
    int low = 0;
    int high = TRIAL_SPAN - 1;
    int count_before;
    int seen;
    int count_after;
    offered[source] = low;
    clear_trial(0, offered, count_before, seen, count_after);
    if (seen - count_before != 1) sb.fail($sformatf("%s offered at cycle %0d: a read saw %0d inputs, expected 1", SOURCE_NAMES[source], low, seen - count_before));
    offered[source] = high;
    clear_trial(0, offered, count_before, seen, count_after);
    if (seen != count_before) sb.fail($sformatf("%s offered at cycle %0d: a read saw %0d inputs, expected 0", SOURCE_NAMES[source], high, seen - count_before));
    while (high - low > 1) begin
      offered[source] = (low + high) / 2;
      clear_trial(0, offered, count_before, seen, count_after);
      if (seen - count_before == 1) low = offered[source];
      else high = offered[source];
    end
    same_cycle[source] = high;
  endtask

  // The inputs of the set, each at its cycle found above or one cycle to either side
  task same_cycle_case(bit [SOURCES-1:0] set);
    int offered[SOURCES];
    int inputs = $countones(set);
    int count_before;
    int seen;
    int count_after;
    string name = "";
    for (int s = 0; s < SOURCES; s++) begin
      if (set[s]) name = {name, (name == "") ? "" : " + ", SOURCE_NAMES[s]};
    end

    // a read one cycle later than the inputs sees them all, one in their cycle none
    for (int s = 0; s < SOURCES; s++) offered[s] = set[s] ? same_cycle[s] - 1 : -1;
    clear_trial(0, offered, count_before, seen, count_after);
    if (seen - count_before != inputs) sb.fail($sformatf("%s one cycle ahead of a read: the read saw %0d, expected %0d", name, seen - count_before, inputs));
    for (int s = 0; s < SOURCES; s++) offered[s] = set[s] ? same_cycle[s] : -1;
    clear_trial(0, offered, count_before, seen, count_after);
    if (seen != count_before || count_after - count_before != inputs)
      sb.fail($sformatf("%s in the cycle of a read: the read saw %0d and the count rose by %0d, expected 0 and %0d", name, seen - count_before, count_after - count_before, inputs));

    // a clear in the same cycle wins, one a cycle ahead of the inputs leaves them counted
    clear_trial(1, offered, count_before, seen, count_after);
    if (count_after != 0) sb.fail($sformatf("%s in the cycle of a clear: count %0d afterwards, expected 0", name, count_after));
    for (int s = 0; s < SOURCES; s++) offered[s] = set[s] ? same_cycle[s] + 1 : -1;
    clear_trial(1, offered, count_before, seen, count_after);
    if (count_after != inputs) sb.fail($sformatf("%s one cycle after a clear: count %0d afterwards, expected %0d", name, count_after, inputs));
  endtask

  // A clear of slice 5 around a core reset, then the ACK and append to
  // unopened connection 77 of that slice in the first cycle after it.
  //   0: the write is on its way, and the reset comes delay cycles after it was issued
  //   1: the address is taken, and the data comes during the reset
  //   2: the address is taken, and the data comes after the reset
  //   3: the write is offered during the reset and taken once it ends
  // Only cases 2 and 3 clear the two inputs of the first cycle.
  int clears_cut = 0;

  task clear_across_reset(int kind, int delay = 0);
    int write;
    flush();
    if (kind != 3) begin
      data_delay = (kind == 1) ? 12 : (kind == 2) ? 60 : 0;
      write = axi_start(1, malformed_address(5), random_word(), 4'(random_word()));
      if (kind == 0) wait_issued(write);
      else while (axi_started <= write || pins.axil_awvalid === 1'b1) @(posedge pins.clk_core);
      data_delay = 0;
      edges(delay);
    end
    @(posedge pins.clk_core);
    #0.15;
    drop_stimulus();
    pins.rst_n = 1'b0;
    core_reset_held = 1;
    core_reset_edges = 0;
    if (kind < 2 && axi_state != AXI_IDLE) begin
      axi_cut = 1;
      axi_cut_may_complete = (kind == 0 && delay > 0);
      axi_cut_data = '0;
    end
    sb.core_reset();
    traffic_clear();
    edges(8);
    if (kind == 3) write = axi_start(1, malformed_address(5), random_word(), 4'(random_word()));
    first_cycle_traffic();
    edges(40);
    pins.rst_n = 1'b1;
    core_reset_held = 0;
    wait_accepted();
    axi_wait(write);
    if (axi_resp == RESP_SLVERR) clears_cut++;
    flush();
    edges(150);
    check_malformed_all();
  endtask

  // A write of MALFORMED cut by the AXI reset. The interface (Requests that
  // meet) decides the outcome by what the port had taken when rst_axil_n fell:
  // with no earlier slice access outstanding, a write whose address and data
  // were both taken is applied, and one whose address or data was not taken is
  // not. The access gets no response. The slice's connection CUT_CONN + slice
  // is open, so the first access after the reset, a read of its SND_UNA, has
  // data of its own; it must be taken at most 8 clk_axil cycles after
  // rst_axil_n rises and wait for the late response of the cut write, and the
  // count is read after it.
  localparam int CUT_CONN = 200;
  int cuts_tried = 0;
  int cuts_taken = 0;

  // ACKs to the closed connections 224 to 255 of the slice
  task malformed_inputs(int slice, int inputs);
    for (int i = 0; i < inputs; i++) begin
      ack_t ack = '0;
      ack.conn = 8'(224 + slice + 8 * (i % 4));
      ack.cum_ack = random_word();
      ack_fifo.push_back(ack);
    end
    flush();
    edges(100);
  endtask

  // rst_axil_n falls; the master drops what it offered and its ready inputs,
  // as its own reset would, and the access in flight ends without a response
  function void axil_reset_start();
    pins.rst_axil_n = 1'b0;
    axil_reset_held = 1;
    axil_reset_edges = 0;
    pins.axil_awvalid = 1'b0;
    pins.axil_wvalid = 1'b0;
    pins.axil_arvalid = 1'b0;
    pins.axil_bready = 1'b0;
    pins.axil_rready = 1'b0;
    hold_responses = 0;
    data_delay = 0;
    if (axi_state != AXI_IDLE) begin
      address_t target = decode(axi_current.address);
      if (target.kind == ADDRESS_CONNECTION) sb.config_dropped(target.conn);
      axi_state = AXI_IDLE;
      axi_finished++;
    end
    axi_skew_edges = 0;
    axi_queue = {};
    scratch_model = 0;
  endfunction

  // rst_axil_n rises after hold rising clk_axil edges, with the access of
  // the ticket offered from that moment; it must be taken in time
  task axil_release_with(int ticket, int hold, string name);
    repeat (hold) @(posedge pins.clk_axil);
    #0.15;
    pins.rst_axil_n = 1'b1;
    axil_reset_held = 0;
    axil_release_cycle = cycle;
    axi_drive();
    axi_wait(ticket);
    if (last_issue_cycle - axil_release_cycle > 2 * 9)
      sb.fail($sformatf("%s: first access taken %0d core cycles after rst_axil_n rose", name, last_issue_cycle - axil_release_cycle));
  endtask

  // kind 0: address and data offered together; kind 1: the data 6 edges after
  // the address. rst_axil_n falls 0.15 ns after the edge_count-th rising
  // clk_axil edge after the master offered the write, and the reset is held
  // for 3 or 30 edges.
  task malformed_cut(int kind, int edge_count, output bit response_offered, output bit data_taken);
    int slice = (edge_count + 3 * kind) % SLICES;
    int hold = (edge_count % 2) ? 3 : 30;
    int count_before;
    int count_after;
    int expected;
    int ticket;
    bit address_taken;
    bit [31:0] una = sb.view(CUT_CONN + slice).snd_una;
    string name;
    flush();
    malformed_inputs(slice, 1 + edge_count % 3);
    read_count(slice, count_before);
    hold_responses = 1;
    data_delay = kind ? 6 : 0;
    ticket = axi_start(1, malformed_address(slice), random_word(), 4'(random_word()));
    while (axi_started <= ticket) begin
      @(posedge pins.clk_axil);
      #0.15;
    end
    data_delay = 0;
    repeat (edge_count) begin
      @(posedge pins.clk_axil);
      #0.15;
    end
    address_taken = (axi_state == AXI_RESPONSE) || (axi_state == AXI_ADDRESS && pins.axil_awvalid !== 1'b1);
    data_taken = (axi_state == AXI_RESPONSE) || (axi_state == AXI_ADDRESS && pins.axil_wvalid !== 1'b1 && axi_skew_edges == 0);
    response_offered = (pins.axil_bvalid === 1'b1);
    name = $sformatf("MALFORMED write of slice %0d cut by the AXI reset %0d clk_axil edges after it was offered (address %s, data %s%s)",
                     slice, edge_count, address_taken ? string'("taken") : string'("not taken"),
                     data_taken ? string'("taken") : string'("not taken"), response_offered ? string'(", response offered") : string'(""));
    axil_reset_start();
    cuts_tried++;
    expected = count_before;
    if (address_taken && data_taken) begin
      cuts_taken++;
      expected = 0;
      sb.malformed_clear(slice);
    end
    note(name);
    axil_release_with(axi_start(0, connection_address(CUT_CONN + slice, REG_SND_UNA)), hold, name);
    if (axi_resp !== RESP_OKAY || axi_data !== una)
      sb.fail($sformatf("%s: first access read SND_UNA %08h with response %02b, expected %08h", name, axi_data, axi_resp, una));
    read_count(slice, count_after);
    if (count_after != expected) sb.fail($sformatf("%s: count %0d afterwards, expected %0d", name, count_after, expected));
    $display("%s: count %0d before, %0d afterwards", name, count_before, count_after);
  endtask

  // A write of MALFORMED offered from the first moment after an AXI reset
  // ends: after a long reset, and after a short one that cut a slice read, so
  // that the write also waits for the read's late response. It clears the count.
  task malformed_first_cycle(bit short_reset);
    int slice = short_reset ? 6 : 7;
    int count_before;
    int count_after;
    int ticket;
    int taken_cycles;
    int response_cycles;
    string name = $sformatf("MALFORMED write of slice %0d in the first cycle after a %s AXI reset", slice,
                            short_reset ? string'("short") : string'("long"));
    flush();
    malformed_inputs(slice, 2);
    read_count(slice, count_before);
    if (short_reset) begin
      // the read waits behind walks of its connection, so that its late
      // response is still due when the write is offered
      queue_records(CUT_CONN + 1, 32, tick_now(), 1);
      flush();
      edges(200);
      for (int i = 0; i < 24; i++) ack_fifo.push_back(ack_from(sb.view(CUT_CONN + 1), 0));
      edges(4);
      ticket = axi_start(0, connection_address(CUT_CONN + 1, REG_SND_UNA));
      wait_issued(ticket);
    end
    @(posedge pins.clk_axil);
    #0.15;
    axil_reset_start();
    ticket = axi_start(1, malformed_address(slice), random_word(), 4'(random_word()));
    axil_release_with(ticket, short_reset ? 3 : 30, name);
    taken_cycles = int'(last_issue_cycle - axil_release_cycle);
    response_cycles = int'(cycle - last_issue_cycle);
    if (axi_resp !== RESP_OKAY) sb.fail($sformatf("%s: response %02b", name, axi_resp));
    read_count(slice, count_after);
    if (count_before == 0 || count_after != 0) sb.fail($sformatf("%s: count %0d afterwards, expected 0 from %0d", name, count_after, count_before));
    $display("%s: count %0d before, %0d afterwards, taken %0d and answered %0d core cycles after rst_axil_n rose", name,
             count_before, count_after, taken_cycles, taken_cycles + response_cycles);
  endtask

  task test_malformed_clear();
    int count_before;
    int seen;
    int count_after;
    ack_t ack;
    append_t request;
    watchdog_us = 320.0;

    // slice 2 is saturated: any write clears it, and counting starts again from 0
    check_read(malformed_address(2));
    axi_write(malformed_address(2), 32'hFFFF_FFFF, 4'b0000);
    check_read(malformed_address(2));
    check_read(malformed_address(2));
    ack = '0;
    ack.conn = 8'd250;
    ack_fifo.push_back(ack);
    flush();
    edges(100);
    check_read(malformed_address(2));
    request = '0;
    request.conn = 8'd242;
    app_fifo.push_back(request);
    ack.conn = 8'd234;
    ack_fifo.push_back(ack);
    flush();
    edges(100);
    check_read(malformed_address(2));

    // a clear of one slice leaves the other seven
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < SLICES; t++) begin
        ack = '0;
        ack.conn = 8'(224 + t + 8 * (s % 4));
        ack.cum_ack = random_word();
        ack_fifo.push_back(ack);
      end
      flush();
      edges(100);
      axi_write(malformed_address(s), random_word(), 4'(random_word()));
      check_malformed_all();
    end

    // writes and reads of the other slice registers leave the count
    for (int s = 0; s < SLICES; s++) begin
      int conn = 40 + s;
      axi_write(connection_address(conn, REG_SND_UNA), random_word());
      axi_write(connection_address(conn, REG_REORDER), random_word());
      axi_write(connection_address(conn, REG_RACK), random_word());
      axi_write(connection_address(conn, REG_RING), random_word());
      check_connection(conn);
    end
    check_malformed_all();
    check_malformed_all();

    // same-cycle cases on slice 0, which check their own counts
    open_connection(WALK_CONN, random_word(), 0);
    queue_records(WALK_CONN, 8, tick_now(), 1);
    settle();
    malformed_check = 0;
    for (int source = 0; source < SOURCES; source++) find_same_cycle(source);
    $display("inputs in the cycle of an access offered at cycle %0d: walk %0d, dropped ACK %0d, dropped append %0d",
             TRIAL_ACCESS, same_cycle[0], same_cycle[1], same_cycle[2]);
    same_cycle_case(3'b001);
    same_cycle_case(3'b010);
    same_cycle_case(3'b100);
    same_cycle_case(3'b110);
    same_cycle_case(3'b111);
    axi_write(malformed_address(0), 32'h0);
    malformed_check = 1;
    check_read(malformed_address(0));

    // a clear in the cycle of three inputs at saturation
    saturate_malformed(0);
    malformed_check = 0;
    clear_trial(1, same_cycle, count_before, seen, count_after);
    if (count_before != 65535 || count_after != 0) sb.fail($sformatf("clear with three inputs at %0d: count %0d afterwards, expected 0 from 65535", count_before, count_after));
    malformed_check = 1;
    check_read(malformed_address(0));

    // core resets
    for (int delay = 0; delay < 16; delay++) clear_across_reset(0, delay);
    $display("core resets cut off %0d of 16 clears on their way", clears_cut);
    if (clears_cut == 0 || clears_cut == 16) sb.fail($sformatf("core resets cut off %0d of 16 clears on their way, expected some but not all", clears_cut));
    clear_across_reset(1);
    clear_across_reset(2);
    clear_across_reset(3);

    // AXI resets
    for (int s = 0; s < SLICES; s++) open_connection(CUT_CONN + s, random_word(), 0);
    for (int kind = 0; kind < 2; kind++) begin
      bit response_offered = 0;
      bit data_taken = 0;
      for (int edge_count = 1; edge_count < 64; edge_count++) begin
        malformed_cut(kind, edge_count, response_offered, data_taken);
        if (kind == 0 ? response_offered : data_taken) break;
      end
      if (!(kind == 0 ? response_offered : data_taken))
        sb.fail($sformatf("MALFORMED write, %s: no %s within 63 clk_axil edges",
                          kind ? string'("data late") : string'("data with the address"),
                          kind ? string'("data handshake") : string'("response")));
    end
    $display("AXI resets cut %0d MALFORMED writes, %0d of them after the port had taken the address and data", cuts_tried, cuts_taken);
    malformed_first_cycle(0);
    malformed_first_cycle(1);
    check_malformed_all();
  endtask

  // append order: the newest send time follows the order of the append port

  typedef enum int {
    ORDER_REWRITE_APPEND,
    ORDER_UNAPPLIED_APPEND,
    ORDER_FULL_RING,
    ORDER_CLOSED,
    ORDER_APPEND_REWRITE,
    ORDER_APPEND_REWRITE_SAME
  } order_case_t;

  localparam int ORDER_CASES = 6;
  localparam string ORDER_NAMES[ORDER_CASES] = '{"rewrite then append", "rewrite not applied then append",
                                                 "rewrite then append to a full ring", "rewrite then append to a closed connection",
                                                 "append then rewrite", "append then rewrite of the appended record"};

  typedef struct {
    order_case_t kind;
    int          conn;
    int          closed;
    int          gap;
    int          unit;
    int          reports;
  } order_trial_t;

  // The newest send time keeps units of 2^21 ticks. Every trial starts 40
  // ticks before the end of its unit, so that its later inputs fall in the next.
  localparam int UNIT = 1 << 21;
  localparam int ORDER_GAPS = 10;

  int order_slices[4] = '{0, 1, 6, 7};
  int order_units[2] = '{3, 255};
  int order_spread[8] = '{0, 7, 1, 6, 2, 5, 3, 4};
  int order_locals[SLICES];
  order_trial_t order_trials[$];

  function bit [28:0] unit_end(int unit);
    return 29'(unit * UNIT + UNIT - 40);
  endfunction

  function int order_connection(int slice);
    int conn = slice + SLICES * order_locals[slice];
    order_locals[slice]++;
    return conn;
  endfunction

  function void add_trial(order_case_t kind, int slice, int gap, int unit);
    order_trial_t trial;
    trial.kind = kind;
    trial.conn = order_connection(slice);
    trial.closed = (kind == ORDER_CLOSED) ? order_connection(slice) : -1;
    trial.gap = gap;
    trial.unit = unit;
    trial.reports = 0;
    order_trials.push_back(trial);
  endfunction

  // Two inputs of the append port, driven on the pins so that the second is
  // taken exactly gap core cycles after the first when the port is ready.
  task offer_apart(append_t first, append_t second, int gap, output int apart);
    longint first_cycle;
    flush();
    @(posedge pins.clk_core);
    #0.15;
    present_append(first);
    while (pins.app_valid) begin
      @(posedge pins.clk_core);
      #0.15;
    end
    first_cycle = cycle;
    repeat (gap - 1) begin
      @(posedge pins.clk_core);
      #0.15;
    end
    present_append(second);
    while (pins.app_valid) begin
      @(posedge pins.clk_core);
      #0.15;
    end
    apart = int'(cycle - first_cycle);
  endtask

  // Slot 1 is rewritten, or the appended slot. A correct newest send time
  // loses nothing, and a wrong one leaves a record ahead of it, which the
  // duplicate ACK then declares lost.
  task order_pair(order_trial_t trial);
    bit [28:0] start = unit_end(trial.unit);
    append_t first;
    append_t second;
    int apart;
    case (trial.kind)
      ORDER_REWRITE_APPEND: begin
        first = rewrite_of(trial.conn, 1, start + 29'd20);
        second = append_of(trial.conn, start + 29'd50);
      end
      ORDER_UNAPPLIED_APPEND: begin
        first = rewrite_of(trial.conn, 1, start + 29'd20);
        first.record.end_seq += 32'd1;
        second = append_of(trial.conn, start + 29'd50);
      end
      ORDER_FULL_RING: begin
        first = rewrite_of(trial.conn, 1, start + 29'd50);
        second = append_of(trial.conn, start + 29'(70 * UNIT));
      end
      ORDER_CLOSED: begin
        first = rewrite_of(trial.conn, 1, start + 29'd50);
        second = append_of(trial.closed, start + 29'(70 * UNIT));
      end
      ORDER_APPEND_REWRITE: begin
        first = append_of(trial.conn, start + 29'd30);
        second = rewrite_of(trial.conn, 1, start + 29'd50);
      end
      default: begin
        first = append_of(trial.conn, start + 29'd30);
        second = first;
        second.kind = 1'b1;
        second.slot = sb.view(trial.conn).slot_of(sb.view(trial.conn).count);
        second.record.send_time = start + 29'd50;
        second.record.retx = 1'b1;
      end
    endcase
    offer_apart(first, second, trial.gap, apart);
    if (apart != trial.gap)
      sb.fail($sformatf("%s, conn %0d: inputs taken %0d cycles apart, expected %0d", ORDER_NAMES[trial.kind], trial.conn, apart, trial.gap));
  endtask

  // Opens the trials' connections, offers each pair and then a duplicate ACK
  // to each connection. A duplicate ACK leaves the RACK time invalid, so only
  // a stale record can be lost.
  task run_order_trials(ref string failures[string]);
    foreach (order_trials[i]) begin
      order_trial_t trial = order_trials[i];
      bit [28:0] start = unit_end(trial.unit);
      open_connection(trial.conn, random_word(), 0);
      if (trial.kind == ORDER_FULL_RING) queue_records(trial.conn, SLOTS, start - 29'(SLOTS), 1);
      else queue_records(trial.conn, 6, start, 1);
      if (trial.closed >= 0) axi_write(connection_address(trial.closed, REG_RING), 32'h0);
      order_trials[i].reports = reports_seen[trial.conn];
    end
    settle();

    foreach (order_trials[i]) begin
      order_pair(order_trials[i]);
      edges(24);
    end
    settle();

    foreach (order_trials[i]) ack_fifo.push_back(ack_from(sb.view(order_trials[i].conn), 0));
    settle();
    foreach (order_trials[i]) begin
      order_trial_t trial = order_trials[i];
      int reports = reports_seen[trial.conn] - trial.reports;
      string key = $sformatf("%s, slice %0d, unit %0d", ORDER_NAMES[trial.kind], trial.conn % SLICES, trial.unit);
      check_read(connection_address(trial.conn, REG_RACK));
      if (reports != 0) begin
        sb.fail($sformatf("%s, conn %0d of slice %0d, gap %0d, unit %0d: %0d loss reports, expected none",
                          ORDER_NAMES[trial.kind], trial.conn, trial.conn % SLICES, trial.gap, trial.unit, reports));
        if (!failures.exists(key)) failures[key] = "";
        failures[key] = {failures[key], $sformatf(" %0d", trial.gap)};
      end
    end
  endtask

  // held append: another connection's rewrite holds the shared write path, so
  // an append can wait in the append unit while a rewrite of its own
  // connection reaches the queue head. That rewrite must still be taken after
  // the append is written. Its send time, one unit past the append's, is then
  // the newest, and the records sent before the append turn stale.

  localparam int HELD_GAPS = 16;
  int held_slices[3] = '{2, 4, 5};

  typedef struct {
    int  conn;
    int  other;
    bit  same_slot;
    int  gap;
    int  reports;
  } held_trial_t;

  // three inputs: the other connection's rewrite, the append gap cycles later,
  // and the rewrite of the append's connection in the next cycle
  task offer_held(append_t blocker, append_t request, held_trial_t trial, int unit);
    bit [28:0] late = 29'((unit + 64) * UNIT + 10);
    append_t rewrite;
    int apart;
    longint second_cycle;
    offer_apart(blocker, request, trial.gap, apart);
    second_cycle = cycle;
    if (trial.same_slot) begin
      rewrite = request;
      rewrite.kind = 1'b1;
      rewrite.slot = sb.view(trial.conn).slot_of(sb.view(trial.conn).count - 1);
      rewrite.record.retx = 1'b1;
      rewrite.record.send_time = late;
    end else begin
      rewrite = rewrite_of(trial.conn, 1, late);
    end
    present_append(rewrite);
    while (pins.app_valid) begin
      @(posedge pins.clk_core);
      #0.15;
    end
    if (apart != trial.gap || cycle - second_cycle != 1)
      sb.fail($sformatf("held append, conn %0d: inputs taken %0d and %0d cycles apart, expected %0d and 1",
                        trial.conn, apart, int'(cycle - second_cycle), trial.gap));
  endtask

  task held_order();
    held_trial_t trials[$];
    int unit = 3;
    bit [28:0] start = unit_end(unit);
    int missed = 0;

    for (int gap = 1; gap <= HELD_GAPS; gap++) begin
      for (int same = 0; same < 2; same++) begin
        held_trial_t trial;
        int slice = held_slices[(2 * gap + same) % 3];
        trial.conn = order_connection(slice);
        trial.other = order_connection(slice);
        trial.same_slot = same[0];
        trial.gap = gap;
        trials.push_back(trial);
      end
    end

    foreach (trials[i]) begin
      open_connection(trials[i].conn, random_word(), 0);
      open_connection(trials[i].other, random_word(), 0);
      queue_records(trials[i].conn, 6, start, 1);
      queue_records(trials[i].other, 6, start, 1);
      trials[i].reports = reports_seen[trials[i].conn];
    end
    settle();

    foreach (trials[i]) begin
      append_t blocker = rewrite_of(trials[i].other, 1, start + 29'd20);
      append_t request = append_of(trials[i].conn, 29'((unit + 63) * UNIT + 10));
      offer_held(blocker, request, trials[i], unit);
      edges(24);
    end
    settle();

    // The scoreboard compares each report with the model. Exactly one report,
    // for the records sent before the append, is expected.
    foreach (trials[i]) ack_fifo.push_back(ack_from(sb.view(trials[i].conn), 0));
    settle();
    foreach (trials[i]) begin
      int reports = reports_seen[trials[i].conn] - trials[i].reports;
      check_read(connection_address(trials[i].conn, REG_RACK));
      if (reports != 1) begin
        missed++;
        sb.fail($sformatf("held append then rewrite of %s, conn %0d of slice %0d, gap %0d: %0d loss reports, expected 1",
                          trials[i].same_slot ? "the held slot" : "an older slot", trials[i].conn, trials[i].conn % SLICES,
                          trials[i].gap, reports));
      end
    end
    if (missed == 0) $display("append order: held appends, one loss report in each of %0d trials", trials.size());
  endtask

  task append_order();
    string failures[string];
    watchdog_us = $realtime / 1000.0 + 160.0;
    order_trials = {};
    foreach (order_locals[s]) order_locals[s] = 0;

    // every gap in two south and two north slices, and the other cases spread over all slices
    foreach (order_slices[i]) begin
      foreach (order_units[u]) begin
        for (int gap = 1; gap <= ORDER_GAPS; gap++) add_trial(ORDER_REWRITE_APPEND, order_slices[i], gap, order_units[u]);
      end
    end
    for (int kind = 1; kind < ORDER_CASES; kind++) begin
      for (int gap = 1; gap <= ORDER_GAPS; gap++) add_trial(order_case_t'(kind), order_spread[(gap - 1 + 2 * kind) % SLICES], gap, order_units[gap % 2]);
    end
    run_order_trials(failures);
    held_order();

    // Each connection of a slice has a flag of its own, so every local
    // connection of slice 3 takes one rewrite followed by an append, opened
    // again for it.
    order_trials = {};
    order_locals[3] = 0;
    for (int number = 0; number < CONNECTIONS / SLICES; number++) add_trial(ORDER_REWRITE_APPEND, 3, number % 7 + 1, order_units[number % 2]);
    run_order_trials(failures);

    foreach (failures[key]) $display("append order, %s: loss reported at gaps%s", key, failures[key]);
    if (failures.size() == 0) $display("append order: no loss reported in any rewrite and append trial");
  endtask

  // append rate: appends of one connection back to back, one slice at a time

  localparam int RATE_INPUTS = 60;
  localparam int RATE_FROM = 10;
  localparam int RATE_TO = 58;
  localparam int RATE_LOCAL = 31;
  localparam int RATE_ACK_LOCAL = 22;

  longint taken_cycles[$];

  // Waits until count inputs already queued for one port have been taken,
  // and keeps the core cycle of each. Valid must stay high in between.
  task time_inputs(bit acks, int count);
    longint start = cycle;
    longint total = acks ? acks_accepted : appends_accepted;
    string port = acks ? "ACK" : "append";
    taken_cycles = {};
    while (taken_cycles.size() < count && cycle - start < 40 * count) begin
      @(posedge pins.clk_core);
      #0.15;
      if ((acks ? acks_accepted : appends_accepted) != total) begin
        total++;
        taken_cycles.push_back(cycle);
      end
      if (taken_cycles.size() > 0 && taken_cycles.size() < count && !(acks ? pins.ack_valid : pins.app_valid)) begin
        sb.fail($sformatf("%s port idle after %0d of %0d inputs", port, taken_cycles.size(), count));
        break;
      end
    end
    if (taken_cycles.size() < count)
      sb.fail($sformatf("%s port took %0d of %0d inputs in %0d cycles", port, taken_cycles.size(), count, cycle - start));
  endtask

  // mean core cycles between the inputs RATE_FROM and RATE_TO, counted from 1
  function real cycles_per_input();
    if (taken_cycles.size() < RATE_TO) return 0.0;
    return real'(taken_cycles[RATE_TO - 1] - taken_cycles[RATE_FROM - 1]) / real'(RATE_TO - RATE_FROM);
  endfunction

  task append_rate();
    real rate;
    watchdog_us = $realtime / 1000.0 + 60.0;
    app_gap_percent = 0;
    ack_gap_percent = 0;

    // no ACK of the connection anywhere, so only the append credits set the pace
    for (int slice = 0; slice < SLICES; slice++) begin
      int conn = slice + SLICES * RATE_LOCAL;
      open_connection(conn, random_word(), 0);
      queue_records(conn, RATE_INPUTS, tick_now(), 1);
      time_inputs(0, RATE_INPUTS);
      rate = cycles_per_input();
      $display("append rate slice %0d: %0.2f cycles per append", slice, rate);
      if (rate > 3.0) sb.fail($sformatf("append rate slice %0d: %0.2f cycles per append, slower than one every 3", slice, rate));
    end

    // duplicate ACKs of eight connections of one slice, one record each
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int k = 0; k < 8; k++) begin
        open_connection(slice + SLICES * (RATE_ACK_LOCAL + k), random_word(), 0);
        queue_records(slice + SLICES * (RATE_ACK_LOCAL + k), 1, tick_now(), 1);
      end
    end
    settle();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int i = 0; i < RATE_INPUTS; i++) ack_fifo.push_back(ack_from(sb.view(slice + SLICES * (RATE_ACK_LOCAL + i % 8)), 0));
      time_inputs(1, RATE_INPUTS);
      $display("ACK rate slice %0d: %0.2f cycles per ACK", slice, cycles_per_input());
    end
    settle();

    // every appended record in place: the last one SACKed, then all acknowledged
    for (int slice = 0; slice < SLICES; slice++) ack_fifo.push_back(single_sack(slice + SLICES * RATE_LOCAL, 0, RATE_INPUTS - 1));
    settle();
    for (int slice = 0; slice < SLICES; slice++) ack_fifo.push_back(ack_from(sb.view(slice + SLICES * RATE_LOCAL), RATE_INPUTS));
    settle();
    for (int slice = 0; slice < SLICES; slice++) check_connection(slice + SLICES * RATE_LOCAL);
  endtask

  function new(virtual rack_bench_pins bench_pins, real period);
    pins = bench_pins;
    period_ns = period;
    sb = new();
    for (int c = 0; c < CONNECTIONS; c++) begin
      last_ack_cycle[c] = -AGE;
      last_append_cycle[c] = -AGE;
      hold_appends_until[c] = 0;
      next_seq[c] = 0;
      last_tick[c] = 0;
      refill[c] = 0;
      refill_due[c] = 0;
      paused[c] = 0;
      ack_hold[c] = 0;
      for (int s = 0; s < SLOTS; s++) begin
        record_cycle[c][s] = 0;
        reserved_until[c][s] = 0;
        rewrite_due[c][s] = 0;
      end
    end
  endfunction

  task run();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("shown_errors=%d", sb.shown_errors));
    if ($value$plusargs("seed=%d", random_state)) random_state = random_state * 32'h9E37_79B9 + 32'h1234_5678;
    $display("test %s", test_name);
    fork
      watchdog();
      cycle_loop();
      output_watch();
      reset_guard();
    join_none
    case (test_name)
      "workload": test_workload();
      "walks": test_walks();
      "rewrite": test_rewrite();
      "malformed": begin
        test_malformed();
        test_malformed_clear();
      end
      "backpressure": begin
        test_backpressure();
        settle();
        append_rate();
      end
      "dsack": test_dsack();
      "ageing": begin
        test_ageing();
        settle();
        append_order();
      end
      "core_reset": test_core_reset();
      "axil_reset": test_axil_reset();
      "pll": test_pll();
      "hazards": test_hazards();
      "mixed": test_mixed();
      "append_order": begin
        power_up();
        append_order();
      end
      "append_rate": begin
        power_up();
        append_rate();
      end
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_test();
  endtask

endclass

endpackage
