diff -ruN a/tb/rack_model.sv b/tb/rack_model.sv
--- a/tb/rack_model.sv
+++ b/tb/rack_model.sv
@@ -189,7 +189,7 @@
     // send time of the last applied append or rewrite; the design keeps its top 8 bits
     bit [28:0] newest;
 
-    // malformed inputs of this connection since the last core reset
+    // malformed inputs of this connection since the last core reset or clear of its slice
     int        malformed;
 
     function new(int index);
@@ -548,6 +548,11 @@
       scratch = 0;
     endfunction
 
+    // a write of MALFORMED, whatever its data and strobes
+    function void clear_malformed(int slice);
+      for (int c = slice; c < CONNECTIONS; c += SLICES) connections[c].malformed = 0;
+    endfunction
+
     function int slice_malformed(int slice);
       int total = 0;
       for (int c = slice; c < CONNECTIONS; c += SLICES) total += connections[c].malformed;
@@ -593,6 +598,7 @@
       case (target.kind)
         ADDRESS_SCRATCH:
           for (int b = 0; b < 4; b++) if (strobe[b]) scratch[8 * b +: 8] = data[8 * b +: 8];
+        ADDRESS_MALFORMED: clear_malformed(target.slice);
         ADDRESS_CONNECTION: connections[target.conn].write_register(target.index, data);
         ADDRESS_UNMAPPED: return RESP_DECERR;
         default: ;
diff -ruN a/tb/rack_scoreboard.sv b/tb/rack_scoreboard.sv
--- a/tb/rack_scoreboard.sv
+++ b/tb/rack_scoreboard.sv
@@ -71,6 +71,7 @@
     int walks;
     int largest;
     int quiet_errors;
+    int shown_errors = 30;
 
     function new();
       foreach (trackers[c]) begin
@@ -90,7 +91,7 @@
 
     function void fail(string text);
       errors++;
-      if (errors <= 30) $display("ERROR at %0.1f ns: %s", $realtime, text);
+      if (errors <= shown_errors) $display("ERROR at %0.1f ns: %s", $realtime, text);
     endfunction
 
     // the state the stimulus is built from
@@ -403,6 +404,15 @@
       end
     endfunction
 
+    // A write of MALFORMED clears the count in every history. The bench keeps
+    // the slice's traffic away from the write, except in the cases that check
+    // the count themselves, so no input is in flight.
+    function void malformed_clear(int slice);
+      for (int c = slice; c < CONNECTIONS; c += SLICES) begin
+        foreach (trackers[c].worlds[w]) trackers[c].worlds[w].connection.malformed = 0;
+      end
+    endfunction
+
     // every value the slice's MALFORMED register may hold
     function bit malformed_possible(int slice, int value);
       bit possible[int];
diff -ruN a/tb/rack_sequences.sv b/tb/rack_sequences.sv
--- a/tb/rack_sequences.sv
+++ b/tb/rack_sequences.sv
@@ -148,6 +148,8 @@
   bit           axi_skew = 0;
   int           axi_skew_edges = 0;
   bit           axi_skew_data = 0;
+  int           data_delay = 0;
+  bit           malformed_check = 1;
 
   function bit [1:0] expected_resp(bit [15:0] address);
     address_t target = decode(address);
@@ -208,11 +210,12 @@
         ADDRESS_SCRATCH:
           if (data !== scratch_model) sb.fail($sformatf("SCRATCH read %08h, expected %08h", data, scratch_model));
         ADDRESS_MALFORMED:
