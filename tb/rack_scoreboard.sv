// Scoreboard that keeps every history of a connection the specification allows
package rack_scoreboard_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import rack_model_pkg::*;

  typedef struct packed {
    bit        known;
    bit [31:0] data;
  } read_expect_t;

  typedef struct packed {
    bit        write;
    bit [1:0]  index;
    bit [31:0] data;
  } config_t;

  typedef enum int {
    EVENT_ACK,
    EVENT_APPEND
  } event_kind_t;

  typedef struct packed {
    event_kind_t kind;
    ack_t        ack;
    append_t     request;
  } event_t;

  // One possible history: the model's connection plus what it still owes the ports
  class rack_world;
    rack_connection connection;
    loss_t          reports[$];
    read_expect_t   reads[$];
    bit             placed;

    function new(rack_connection state);
      connection = state;
      placed = 1;
    endfunction

    function rack_world copy();
      rack_world other = new(connection.copy());
      other.reports = reports;
      other.reads = reads;
      other.placed = placed;
      return other;
    endfunction

    function bit same(rack_world other);
      if (placed != other.placed) return 0;
      if (reports.size() != other.reports.size() || reads.size() != other.reads.size()) return 0;
      foreach (reports[i]) if (reports[i] != other.reports[i]) return 0;
      foreach (reads[i]) if (reads[i] != other.reads[i]) return 0;
      return connection.same(other.connection);
    endfunction
  endclass

  class rack_tracker;
    rack_world worlds[$];
    bit        floating;
    config_t   operation;
  endclass

  class rack_scoreboard;
    localparam int WORLD_LIMIT = 512;

    rack_tracker trackers[CONNECTIONS];
    int errors;
    int reports_checked;
    int reads_checked;
    int walks;
    int largest;
    int quiet_errors;
    int shown_errors = 30;

    function new();
      foreach (trackers[c]) begin
        rack_world first;
        rack_connection state = new(c);
        first = new(state);
        trackers[c] = new();
        trackers[c].worlds.push_back(first);
        trackers[c].floating = 0;
      end
      errors = 0;
      reports_checked = 0;
      reads_checked = 0;
      walks = 0;
      largest = 1;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= shown_errors) $display("ERROR at %0.1f ns: %s", $realtime, text);
    endfunction

    // the state the stimulus is built from
    function rack_connection view(int conn);
      return trackers[conn].worlds[0].connection;
    endfunction

    function int world_count(int conn);
      return trackers[conn].worlds.size();
    endfunction

    function bit floating(int conn);
      return trackers[conn].floating;
    endfunction

    function void rescan_world(rack_world world);
      walk_result_t result;
      result = world.connection.rescan();
      if (result.report_valid) world.reports.push_back(result.report);
    endfunction

    function void place_config(rack_world world, config_t operation);
      bit [31:0] data;
      read_expect_t expected;
      if (operation.write) begin
        world.connection.write_register(operation.index, operation.data);
      end else begin
        expected.known = world.connection.read_register(operation.index, data);
        expected.data = data;
        world.reads.push_back(expected);
      end
      world.placed = 1;
    endfunction

    // Everything that may already have happened without a port event: the
    // floating configuration access and a rescan, in either order.
    function void settle(rack_world world, bit floating, config_t operation, ref rack_world out[$]);
      rack_world first;
      rack_world second;
      out.push_back(world);
      if (floating && !world.placed) begin
        first = world.copy();
        place_config(first, operation);
        out.push_back(first);
        if (first.connection.pending) begin
          second = first.copy();
          rescan_world(second);
          out.push_back(second);
        end
      end
      if (world.connection.pending) begin
        first = world.copy();
        rescan_world(first);
        out.push_back(first);
        if (floating && !world.placed) begin
          second = first.copy();
          place_config(second, operation);
          out.push_back(second);
        end
      end
    endfunction

    function void apply_event(rack_world world, event_t operation, ref rack_world out[$]);
      walk_result_t result;
      rack_world without;
      bit applied;
      if (operation.kind == EVENT_ACK) begin
        without = world.copy();
        result = world.connection.walk(operation.ack, 1);
        if (result.report_valid) world.reports.push_back(result.report);
        out.push_back(world);
        result = without.connection.walk(operation.ack, 0);
        if (result.any_lose) out.push_back(without);
      end else begin
        if (operation.request.kind) applied = world.connection.rewrite(operation.request.slot, operation.request.record);
        else applied = world.connection.append(operation.request.record);
        out.push_back(world);
      end
    endfunction

    function void unique_worlds(ref rack_world list[$]);
      rack_world kept[$];
      foreach (list[i]) begin
        bit found = 0;
        foreach (kept[k]) begin
          if (kept[k].same(list[i])) begin
            found = 1;
            break;
          end
        end
        if (!found) kept.push_back(list[i]);
      end
      list = kept;
    endfunction

    function void store(int conn, ref rack_world list[$]);
      unique_worlds(list);
      if (list.size() > largest) largest = list.size();
      if (list.size() > WORLD_LIMIT) begin
        fail($sformatf("conn %0d: %0d possible histories, the scoreboard gives up", conn, list.size()));
        list = list[0:WORLD_LIMIT - 1];
      end
      trackers[conn].worlds = list;
    endfunction

    function void run_events(int conn, event_t operations[$], ref rack_world out[$]);
      rack_world current[$];
      rack_world next[$];
      rack_world settled[$];
      foreach (trackers[conn].worlds[w]) current.push_back(trackers[conn].worlds[w].copy());
      foreach (operations[i]) begin
        next = {};
        foreach (current[w]) begin
          settled = {};
          settle(current[w], trackers[conn].floating, trackers[conn].operation, settled);
          foreach (settled[s]) apply_event(settled[s], operations[i], next);
        end
        unique_worlds(next);
        current = next;
      end
      foreach (current[w]) out.push_back(current[w]);
    endfunction

    // an ACK and an append of one connection that may be applied in either order
    function void either_order(ack_t ack, append_t request);
      event_t ack_event;
      event_t append_event;
      event_t order[$];
      rack_world out[$];
      ack_event = '0;
      ack_event.kind = EVENT_ACK;
      ack_event.ack = ack;
      append_event = '0;
      append_event.kind = EVENT_APPEND;
      append_event.request = request;
      order = '{ack_event, append_event};
      run_events(ack.conn, order, out);
      order = '{append_event, ack_event};
      run_events(ack.conn, order, out);
      store(ack.conn, out);
    endfunction

    // port events of one cycle; an ACK and an append of one connection in one cycle may go either way
    function void cycle_events(bit ack_taken, ack_t ack, bit append_taken, append_t request);
      event_t ack_event;
      event_t append_event;
      event_t order[$];
      rack_world out[$];
      ack_event = '0;
      ack_event.kind = EVENT_ACK;
      ack_event.ack = ack;
      append_event = '0;
      append_event.kind = EVENT_APPEND;
      append_event.request = request;
      if (ack_taken) walks++;
      if (ack_taken && append_taken && ack.conn == request.conn) begin
        either_order(ack, request);
        return;
      end
      if (ack_taken) begin
        order = '{ack_event};
        out = {};
        run_events(ack.conn, order, out);
        store(ack.conn, out);
      end
      if (append_taken) begin
        order = '{append_event};
        out = {};
        run_events(request.conn, order, out);
        store(request.conn, out);
      end
    endfunction

    function string describe(loss_t report);
      return $sformatf("head %0d mask %016h count %0d", report.head, report.mask, report.count);
    endfunction

    function string expectations(int conn);
      string text = "";
      foreach (trackers[conn].worlds[w]) begin
        rack_world world = trackers[conn].worlds[w];
        if (w >= 4) begin
          text = {text, " ..."};
          break;
        end
        if (world.reports.size() > 0) text = {text, " [", describe(world.reports[0]), "]"};
        else if (world.connection.pending) text = {text, " [rescan pending]"};
        else text = {text, " [none]"};
      end
      return text;
    endfunction

    function void report_seen(loss_t seen);
      rack_world survivors[$];
      rack_world settled[$];
      int conn = seen.conn;
      reports_checked++;
      foreach (trackers[conn].worlds[w]) begin
        settled = {};
        settle(trackers[conn].worlds[w].copy(), trackers[conn].floating, trackers[conn].operation, settled);
        foreach (settled[s]) begin
          if (settled[s].reports.size() > 0 && settled[s].reports[0] == seen) begin
            void'(settled[s].reports.pop_front());
            survivors.push_back(settled[s]);
          end
        end
      end
      if (survivors.size() == 0) begin
        fail($sformatf("loss report conn %0d: seen %s, expected%s", conn, describe(seen), expectations(conn)));
        return;
      end
      store(conn, survivors);
    endfunction

    // a connection-register access has left the register port
    function void config_issued(int conn, config_t operation);
      trackers[conn].floating = 1;
      trackers[conn].operation = operation;
      foreach (trackers[conn].worlds[w]) trackers[conn].worlds[w].placed = 0;
    endfunction

    function void config_done(int conn, bit [31:0] data, bit check_data);
      rack_world survivors[$];
      rack_world settled[$];
      read_expect_t expected;
      string seen_text;
      string wanted = "";
      foreach (trackers[conn].worlds[w]) begin
        settled = {};
        settle(trackers[conn].worlds[w].copy(), trackers[conn].floating, trackers[conn].operation, settled);
        foreach (settled[s]) begin
          if (!settled[s].placed) continue;
          if (!trackers[conn].operation.write) begin
            expected = settled[s].reads.pop_front();
            if (check_data && expected.known && expected.data != data) begin
              if (wanted.len() < 60) wanted = {wanted, $sformatf(" %08h", expected.data)};
              continue;
            end
          end
          survivors.push_back(settled[s]);
        end
      end
      trackers[conn].floating = 0;
      if (!trackers[conn].operation.write) reads_checked++;
      if (survivors.size() == 0) begin
        fail($sformatf("conn %0d register %0d read %08h, expected%s", conn, trackers[conn].operation.index, data, wanted));
        foreach (trackers[conn].worlds[w]) trackers[conn].worlds[w].placed = 1;
        return;
      end
      store(conn, survivors);
    endfunction

    // an access cut off by a core reset; the reset clears its effects anyway
    function void config_dropped(int conn);
      trackers[conn].floating = 0;
      foreach (trackers[conn].worlds[w]) trackers[conn].worlds[w].placed = 1;
    endfunction

    // histories in which the connection's rescan has not run, where the stimulus rules it out
    function void deferred(int conn);
      rack_world survivors[$];
      foreach (trackers[conn].worlds[w]) if (trackers[conn].worlds[w].connection.pending) survivors.push_back(trackers[conn].worlds[w]);
      if (survivors.size() == 0) begin
        fail($sformatf("conn %0d: no history leaves a loss deferred", conn));
        return;
      end
      store(conn, survivors);
    endfunction

    // nothing is in flight: every history must have delivered all it owed
    function void quiet(int conn);
      rack_world survivors[$];
      rack_world settled[$];
      foreach (trackers[conn].worlds[w]) begin
        settled = {};
        settle(trackers[conn].worlds[w].copy(), trackers[conn].floating, trackers[conn].operation, settled);
        foreach (settled[s]) begin
          if (settled[s].reports.size() == 0 && settled[s].reads.size() == 0 && !settled[s].connection.pending && settled[s].placed)
            survivors.push_back(settled[s]);
        end
      end
      if (survivors.size() == 0) begin
        fail($sformatf("conn %0d: loss report missing after the traffic stopped, expected%s", conn, expectations(conn)));
        foreach (trackers[conn].worlds[w]) begin
          trackers[conn].worlds[w].reports = {};
          trackers[conn].worlds[w].connection.pending = 0;
        end
        return;
      end
      store(conn, survivors);
    endfunction

    function void quiet_all();
      for (int c = 0; c < CONNECTIONS; c++) quiet(c);
    endfunction

    function void core_reset();
      foreach (trackers[c]) begin
        rack_world list[$];
        foreach (trackers[c].worlds[w]) begin
          rack_world world = trackers[c].worlds[w];
          world.connection.core_reset();
          world.reports = {};
          world.reads = {};
          world.placed = 1;
          list.push_back(world);
        end
        trackers[c].floating = 0;
        store(c, list);
      end
    endfunction

    // A write of MALFORMED clears the count in every history. The bench keeps
    // the slice's traffic away from the write, except in the cases that check
    // the count themselves, so no input is in flight.
    function void malformed_clear(int slice);
      for (int c = slice; c < CONNECTIONS; c += SLICES) begin
        foreach (trackers[c].worlds[w]) trackers[c].worlds[w].connection.malformed = 0;
      end
    endfunction

    // every value the slice's MALFORMED register may hold
    function bit malformed_possible(int slice, int value);
      bit possible[int];
      bit next[int];
      possible[0] = 1;
      for (int c = slice; c < CONNECTIONS; c += SLICES) begin
        bit counts[int];
        foreach (trackers[c].worlds[w]) counts[trackers[c].worlds[w].connection.malformed] = 1;
        next.delete();
        foreach (possible[total]) foreach (counts[extra]) next[total + extra] = 1;
        possible = next;
      end
      foreach (possible[total]) if (((total > 65535) ? 65535 : total) == value) return 1;
      return 0;
    endfunction

    function int malformed_expected(int slice);
      int total = 0;
      for (int c = slice; c < CONNECTIONS; c += SLICES) total += view(c).malformed;
      return (total > 65535) ? 65535 : total;
    endfunction

    function int outstanding_reports();
      int total = 0;
      foreach (trackers[c]) total += trackers[c].worlds[0].reports.size();
      return total;
    endfunction
  endclass

endpackage
