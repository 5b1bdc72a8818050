diff --git a/tb/d2d_tb.sv b/tb/d2d_tb.sv
index 1339e28..36e0d26 100644
--- a/tb/d2d_tb.sv
+++ b/tb/d2d_tb.sv
@@ -307,9 +307,11 @@ module d2d_tb;
   bit     tx_block_check [4];
   bit     rx_block_check [4];
   longint lossable_until [4];
+  int     delivered_base [4];    // flits delivered before the current run of the list
 
   initial begin
     for (int m = 0; m < 4; m++) begin
+      delivered_base[m] = 0;
       tx_on[m] = 0;
       tx_gap[m] = 0;
       tx_beat[m] = -1;
@@ -511,6 +513,7 @@ module d2d_tb;
   int     latency_max;
   int     latency_count;
   longint locked_gap_min;            // partner's LOCKED at the rx pins to a DATA flit's beat 0
+  longint data_starts [4][$];       // beat 0 of each DATA flit of module m, also one cut off on the lanes
 
   initial begin
     latency_max = -1;
@@ -560,6 +563,8 @@ module d2d_tb;
             $display("TRACE cycle %0d module %0d flit: seq %0d ack %0d flags %h byte3 %h bytes 4-7 %h", cycle - 7, m,
                      flit[7:0], flit[15:8], flit[23:16], flit[31:24], flit[63:32]);
           first_beat = cycle - 7;
+          if (flit[8*2 +: 2] == TYPE_DATA && payload_marked(flit) && payload_stream(flit) == m)
+            data_starts[m].push_back(first_beat);
           if (flit[8*2 + 4]) begin
             last_ack[m] = flit[15:8];
             ack_known[m] = 1;
@@ -620,9 +625,12 @@ module d2d_tb;
             last_was_replay[m] = 0;
           end
         end else begin
-          if (trace_flits && !$isunknown(flit) && flit[8*2 +: 2] == TYPE_DATA && payload_marked(flit) && payload_stream(flit) == m)
-            $display("TRACE cycle %0d module %0d DATA flit %0d seq %0d with CRC0 %0d CRC1 %0d", cycle - 7, m,
-                     payload_serial(flit), flit[7:0], crc.check_half(flit, 0), crc.check_half(flit, 1));
+          if (!$isunknown(flit) && flit[8*2 +: 2] == TYPE_DATA && payload_marked(flit) && payload_stream(flit) == m) begin
+            data_starts[m].push_back(cycle - 7);
+            if (trace_flits)
+              $display("TRACE cycle %0d module %0d DATA flit %0d seq %0d with CRC0 %0d CRC1 %0d", cycle - 7, m,
+                       payload_serial(flit), flit[7:0], crc.check_half(flit, 0), crc.check_half(flit, 1));
+          end
           monitor_framed[m] = 0;
         end
       end
@@ -1153,9 +1161,9 @@ module d2d_tb;
   endtask
 
   task automatic require_traffic(int s, int minimum, string what);
-    if (streams[s].delivered < minimum)
+    if (streams[s].delivered - delivered_base[s] < minimum)
       log.fail(cycle, $sformatf("%s: %s delivered %0d flits, at least %0d expected", what, streams[s].name,
-                                streams[s].delivered, minimum));
+                                streams[s].delivered - delivered_base[s], minimum));
   endtask
 
   task automatic end_traffic(int timeout, string what);
@@ -3262,14 +3270,513 @@ module d2d_tb;
   endtask
 
 