-          if (!sb.malformed_possible(target.slice, int'(data)) || data[31:16] != 0)
+          if (malformed_check && (!sb.malformed_possible(target.slice, int'(data)) || data[31:16] != 0))
             sb.fail($sformatf("slice %0d MALFORMED read %0d, expected %0d", target.slice, data, sb.malformed_expected(target.slice)));
         default: ;
       endcase
     end
+    if (axi_current.write && resp == RESP_OKAY && !axi_cut && target.kind == ADDRESS_MALFORMED) sb.malformed_clear(target.slice);
     note($sformatf("AXI %04h done %02b %08h", axi_current.address, resp, data));
     axi_data = data;
     axi_resp = resp;
@@ -237,13 +240,17 @@
     end else if (judging && (sample_bvalid || sample_rvalid)) begin
       sb.fail("AXI response with no access outstanding");
     end
+    if (judging && axi_state == AXI_RESPONSE && (axi_current.write ? sample_rvalid : sample_bvalid))
+      sb.fail($sformatf("%s response while a %s of %04h is outstanding", axi_current.write ? "read" : "write",
+                        axi_current.write ? "write" : "read", axi_current.address));
     if (axi_state == AXI_ADDRESS) begin
+      if (((pins.axil_awvalid && sample_awready) || (pins.axil_arvalid && sample_arready))
+          && slice_address(axi_current.address) && core_reset_held && core_reset_edges > 6)
+        sb.fail($sformatf("slice address %04h taken while the core is in reset", axi_current.address));
       if (pins.axil_awvalid && sample_awready) pins.axil_awvalid = 1'b0;
       if (pins.axil_wvalid && sample_wready) pins.axil_wvalid = 1'b0;
       if (pins.axil_arvalid && sample_arready) pins.axil_arvalid = 1'b0;
       if (!pins.axil_awvalid && !pins.axil_wvalid && !pins.axil_arvalid && axi_skew_edges == 0) begin
-        if (slice_address(axi_current.address) && core_reset_held && core_reset_edges > 6)
-          sb.fail($sformatf("slice access to %04h accepted while the core is in reset", axi_current.address));
         axi_state = AXI_RESPONSE;
         axi_wait_edges = 0;
         note($sformatf("AXI %s %04h issued", axi_current.write ? "write" : "read", axi_current.address));
@@ -280,6 +287,11 @@
           if (axi_skew_data) pins.axil_wvalid = 1'b0;
           else pins.axil_awvalid = 1'b0;
         end
+        if (data_delay > 0) begin
+          axi_skew_data = 1;
+          axi_skew_edges = data_delay;
+          pins.axil_wvalid = 1'b0;
+        end
       end else begin
         pins.axil_arvalid = 1'b1;
         pins.axil_araddr = axi_current.address;
@@ -1526,8 +1538,11 @@
     check_read(16'h0008);
     axi_write(16'h0000, 32'hFFFF_FFFF);
     axi_write(16'h0004, 32'hFFFF_FFFF);
-    axi_write(malformed_address(5), 32'h0);
     check_read(16'h0000);
+
+    // the two first-cycle inputs of slice 5 cleared
+    check_read(malformed_address(5));
+    axi_write(malformed_address(5), 32'h0);
     check_read(malformed_address(5));
     foreach (unmapped[i]) begin
       check_read(unmapped[i]);
@@ -2913,6 +2928,444 @@
     check_malformed_all();
   endtask
 
+  // MALFORMED clear
+
+  // Inputs of slice 0 for the same-cycle cases: an ACK below the snd_una of
+  // open connection 0 is malformed at the end of its walk, an ACK to closed
+  // connection 8 is dropped by the sequencer and an append to closed
+  // connection 16 by the append unit.
+  localparam int SOURCES = 3;
+  localparam int WALK_CONN = 0;
+  localparam int DROP_CONN = 8;
+  localparam int APPEND_CONN = 16;
+  localparam string SOURCE_NAMES[SOURCES] = '{"walk", "dropped ACK", "dropped append"};
+
+  // core cycles after the first AXI edge of a trial
+  localparam int TRIAL_ACCESS = 64;
+  localparam int TRIAL_SPAN = 128;
+
+  int same_cycle[SOURCES] = '{-1, -1, -1};
+
+  function void offer_input(int source);
+    ack_t ack = '0;
+    append_t request = '0;
+    case (source)
+      0: begin
+        ack = ack_from(sb.view(WALK_CONN), 0);
+        ack.cum_ack -= 1;
+        ack_fifo.push_back(ack);
+      end
+      1: begin
+        ack.conn = 8'(DROP_CONN);
+        ack.cum_ack = random_word();
+        ack_fifo.push_back(ack);
+      end
+      default: begin
+        request.conn = 8'(APPEND_CONN);
+        request.record.end_seq = random_word();
+        app_fifo.push_back(request);
+      end
+    endcase
+  endfunction
+
+  task read_count(int slice, output int count);
+    bit [31:0] data;
+    bit [1:0] resp;
+    axi_read(malformed_address(slice), data, resp);
+    count = int'(data);
+  endtask
+
+  // A read or write of slice 0's MALFORMED offered at an AXI edge, with each
+  // input offered at its own core cycle (-1 leaves it out). Gives the count
+  // before, what the access read and the count once all has landed.
+  task clear_trial(bit write, int offered[SOURCES], output int count_before, output int seen, output int count_after);
+    int ticket = -1;
+    flush();
+    edges(50);
+    read_count(0, count_before);
+
+    // cycle 0 is a rising clk_axil edge
+    do begin
+      @(posedge pins.clk_core);
+      #0.05;
+    end while (pins.clk_axil !== 1'b1);
+    for (int i = 0; i < TRIAL_SPAN; i++) begin
+      if (i == TRIAL_ACCESS) ticket = axi_start(write, malformed_address(0), random_word(), 4'(random_word()));
+      for (int s = 0; s < SOURCES; s++) if (offered[s] == i) offer_input(s);
+      @(posedge pins.clk_core);
+      #0.05;
+    end
+    axi_wait(ticket);
+    seen = int'(axi_data);
+
+    flush();
+    edges(200);
+    read_count(0, count_after);
+  endtask
+
+  // Moves one input until a read no longer sees it. At the first such cycle the
+  // input lands in the cycle in which the read samples the count, and a write
+  // offered at the same time takes effect in that cycle too.
+  task find_same_cycle(int source);
+    int offered[SOURCES] = same_cycle;
+    int low = 0;
+    int high = TRIAL_SPAN - 1;
+    int count_before;
+    int seen;
+    int count_after;
+    offered[source] = low;
+    clear_trial(0, offered, count_before, seen, count_after);
+    if (seen - count_before != 1) sb.fail($sformatf("%s offered at cycle %0d: a read saw %0d inputs, expected 1", SOURCE_NAMES[source], low, seen - count_before));
+    offered[source] = high;
+    clear_trial(0, offered, count_before, seen, count_after);
+    if (seen != count_before) sb.fail($sformatf("%s offered at cycle %0d: a read saw %0d inputs, expected 0", SOURCE_NAMES[source], high, seen - count_before));
+    while (high - low > 1) begin
+      offered[source] = (low + high) / 2;
+      clear_trial(0, offered, count_before, seen, count_after);
+      if (seen - count_before == 1) low = offered[source];
+      else high = offered[source];
+    end
+    same_cycle[source] = high;
+  endtask
+
+  // The inputs of the set, each at its cycle found above or one cycle to either side
+  task same_cycle_case(bit [SOURCES-1:0] set);
+    int offered[SOURCES];
+    int inputs = $countones(set);
+    int count_before;
+    int seen;
+    int count_after;
+    string name = "";
+    for (int s = 0; s < SOURCES; s++) begin
+      if (set[s]) name = {name, (name == "") ? "" : " + ", SOURCE_NAMES[s]};
+    end
+
+    // a read one cycle later than the inputs sees them all, one in their cycle none
+    for (int s = 0; s < SOURCES; s++) offered[s] = set[s] ? same_cycle[s] - 1 : -1;
+    clear_trial(0, offered, count_before, seen, count_after);
+    if (seen - count_before != inputs) sb.fail($sformatf("%s one cycle ahead of a read: the read saw %0d, expected %0d", name, seen - count_before, inputs));
+    for (int s = 0; s < SOURCES; s++) offered[s] = set[s] ? same_cycle[s] : -1;
+    clear_trial(0, offered, count_before, seen, count_after);
+    if (seen != count_before || count_after - count_before != inputs)
+      sb.fail($sformatf("%s in the cycle of a read: the read saw %0d and the count rose by %0d, expected 0 and %0d", name, seen - count_before, count_after - count_before, inputs));
+
+    // a clear in the same cycle wins, one a cycle ahead of the inputs leaves them counted
+    clear_trial(1, offered, count_before, seen, count_after);
+    if (count_after != 0) sb.fail($sformatf("%s in the cycle of a clear: count %0d afterwards, expected 0", name, count_after));
+    for (int s = 0; s < SOURCES; s++) offered[s] = set[s] ? same_cycle[s] + 1 : -1;
+    clear_trial(1, offered, count_before, seen, count_after);
+    if (count_after != inputs) sb.fail($sformatf("%s one cycle after a clear: count %0d afterwards, expected %0d", name, count_after, inputs));
+  endtask
+
+  // A clear of slice 5 around a core reset, then the ACK and append to
+  // unopened connection 77 of that slice in the first cycle after it.
+  //   0: the write is on its way, and the reset comes delay cycles after it was issued
+  //   1: the address is taken, and the data comes during the reset
+  //   2: the address is taken, and the data comes after the reset
+  //   3: the write is offered during the reset and taken once it ends
+  // Only cases 2 and 3 clear the two inputs of the first cycle.
+  int clears_cut = 0;
+
+  task clear_across_reset(int kind, int delay = 0);
+    int write;
+    flush();
+    if (kind != 3) begin
+      data_delay = (kind == 1) ? 12 : (kind == 2) ? 60 : 0;
+      write = axi_start(1, malformed_address(5), random_word(), 4'(random_word()));
+      if (kind == 0) wait_issued(write);
+      else while (axi_started <= write || pins.axil_awvalid === 1'b1) @(posedge pins.clk_core);
+      data_delay = 0;
+      edges(delay);
+    end
+    @(posedge pins.clk_core);
+    #0.15;
+    drop_stimulus();
+    pins.rst_n = 1'b0;
+    core_reset_held = 1;
+    core_reset_edges = 0;
+    if (kind < 2 && axi_state != AXI_IDLE) begin
+      axi_cut = 1;
+      axi_cut_may_complete = (kind == 0 && delay > 0);
+      axi_cut_data = '0;
+    end
+    sb.core_reset();
+    traffic_clear();
+    edges(8);
+    if (kind == 3) write = axi_start(1, malformed_address(5), random_word(), 4'(random_word()));
+    first_cycle_traffic();
+    edges(40);
+    pins.rst_n = 1'b1;
+    core_reset_held = 0;
+    wait_accepted();
+    axi_wait(write);
+    if (axi_resp == RESP_SLVERR) clears_cut++;
+    flush();
+    edges(150);
+    check_malformed_all();
+  endtask
+
+  // A write of MALFORMED cut by the AXI reset. The interface (Requests that
+  // meet) decides the outcome by what the port had taken when rst_axil_n fell:
+  // with no earlier slice access outstanding, a write whose address and data
+  // were both taken is applied, and one whose address or data was not taken is
+  // not. The access gets no response. The slice's connection CUT_CONN + slice
+  // is open, so the first access after the reset, a read of its SND_UNA, has
+  // data of its own; it must be taken at most 8 clk_axil cycles after
+  // rst_axil_n rises and wait for the late response of the cut write, and the
+  // count is read after it.
+  localparam int CUT_CONN = 200;
+  int cuts_tried = 0;
+  int cuts_taken = 0;
+
+  // ACKs to the closed connections 224 to 255 of the slice
+  task malformed_inputs(int slice, int inputs);
+    for (int i = 0; i < inputs; i++) begin
+      ack_t ack = '0;
+      ack.conn = 8'(224 + slice + 8 * (i % 4));
+      ack.cum_ack = random_word();
+      ack_fifo.push_back(ack);
+    end
+    flush();
+    edges(100);
+  endtask
+
+  // rst_axil_n falls; the master drops what it offered and its ready inputs,
+  // as its own reset would, and the access in flight ends without a response
+  function void axil_reset_start();
+    pins.rst_axil_n = 1'b0;
+    axil_reset_held = 1;
+    axil_reset_edges = 0;
+    pins.axil_awvalid = 1'b0;
+    pins.axil_wvalid = 1'b0;
+    pins.axil_arvalid = 1'b0;
+    pins.axil_bready = 1'b0;
+    pins.axil_rready = 1'b0;
+    hold_responses = 0;
+    data_delay = 0;
+    if (axi_state != AXI_IDLE) begin
+      address_t target = decode(axi_current.address);
+      if (target.kind == ADDRESS_CONNECTION) sb.config_dropped(target.conn);
+      axi_state = AXI_IDLE;
+      axi_finished++;
+    end
+    axi_skew_edges = 0;
+    axi_queue = {};
+    scratch_model = 0;
+  endfunction
+
+  // rst_axil_n rises after hold rising clk_axil edges, with the access of
+  // the ticket offered from that moment; it must be taken in time
+  task axil_release_with(int ticket, int hold, string name);
+    repeat (hold) @(posedge pins.clk_axil);
+    #0.15;
+    pins.rst_axil_n = 1'b1;
+    axil_reset_held = 0;
+    axil_release_cycle = cycle;
+    axi_drive();
+    axi_wait(ticket);
+    if (last_issue_cycle - axil_release_cycle > 2 * 9)
+      sb.fail($sformatf("%s: first access taken %0d core cycles after rst_axil_n rose", name, last_issue_cycle - axil_release_cycle));
+  endtask
+
+  // kind 0: address and data offered together; kind 1: the data 6 edges after
+  // the address. rst_axil_n falls 0.15 ns after the edge_count-th rising
+  // clk_axil edge after the master offered the write, and the reset is held
+  // for 3 or 30 edges.
+  task malformed_cut(int kind, int edge_count, output bit response_offered, output bit data_taken);
+    int slice = (edge_count + 3 * kind) % SLICES;
+    int hold = (edge_count % 2) ? 3 : 30;
+    int count_before;
+    int count_after;
+    int expected;
+    int ticket;
+    bit address_taken;
+    bit [31:0] una = sb.view(CUT_CONN + slice).snd_una;
+    string name;
+    flush();
+    malformed_inputs(slice, 1 + edge_count % 3);
+    read_count(slice, count_before);
+    hold_responses = 1;
+    data_delay = kind ? 6 : 0;
+    ticket = axi_start(1, malformed_address(slice), random_word(), 4'(random_word()));
+    while (axi_started <= ticket) begin
+      @(posedge pins.clk_axil);
+      #0.15;
+    end
+    data_delay = 0;
+    repeat (edge_count) begin
+      @(posedge pins.clk_axil);
+      #0.15;
+    end
+    address_taken = (axi_state == AXI_RESPONSE) || (axi_state == AXI_ADDRESS && pins.axil_awvalid !== 1'b1);
+    data_taken = (axi_state == AXI_RESPONSE) || (axi_state == AXI_ADDRESS && pins.axil_wvalid !== 1'b1 && axi_skew_edges == 0);
+    response_offered = (pins.axil_bvalid === 1'b1);
+    name = $sformatf("MALFORMED write of slice %0d cut by the AXI reset %0d clk_axil edges after it was offered (address %s, data %s%s)",
+                     slice, edge_count, address_taken ? string'("taken") : string'("not taken"),
+                     data_taken ? string'("taken") : string'("not taken"), response_offered ? string'(", response offered") : string'(""));
+    axil_reset_start();
+    cuts_tried++;
+    expected = count_before;
+    if (address_taken && data_taken) begin
+      cuts_taken++;
+      expected = 0;
+      sb.malformed_clear(slice);
+    end
+    note(name);
+    axil_release_with(axi_start(0, connection_address(CUT_CONN + slice, REG_SND_UNA)), hold, name);
+    if (axi_resp !== RESP_OKAY || axi_data !== una)
+      sb.fail($sformatf("%s: first access read SND_UNA %08h with response %02b, expected %08h", name, axi_data, axi_resp, una));
+    read_count(slice, count_after);
+    if (count_after != expected) sb.fail($sformatf("%s: count %0d afterwards, expected %0d", name, count_after, expected));
+    $display("%s: count %0d before, %0d afterwards", name, count_before, count_after);
+  endtask
+
+  // A write of MALFORMED offered from the first moment after an AXI reset
+  // ends: after a long reset, and after a short one that cut a slice read, so
+  // that the write also waits for the read's late response. It clears the count.
+  task malformed_first_cycle(bit short_reset);
+    int slice = short_reset ? 6 : 7;
+    int count_before;
+    int count_after;
+    int ticket;
+    int taken_cycles;
+    int response_cycles;
+    string name = $sformatf("MALFORMED write of slice %0d in the first cycle after a %s AXI reset", slice,
+                            short_reset ? string'("short") : string'("long"));
+    flush();
+    malformed_inputs(slice, 2);
+    read_count(slice, count_before);
+    if (short_reset) begin
+      // the read waits behind walks of its connection, so that its late
+      // response is still due when the write is offered
+      queue_records(CUT_CONN + 1, 32, tick_now(), 1);
+      flush();
+      edges(200);
+      for (int i = 0; i < 24; i++) ack_fifo.push_back(ack_from(sb.view(CUT_CONN + 1), 0));
+      edges(4);
+      ticket = axi_start(0, connection_address(CUT_CONN + 1, REG_SND_UNA));
+      wait_issued(ticket);
+    end
+    @(posedge pins.clk_axil);
+    #0.15;
+    axil_reset_start();
+    ticket = axi_start(1, malformed_address(slice), random_word(), 4'(random_word()));
+    axil_release_with(ticket, short_reset ? 3 : 30, name);
+    taken_cycles = int'(last_issue_cycle - axil_release_cycle);
+    response_cycles = int'(cycle - last_issue_cycle);
+    if (axi_resp !== RESP_OKAY) sb.fail($sformatf("%s: response %02b", name, axi_resp));
+    read_count(slice, count_after);
+    if (count_before == 0 || count_after != 0) sb.fail($sformatf("%s: count %0d afterwards, expected 0 from %0d", name, count_after, count_before));
+    $display("%s: count %0d before, %0d afterwards, taken %0d and answered %0d core cycles after rst_axil_n rose", name,
+             count_before, count_after, taken_cycles, taken_cycles + response_cycles);
+  endtask
+
+  task test_malformed_clear();
+    int count_before;
+    int seen;
+    int count_after;
+    ack_t ack;
+    append_t request;
+    watchdog_us = 320.0;
+
+    // slice 2 is saturated: any write clears it, and counting starts again from 0
+    check_read(malformed_address(2));
+    axi_write(malformed_address(2), 32'hFFFF_FFFF, 4'b0000);
+    check_read(malformed_address(2));
+    check_read(malformed_address(2));
+    ack = '0;
+    ack.conn = 8'd250;
+    ack_fifo.push_back(ack);
+    flush();
+    edges(100);
+    check_read(malformed_address(2));
+    request = '0;
+    request.conn = 8'd242;
+    app_fifo.push_back(request);
+    ack.conn = 8'd234;
+    ack_fifo.push_back(ack);
+    flush();
+    edges(100);
+    check_read(malformed_address(2));
+
+    // a clear of one slice leaves the other seven
+    for (int s = 0; s < SLICES; s++) begin
+      for (int t = 0; t < SLICES; t++) begin
+        ack = '0;
+        ack.conn = 8'(224 + t + 8 * (s % 4));
+        ack.cum_ack = random_word();
+        ack_fifo.push_back(ack);
+      end
+      flush();
+      edges(100);
+      axi_write(malformed_address(s), random_word(), 4'(random_word()));
+      check_malformed_all();
+    end
+
+    // writes and reads of the other slice registers leave the count
+    for (int s = 0; s < SLICES; s++) begin
+      int conn = 40 + s;
+      axi_write(connection_address(conn, REG_SND_UNA), random_word());
+      axi_write(connection_address(conn, REG_REORDER), random_word());
+      axi_write(connection_address(conn, REG_RACK), random_word());
+      axi_write(connection_address(conn, REG_RING), random_word());
+      check_connection(conn);
+    end
+    check_malformed_all();
+    check_malformed_all();
+
+    // same-cycle cases on slice 0, which check their own counts
+    open_connection(WALK_CONN, random_word(), 0);
+    queue_records(WALK_CONN, 8, tick_now(), 1);
+    settle();
+    malformed_check = 0;
+    for (int source = 0; source < SOURCES; source++) find_same_cycle(source);
+    $display("inputs in the cycle of an access offered at cycle %0d: walk %0d, dropped ACK %0d, dropped append %0d",
+             TRIAL_ACCESS, same_cycle[0], same_cycle[1], same_cycle[2]);
+    same_cycle_case(3'b001);
+    same_cycle_case(3'b010);
+    same_cycle_case(3'b100);
+    same_cycle_case(3'b110);
+    same_cycle_case(3'b111);
+    axi_write(malformed_address(0), 32'h0);
+    malformed_check = 1;
+    check_read(malformed_address(0));
+
+    // a clear in the cycle of three inputs at saturation
+    saturate_malformed(0);
+    malformed_check = 0;
+    clear_trial(1, same_cycle, count_before, seen, count_after);
+    if (count_before != 65535 || count_after != 0) sb.fail($sformatf("clear with three inputs at %0d: count %0d afterwards, expected 0 from 65535", count_before, count_after));
+    malformed_check = 1;
+    check_read(malformed_address(0));
+
+    // core resets
+    for (int delay = 0; delay < 16; delay++) clear_across_reset(0, delay);
+    $display("core resets cut off %0d of 16 clears on their way", clears_cut);
+    if (clears_cut == 0 || clears_cut == 16) sb.fail($sformatf("core resets cut off %0d of 16 clears on their way, expected some but not all", clears_cut));
+    clear_across_reset(1);
+    clear_across_reset(2);
+    clear_across_reset(3);
+
+    // AXI resets
+    for (int s = 0; s < SLICES; s++) open_connection(CUT_CONN + s, random_word(), 0);
+    for (int kind = 0; kind < 2; kind++) begin
+      bit response_offered = 0;
+      bit data_taken = 0;
+      for (int edge_count = 1; edge_count < 64; edge_count++) begin
+        malformed_cut(kind, edge_count, response_offered, data_taken);
+        if (kind == 0 ? response_offered : data_taken) break;
+      end
+      if (!(kind == 0 ? response_offered : data_taken))
+        sb.fail($sformatf("MALFORMED write, %s: no %s within 63 clk_axil edges",
+                          kind ? string'("data late") : string'("data with the address"),
+                          kind ? string'("data handshake") : string'("response")));
+    end
+    $display("AXI resets cut %0d MALFORMED writes, %0d of them after the port had taken the address and data", cuts_tried, cuts_taken);
+    malformed_first_cycle(0);
+    malformed_first_cycle(1);
+    check_malformed_all();
+  endtask
+
   function new(virtual rack_bench_pins bench_pins, real period);
     pins = bench_pins;
     period_ns = period;
@@ -2938,6 +3391,7 @@
   task run();
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     verbose = $test$plusargs("verbose");
+    void'($value$plusargs("shown_errors=%d", sb.shown_errors));
     if ($value$plusargs("seed=%d", random_state)) random_state = random_state * 32'h9E37_79B9 + 32'h1234_5678;
     $display("test %s", test_name);
     fork
@@ -2951,6 +3405,10 @@
       "walks": test_walks();
       "rewrite": test_rewrite();
       "malformed": test_malformed();
+      "malformed_clear": begin
+        test_malformed();
+        test_malformed_clear();
+      end
       "backpressure": test_backpressure();
       "dsack": test_dsack();
       "ageing": test_ageing();