-  // RUN SELECTION
+  // RETRAIN IN THE LANE TEST
+  // Every cycle of these cases is taken from the pins. A LINK_CTRL write
+  // whose address phase is in cycle A shows the bit to the partition from
+  // A + RETRAIN_BIT_CYCLES. A retrain taken in cycle t puts RETRAIN on
+  // phy<m>_sb_tx in t + TAKEN_TO_PIN. A message on phy<m>_sb_rx in cycle q
+  // holds its flag in the state machine from q + PIN_TO_FLAG (3 cycles
+  // through the top, 1 to register the message, 1 for the flag), so the
+  // TEST_WAIT cycle that acts on the partner's TEST_DONE is q + PIN_TO_FLAG.
+  // A RETRAIN taken there starts LANE_TEST in q + PIN_TO_FLAG, and an own
+  // retrain taken in t starts it in t + 1. TEST_DONE is sent in cycle 163 of
+  // LANE_TEST and reaches phy<m>_sb_tx TAKEN_TO_PIN cycles later.
+  localparam int RETRAIN_BIT_CYCLES = MODULE_WRITE_CYCLE + 1;
+  localparam int TAKEN_TO_PIN = 4;
+  localparam int PIN_TO_FLAG = 5;
+  localparam int LANE_TEST_TO_DONE = 163 + TAKEN_TO_PIN;
+  localparam int RETRAIN_BOUND = 2048;
+  localparam int READ_SPAN = 12;          // cycles a module register read holds the AHB, with margin
+  localparam int STATE_ACTIVE = 7;
+
+  typedef struct {
+    longint      cycle;
+    int          module_index;
+    bit          received;
+    logic [63:0] data;
+  } message_t;
+
+  typedef struct {
+    longint cycle;
+    string  text;
+  } trace_line_t;
+
+  string       trace_case;                // empty while no case is traced
+  int          trace_pair;
+  message_t    case_messages [$];
+  trace_line_t trace_lines [$];           // in cycle order, printed at the end of the case
+  int          traced_state [4];          // last LINK_STATUS[3:0] read, -1 before the first
+  longint      traced_cycle [4];          // cycle whose state that read returned
+
   initial begin
-    core_rst_n = 1'b0;
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    $display("INFO test=%s period %0.3f ns", test_name, period_ns);
-    wait_cycles(4);
-    case (test_name)
+    trace_case = "";
+    trace_pair = 0;
+  end
+
+  // String literals of different lengths in one conditional expression are
+  // padded by some simulators, so each name is returned on its own.
+  function automatic string message_name(logic [63:0] message);
+    string name;
+    case (message[63:56])
+      SB_LINK_RESET: begin
+        name = "LINK_RESET request";
+        if (message[8])
+          name = "LINK_RESET reply";
+        return name;
+      end
+      SB_RETRAIN: return "RETRAIN";
+      SB_TEST_DONE: begin
+        name = $sformatf("TEST_DONE map %h", message[19:0]);
+        if (message[20])
+          name = {name, " unrepairable"};
+        return name;
+      end
+      SB_DESKEW_DONE: return "DESKEW_DONE";
+      SB_LOCKED: return "LOCKED";
+      SB_SLEEP_REQ: return "SLEEP_REQ";
+      SB_SLEEP_ACK: return "SLEEP_ACK";
+      SB_SLEEP_NAK: return "SLEEP_NAK";
+      SB_WAKE_REQ: return "WAKE_REQ";
+      SB_WAKE_ACK: return "WAKE_ACK";
+      default: return $sformatf("opcode %h", message[63:56]);
+    endcase
+  endfunction
+
+  function automatic string state_name(int code);
+    case (code)
+      0: return "RESET";
+      1: return "LANE_TEST";
+      2: return "TEST_WAIT";
+      3: return "DESKEW";
+      4: return "DESKEW_WAIT";
+      5: return "FRAME_LOCK";
+      6: return "LOCK_WAIT";
+      7: return "ACTIVE";
+      8: return "PARK";
+      default: return $sformatf("code %0d", code);
+    endcase
+  endfunction
+
+  // Lines reach the trace out of order, because a register read returns an
+  // earlier cycle's state and a retrain is known only from its message.
+  function automatic void trace_note(longint at, string text);
+    trace_line_t line;
+    int i;
+    line.cycle = at;
+    line.text = text;
+    i = trace_lines.size();
+    while (i > 0 && trace_lines[i - 1].cycle > at)
+      i--;
+    trace_lines.insert(i, line);
+  endfunction
+
+  task automatic trace_flush();
+    foreach (trace_lines[i])
+      $display("RETRAIN_TRACE %s: cycle %0d %s", trace_case, trace_lines[i].cycle, trace_lines[i].text);
+    trace_lines.delete();
+  endtask
+
+  // Sideband messages of the traced pair, sent and received
+  always @(posedge clk)
+    if (trace_case != "" && core_rst_n)
+      for (int m = 2 * trace_pair; m < 2 * trace_pair + 2; m++)
+        for (int direction = 0; direction < 2; direction++)
+          if ((direction == 1 ? phy_sb_rx_valid[m] : phy_sb_tx_valid[m]) === 1'b1) begin
+            message_t message;
+            string verb;
+            verb = "sent";
+            if (direction == 1)
+              verb = "received";
+            message.cycle = cycle;
+            message.module_index = m;
+            message.received = direction == 1;
+            message.data = direction == 1 ? phy_sb_rx_data[m] : phy_sb_tx_data[m];
+            case_messages.push_back(message);
+            trace_note(cycle, $sformatf("module %0d %s %s", m, verb, message_name(message.data)));
+          end
+
+  // First message with the opcode that module m sent (or received) in cycles
+  // first to last, -1 if none
+  function automatic longint message_cycle(int m, bit received, logic [7:0] opcode, longint first, longint last);
+    foreach (case_messages[i])
+      if (case_messages[i].module_index == m && case_messages[i].received == received
+          && case_messages[i].data[63:56] == opcode && case_messages[i].cycle >= first
+          && case_messages[i].cycle <= last)
+        return case_messages[i].cycle;
+    return -1;
+  endfunction
+
+  function automatic int message_count(int m, bit received, logic [7:0] opcode, longint first, longint last);
+    int count;
+    count = 0;
+    foreach (case_messages[i])
+      if (case_messages[i].module_index == m && case_messages[i].received == received
+          && case_messages[i].data[63:56] == opcode && case_messages[i].cycle >= first
+          && case_messages[i].cycle <= last)
+        count++;
+    return count;
+  endfunction
+
+  task automatic trace_state(int m);
+    logic [31:0] data;
+    reg_read(module_reg(m, LINK_STATUS), data);
+    traced_cycle[m] = ahb_ops[0].address_cycle + MODULE_READ_CYCLE;
+    if (int'(data[3:0]) != traced_state[m])
+      trace_note(traced_cycle[m], $sformatf("module %0d LINK_STATUS %s", m, state_name(int'(data[3:0]))));
+    traced_state[m] = int'(data[3:0]);
+  endtask
+
+  // Reads LINK_STATUS of both ends in turn while a read still ends before
+  // cycle last
+  task automatic trace_pair_until(longint last);
+    int m;
+    m = 2 * trace_pair;
+    while (cycle + READ_SPAN < last) begin
+      trace_state(m);
+      m = m ^ 1;
+    end
+  endtask
+
+  // Sets LINK_CTRL[0] of module first_module, and then of second_module
+  // unless it is -1, back to back with the first address phase in cycle first
+  task automatic retrain_writes(int first_module, int second_module, longint first, output longint address [2]);
+    int modules [2];
+    int count;
+    modules[0] = first_module;
+    modules[1] = second_module;
+    count = second_module < 0 ? 1 : 2;
+    trace_pair_until(first);
+    while (cycle < first)
+      @(negedge clk);
+    ahb_count = 0;
+    for (int i = 0; i < count; i++)
+      ahb_queue(1, module_reg(modules[i], LINK_CTRL), 32'h0801);
+    ahb_run();
+    ahb_check("retrain write");
+    address[1] = -1;
+    for (int i = 0; i < count; i++) begin
+      address[i] = ahb_ops[i].address_cycle;
+      trace_note(address[i], $sformatf("module %0d LINK_CTRL[0] written, bit set from cycle %0d", modules[i],
+                                       address[i] + RETRAIN_BIT_CYCLES));
+    end
+    if (address[0] != first)
+      log.fail(cycle, $sformatf("retrain_in_lane_test %s: LINK_CTRL write to module %0d in cycle %0d, planned for %0d",
+                                trace_case, first_module, address[0], first));
+  endtask
+
+  // Cycle in which module m took the retrain written with its address phase
+  // in cycle address, from its RETRAIN on phy<m>_sb_tx, -1 if none was sent
+  task automatic retrain_taken_cycle(int m, longint address, output longint taken);
+    longint seen;
+    wait_sideband(m, SB_RETRAIN, address + RETRAIN_BIT_CYCLES + TAKEN_TO_PIN, 600, seen);
+    taken = seen < 0 ? -1 : seen - TAKEN_TO_PIN;
+    if (taken < 0)
+      log.fail(cycle, $sformatf("retrain_in_lane_test %s: module %0d sent no RETRAIN after its LINK_CTRL write", trace_case, m));
+    else
+      trace_note(taken, $sformatf("module %0d takes the retrain", m));
+  endtask
+
+  // Module m must have taken its retrain in cycle taken in LANE_TEST or in
+  // TEST_WAIT, with or without its partner's TEST_DONE, as the messages
+  // since the start of its lane test show.
+  task automatic check_retrain_state(int m, longint taken, longint lane_test_start, bit in_test_wait, bit partner_done);
+    longint own_done;
+    longint heard;
+    own_done = message_cycle(m, 0, SB_TEST_DONE, lane_test_start, taken + TAKEN_TO_PIN);
+    heard = message_cycle(m, 1, SB_TEST_DONE, lane_test_start, taken - PIN_TO_FLAG + 1);
+    if (taken < 0)
+      return;
+    if (!in_test_wait && own_done >= 0)
+      log.fail(cycle, $sformatf("retrain_in_lane_test %s: module %0d sent TEST_DONE in cycle %0d, so its retrain in %0d was not in LANE_TEST",
+                                trace_case, m, own_done, taken));
+    if (in_test_wait && (own_done < 0 || own_done > taken))
+      log.fail(cycle, $sformatf("retrain_in_lane_test %s: module %0d was not in TEST_WAIT at its retrain in cycle %0d",
+                                trace_case, m, taken));
+    if (partner_done && (heard < 0 || heard > taken - PIN_TO_FLAG))
+      log.fail(cycle, $sformatf("retrain_in_lane_test %s: module %0d had no TEST_DONE from its partner at its retrain in cycle %0d",
+                                trace_case, m, taken));
+    if (!partner_done && heard >= 0)
+      log.fail(cycle, $sformatf("retrain_in_lane_test %s: module %0d had its partner's TEST_DONE (cycle %0d) at its retrain in cycle %0d",
+                                trace_case, m, heard, taken));
+  endtask
+
+  // A DATA flit of module m on its lanes in cycle at. It is in the window
+  // then, because no ack can come back within the flit.
+  function automatic bit data_on_lanes(int m, longint at);
+    foreach (data_starts[m][i])
+      if (data_starts[m][i] <= at && data_starts[m][i] > at - 8)
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic string retrain_case_name(int kind);
+    case (kind)
+      0: return "a";
+      1: return "b";
+      2: return "c";
+      3: return "d (LANE_TEST end first)";
+      default: return "d (TEST_WAIT end first)";
+    endcase
+  endfunction
+
+  // One case on one pair: near is the end that retrains, far its partner.
+  // Each case enters the lane test by a software retrain of near from
+  // ACTIVE, so near leads far by one message (latency + 8 cycles).
+  //  a  Near retrains 120 cycles into its lane test, which puts it behind
+  //     far, and again 140 cycles into the new one. Far is then in TEST_WAIT
+  //     and its TEST_DONE has reached near. Far takes near's second RETRAIN
+  //     there and tests again, without a RETRAIN of its own.
+  //  b  Near is in TEST_WAIT and retrains in the cycle that acts on far's
+  //     TEST_DONE. The write is placed from far's TEST_DONE on phy<far>_sb_tx,
+  //     which sets near's flag latency + PIN_TO_FLAG cycles later. Far has
+  //     moved on to DESKEW and takes near's RETRAIN there.
+  //  c  Near retrains 60 cycles into its lane test, with far in LANE_TEST,
+  //     which ignores the RETRAIN and finishes its first lane test.
+  //  d  As a, with both ends written back to back, near first and then far
+  //     first. Near is in LANE_TEST with far's TEST_DONE, far in TEST_WAIT
+  //     without near's. The two modules share the AHB port, so the retrains
+  //     are taken one register access apart and not in the same cycle. That
+  //     is less than one message, so the RETRAINs cross, each end takes its
+  //     own before it hears the other's and ignores the other's in LANE_TEST.
+  task automatic retrain_case(int pair, int kind);
+    int latency;
+    int near;
+    int far;
+    bit [3:0] mask;
+    string what;
+    int retrains_before [2];
+    int retrains_after [2];
+    int expected [2];
+    longint leave [2];
+    longint start_cycle;
+    int delivered_before [2];
+    longint address [2];
+    longint entry;
+    longint staging;
+    longint taken;
+    longint taken_far;
+    longint first_taken;
+    longint both_active;
+    longint far_done;
+    longint start;
+    longint received;
+    longint lane_test_start [2];
+
+    latency = sideband_latency[2 * pair];
+    near = pair == 0 ? 0 : 3;
+    far = near ^ 1;
+    mask = 4'(3 << 2 * pair);
+    what = $sformatf("case %s, %0d-cycle sideband", retrain_case_name(kind), latency);
+    wait_cycles(200);
+    counter(near, RETRAINS, retrains_before[0]);
+    counter(far, RETRAINS, retrains_before[1]);
+    case_messages.delete();
+    trace_lines.delete();
+    start_cycle = cycle;
+    trace_case = what;
+    trace_pair = pair;
+    traced_state[near] = -1;
+    traced_state[far] = -1;
+    trace_note(cycle, $sformatf("module %0d retrains, module %0d is its partner", near, far));
+
+    // Lane test from ACTIVE. Far leaves ACTIVE as it takes near's RETRAIN.
+    retrain_writes(near, -1, cycle + 2 * READ_SPAN, address);
+    retrain_taken_cycle(near, address[0], entry);
+    wait_cycles(40);
+    leave[0] = entry;
+    leave[1] = message_cycle(far, 1, SB_RETRAIN, entry, cycle) + PIN_TO_FLAG - 1;
+    for (int i = 0; i < 2; i++)
+      if (!data_on_lanes(i == 0 ? near : far, leave[i]))
+        log.fail(cycle, $sformatf("retrain_in_lane_test %s: module %0d sent no DATA flit in the slot it left ACTIVE (cycle %0d), so its window may have been empty",
+                                  what, i == 0 ? near : far, leave[i]));
+    taken = -1;
+    taken_far = -1;
+    case (kind)
+      0, 3, 4: begin
+        retrain_writes(near, -1, entry + 120 - RETRAIN_BIT_CYCLES, address);
+        retrain_taken_cycle(near, address[0], staging);
+        if (kind == 0) begin
+          retrain_writes(near, -1, staging + 140 - RETRAIN_BIT_CYCLES, address);
+          retrain_taken_cycle(near, address[0], taken);
+        end else if (kind == 3) begin
+          retrain_writes(near, far, staging + 130 - RETRAIN_BIT_CYCLES, address);
+          retrain_taken_cycle(near, address[0], taken);
+          retrain_taken_cycle(far, address[1], taken_far);
+        end else begin
+          retrain_writes(far, near, staging + 130 - RETRAIN_BIT_CYCLES, address);
+          retrain_taken_cycle(far, address[0], taken_far);
+          retrain_taken_cycle(near, address[1], taken);
+        end
+        check_retrain_state(near, taken, staging, 0, 1);
+        if (kind != 0) begin
+          check_retrain_state(far, taken_far, entry, 1, 0);
+          if (taken_far - taken >= latency + 8 || taken - taken_far >= latency + 8)
+            log.fail(cycle, $sformatf("retrain_in_lane_test %s: retrains taken in cycles %0d and %0d did not cross", what,
+                                      taken, taken_far));
+        end
+      end
+      1: begin
+        start = cycle;
+        while (message_cycle(near, 0, SB_TEST_DONE, entry, cycle) < 0 && cycle - start < 1000)
+          trace_pair_until(cycle + READ_SPAN + 1);
+        while (message_cycle(far, 0, SB_TEST_DONE, entry, cycle) < 0 && cycle - start < 1000)
+          @(negedge clk);
+        far_done = message_cycle(far, 0, SB_TEST_DONE, entry, cycle);
+        retrain_writes(near, -1, far_done + latency + PIN_TO_FLAG - RETRAIN_BIT_CYCLES, address);
+        retrain_taken_cycle(near, address[0], taken);
+        check_retrain_state(near, taken, entry, 1, 1);
+        if (taken >= 0 && taken != message_cycle(near, 1, SB_TEST_DONE, entry, taken) + PIN_TO_FLAG)
+          log.fail(cycle, $sformatf("retrain_in_lane_test %s: module %0d took its retrain in cycle %0d, not in the cycle that acts on its partner's TEST_DONE",
+                                    what, near, taken));
+      end
+      default: begin
+        retrain_writes(near, -1, entry + 60 - RETRAIN_BIT_CYCLES, address);
+        retrain_taken_cycle(near, address[0], taken);
+        check_retrain_state(near, taken, entry, 0, 0);
+        if (taken >= 0 && message_cycle(far, 1, SB_RETRAIN, entry, taken - PIN_TO_FLAG) < 0)
+          log.fail(cycle, $sformatf("retrain_in_lane_test %s: module %0d was not yet in LANE_TEST at its partner's retrain",
+                                    what, far));
+      end
+    endcase
+
+    // Both ends ACTIVE within the bound
+    first_taken = taken;
+    if (taken_far >= 0 && (first_taken < 0 || taken_far < first_taken))
+      first_taken = taken_far;
+    both_active = -1;
+    while (first_taken >= 0 && both_active < 0 && cycle < first_taken + RETRAIN_BOUND + READ_SPAN) begin
+      trace_state(near);
+      trace_state(far);
+      if (traced_state[near] == STATE_ACTIVE && traced_state[far] == STATE_ACTIVE)
+        both_active = traced_cycle[near] > traced_cycle[far] ? traced_cycle[near] : traced_cycle[far];
+    end
+    delivered_before[0] = streams[near].delivered;
+    delivered_before[1] = streams[far].delivered;
+    if (both_active >= 0 && both_active - first_taken <= RETRAIN_BOUND) begin
+      $display("RETRAIN_RESULT %s: both ACTIVE by cycle %0d, %0d cycles after the retrain in cycle %0d", what, both_active,
+               both_active - first_taken, first_taken);
+    end else begin
+      $display("RETRAIN_RESULT %s: not both ACTIVE within %0d cycles of the retrain in cycle %0d (module %0d %s, module %0d %s)",
+               what, RETRAIN_BOUND, first_taken, near, state_name(traced_state[near]), far, state_name(traced_state[far]));
+      log.fail(cycle, $sformatf("retrain_in_lane_test %s: modules %0d and %0d not both ACTIVE within %0d cycles of the retrain in cycle %0d",
+                                what, near, far, RETRAIN_BOUND, first_taken));
+      // A link-reset of near brings the pair back for the next case
+      trace_note(cycle, $sformatf("module %0d soft reset", near));
+      traffic(mask, 0);
+      write_soft_reset(4'(1 << near));
+      wait_cycles(12);
+      write_soft_reset(4'b0000);
+      expect_link(mask, 8000, {"retrain_in_lane_test ", what, ": link-reset after the failure"});
+      end_loss(mask);
+      wait_delivered(mask, 3000, {"retrain_in_lane_test ", what, ": link-reset after the failure"});
+      trace_flush();
+      trace_case = "";
+      traffic(mask, 1);
+      return;
+    end
+
+    // One training after the software retrains alone, with a lane test that
+    // failed no lane at either end: an end that leaves the lane test early
+    // fails its partner's lanes, and a deskew or lock time-out sends a
+    // RETRAIN of its own.
+    expected[0] = kind == 1 || kind == 2 ? 2 : 3;
+    expected[1] = kind == 3 || kind == 4 ? 1 : 0;
+    for (int i = 0; i < 2; i++) begin
+      int m;
+      m = i == 0 ? near : far;
+      check_bound($sformatf("retrain_in_lane_test %s: RETRAIN messages of module %0d", what, m),
+                  message_count(m, 0, SB_RETRAIN, start_cycle, cycle), expected[i], expected[i]);
+      check_bound($sformatf("retrain_in_lane_test %s: LOCKED messages of module %0d", what, m),
+                  message_count(m, 0, SB_LOCKED, start_cycle, cycle), 1, 1);
+      foreach (case_messages[j])
+        if (case_messages[j].module_index == m && !case_messages[j].received
+            && case_messages[j].data[63:56] == SB_TEST_DONE && case_messages[j].data[20:0] != {1'b0, channel_map(m ^ 1)})
+          log.fail(cycle, $sformatf("retrain_in_lane_test %s: module %0d sent %s in cycle %0d on good lanes", what, m,
+                                    message_name(case_messages[j].data), case_messages[j].cycle));
+    end
+
+    // Lane tests: each end's TEST_DONE of the training comes from a lane test
+    // started by the last retrain it took. Far starts its last one on near's
+    // case RETRAIN in a and b, on near's entry RETRAIN in c, and on its own
+    // write in d.
+    received = message_cycle(far, 1, SB_RETRAIN, kind == 2 ? entry : taken, cycle);
+    lane_test_start[0] = taken + 1;
+    lane_test_start[1] = kind >= 3 ? taken_far + 1 : received + PIN_TO_FLAG;
+    if (kind < 3 && received < 0)
+      log.fail(cycle, $sformatf("retrain_in_lane_test %s: module %0d received no RETRAIN", what, far));
+    if ((kind == 0 || kind == 1) && received >= 0)
+      check_retrain_state(far, received + PIN_TO_FLAG - 1, entry, 1, kind == 1);
+    expected[0] = kind == 1 ? 2 : 1;
+    expected[1] = kind == 2 ? 1 : 2;
+    for (int i = 0; i < 2; i++) begin
+      int m;
+      longint done;
+      m = i == 0 ? near : far;
+      check_bound($sformatf("retrain_in_lane_test %s: TEST_DONE messages of module %0d", what, m),
+                  message_count(m, 0, SB_TEST_DONE, start_cycle, cycle), expected[i], expected[i]);
+      done = message_cycle(m, 0, SB_TEST_DONE, lane_test_start[i], cycle);
+      if (done != lane_test_start[i] + LANE_TEST_TO_DONE)
+        log.fail(cycle, $sformatf("retrain_in_lane_test %s: module %0d sent TEST_DONE in cycle %0d, expected %0d from a lane test started in cycle %0d",
+                                  what, m, done, lane_test_start[i] + LANE_TEST_TO_DONE, lane_test_start[i]));
+    end
+
+    // Traffic both ways after the retrain, and every flit delivered
+    wait_cycles(400);
+    for (int i = 0; i < 2; i++)
+      if (streams[i == 0 ? near : far].delivered - delivered_before[i] < 16)
+        log.fail(cycle, $sformatf("retrain_in_lane_test %s: %s delivered %0d flits in 400 cycles after the retrain", what,
+                                  streams[i == 0 ? near : far].name, streams[i == 0 ? near : far].delivered - delivered_before[i]));
+    traffic(mask, 0);
+    wait_delivered(mask, 3000, {"retrain_in_lane_test ", what});
+    trace_flush();
+    trace_case = "";
+
+    // Own retrains and RETRAINs taken: near takes each of its writes, far
+    // near's RETRAIN from ACTIVE, in a near's case RETRAIN in TEST_WAIT, in b
+    // the same one in DESKEW, and in d its own write
+    expected[0] = kind == 1 || kind == 2 ? 2 : 3;
+    expected[1] = kind == 2 ? 1 : 2;
+    counter(near, RETRAINS, retrains_after[0]);
+    counter(far, RETRAINS, retrains_after[1]);
+    $display("INFO retrain_in_lane_test %s: RETRAINS of module %0d up by %0d, of module %0d by %0d", what, near,
+             retrains_after[0] - retrains_before[0], far, retrains_after[1] - retrains_before[1]);
+    for (int i = 0; i < 2; i++)
+      check_bound($sformatf("retrain_in_lane_test %s: module %0d RETRAINS", what, i == 0 ? near : far),
+                  retrains_after[i] - retrains_before[i], expected[i], expected[i]);
+    traffic(mask, 1);
+  endtask
+
+  // The chip reset also starts the run from a known state after another run
+  // of a list. The 16-cycle sideband is set while the pair is idle or in
+  // reset, and 4 cycles are restored at the end with no message in flight.
+  task automatic test_retrain_in_lane_test();
+    sideband_latency[2] = 5'd16;
+    sideband_latency[3] = 5'd16;
+    chip_reset(16);
+    traffic(4'hF, 1);
+    checks_on = 1;
+    expect_link(4'hF, 8000, "retrain_in_lane_test");
+    wait_queues_empty(4000, "retrain_in_lane_test");
+    for (int pair = 0; pair < 2; pair++)
+      for (int kind = 0; kind < 5; kind++)
+        retrain_case(pair, kind);
+    end_traffic(4000, "retrain_in_lane_test");
+    for (int s = 0; s < 4; s++)
+      require_traffic(s, 100, "retrain_in_lane_test");
+    wait_cycles(40);
+    sideband_latency[2] = 5'd4;
+    sideband_latency[3] = 5'd4;
+  endtask
+
+  // RUN SELECTION
+  // +test= takes a list such as link_reset,retrain_in_lane_test, run in
+  // order in one simulation. Each run's traffic minimum counts from its
+  // own start.
+  task automatic run_test(string name);
+    for (int s = 0; s < 4; s++)
+      delivered_base[s] = streams[s].delivered;
+    $display("INFO cycle %0d: run %s", cycle, name);
+    case (name)
       "workload": test_workload();
       "nak_phase": test_nak_phase();
       "wake_drain": test_wake_drain();
@@ -3282,8 +3789,24 @@ module d2d_tb;
       "skew": test_skew();
       "sleep_wake": test_sleep_wake();
       "link_reset": test_link_reset();
-      default: log.fail(cycle, $sformatf("unknown test %s", test_name));
+      "retrain_in_lane_test": test_retrain_in_lane_test();
+      default: log.fail(cycle, $sformatf("unknown test '%s'", name));
     endcase
+  endtask
+
+  initial begin
+    int first;
+    core_rst_n = 1'b0;
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+    $display("INFO test=%s period %0.3f ns", test_name, period_ns);
+    wait_cycles(4);
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        run_test(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
     finish_run();
   end
 
