# ==============================================================================
#  single_shot_tb.patch
#  Release 1.1 single acquisition runs and revision
# ==============================================================================
--- a/tb/kingbird_tb.sv
+++ b/tb/kingbird_tb.sv
@@ -46,7 +46,7 @@
   localparam int  BIST_256_WORDS   = 2561;
 
   // register map
-  localparam logic [31:0] ID_VALUE        = 32'h4B42_0100;
+  localparam logic [31:0] ID_VALUE        = 32'h4B42_0101;
   localparam logic [15:0] REG_ID          = 16'h0000;
   localparam logic [15:0] REG_STATUS      = 16'h0004;
   localparam logic [15:0] REG_EVENT_COUNT = 16'h0008;
@@ -94,6 +94,18 @@
   localparam int AHB_TIMEOUT = 2000;
   localparam int MAX_ERRORS  = 40;
 
+  // single runs
+  localparam logic [7:0] SINGLE_CAUSE   = 8'h04;
+  localparam int         SINGLE_POST    = 4;
+  localparam int         SINGLE_SAMPLES = 64;
+  localparam int         SINGLE_WORDS   = 128;
+  localparam int         RACE_SAMPLES   = 48;
+  localparam int         RACE_WORDS     = 32;
+  localparam real        RACE_REARM_NS  = 640.0;
+  localparam int         MERGE_SAMPLES  = 48;
+  localparam int         MERGE_EVENTS   = 64;
+  localparam real        RUN_ALIGN_NS   = 200.0;
+
   localparam int MATCH_NONE = 0;
   localparam int MATCH_LIST = 1;
   localparam int MATCH_FREE = 2;
@@ -185,6 +197,7 @@
   // ==========================================================================
 
   string   test_name;
+  string   then_name;
   string   case_list;
   real     clk_period_ns;
   bit      tck_running;
@@ -374,6 +387,20 @@
   int traffic_count;
 
   // ==========================================================================
+  // test=single_merge
+  // ==========================================================================
+
+  longint merge_reference [2][MERGE_EVENTS];
+  longint merge_cycle     [2][MERGE_EVENTS];
+  int     merge_total     [2];
+
+  // ==========================================================================
+  // test=single_write
+  // ==========================================================================
+
+  longint write_delta [$];
+
+  // ==========================================================================
   // Pins driven by the bench steps
   // ==========================================================================
 
@@ -433,7 +460,7 @@
       if (error_count == 0) begin
         $display("BENCH PASS");
       end else begin
-        $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
+        $display("BENCH FAIL: %0d errors in test %s%s", error_count, test_name, (then_name == "") ? "" : {" then ", then_name});
       end
       $finish;
     endfunction
@@ -1751,7 +1778,7 @@
       offsets[5] = CH_REGION_MASK;  masks[5] = 32'h0000_FFFF;
       offsets[6] = CH_BURST_LENGTH; masks[6] = 32'h0000_00FF;
       offsets[7] = CH_TRIGGER_MASK; masks[7] = 32'h0000_00FF;
-      offsets[8] = CH_CONTROL;      masks[8] = 32'h0000_003E;
+      offsets[8] = CH_CONTROL;      masks[8] = 32'h0000_007E;
       for (int k = 0; k < 9; k++) begin
         label = $sformatf("ch%0d register %h", channel, offsets[k]);
         read_value(channel_register(channel, offsets[k]), saved[k], label);
@@ -3189,6 +3216,908 @@
     endtask
 
     // ==========================================================================
+    // test=single_shot, single_rearm, single_off, single_race, single_merge
+    // ==========================================================================
+
+    // Every limit table entry holds region 1 and REGION_MASK selects it, so
+    // every measured symbol raises REGION and is an event with cause 04.
+    static task single_limit_table(input int channel);
+      batch_clear();
+      for (int word = 0; word < 256; word++) begin
+        batch_add(1'b1, memory_address(channel, MEMORY_LIMITS, word), 32'h0000_1FFF);
+      end
+      batch_run();
+      batch_expect_okay("limit table of region 1");
+    endtask
+
+    static task single_registers(input int channel);
+      write_check(channel_register(channel, CH_REGION_MASK), 32'h0000_0002, "REGION_MASK");
+      write_check(channel_register(channel, CH_TRIGGER_MASK), {24'h0, SINGLE_CAUSE}, "TRIGGER_MASK");
+      write_check(channel_register(channel, CH_HISTORY), 32'(SINGLE_POST), "HISTORY");
+      match_mode[channel]    = MATCH_FREE;
+      free_deadline[channel] = -1;
+      free_seen[channel]     = 1'b0;
+    endtask
+
+    // QPSK symbols at two samples a symbol, the same on both channels
+    static function void single_stream(input int count);
+      logic [15:0] lfsr;
+      lfsr = 16'hACE1;
+      for (int k = 0; k < count; k++) begin
+        if (k % 2 == 0) begin
+          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
+        end
+        case_samples0[k] = {8'(SAMPLE_SPACING), lfsr[0] ? 16'hE000 : 16'h2000, lfsr[1] ? 16'hE000 : 16'h2000};
+        case_samples1[k] = case_samples0[k];
+      end
+      sample_total[0] = count;
+      sample_total[1] = count;
+      case_name       = "single";
+    endfunction
+
+    // An arm rise restarts the symbol indices, so the order check starts again.
+    static task single_control(input int channel, input logic [31:0] value);
+      if (value[0] && !control_value[channel][0]) begin
+        free_seen[channel] = 1'b0;
+      end
+      write_check(channel_register(channel, CH_CONTROL), value, "CONTROL");
+      control_value[channel] = value;
+      if (value[0]) begin
+        armed_since_reset[channel] = 1'b1;
+      end
+      read_check(channel_register(channel, CH_CONTROL), value & 32'h0000_007F, $sformatf("ch%0d CONTROL", channel));
+    endtask
+
+    static task single_rearm(input int channel);
+      write_check(channel_register(channel, CH_HISTORY), 32'h0001_0000 | 32'(SINGLE_POST), "HISTORY rearm");
+    endtask
+
+    static task single_burst(input int count0, input int count1);
+      watchdog_set("single burst", stream_ns() * 2.0 + 100000.0);
+      start_streams(count0, count1);
+      wait_streams();
+      drain();
+    endtask
+
+    static task expect_status(input int channel, input logic [31:0] mask, input logic [31:0] expected, input string what);
+      logic [31:0] value;
+      read_value(channel_register(channel, CH_STATUS), value, "channel STATUS");
+      if ((value & mask) !== (expected & mask)) begin
+        fail($sformatf("ch%0d STATUS %s is %h, expected %h under mask %h", channel, what, value, expected, mask));
+      end
+    endtask
+
+    static task read_symbols(input int channel, output longint symbols);
+      logic [31:0] value;
+      read_value(channel_register(channel, CH_SYMBOL_COUNT), value, "SYMBOL_COUNT");
+      symbols = longint'(value);
+    endtask
+
+    static function string channel_event_text(input int channel, input int first);
+      string text;
+      text = "";
+      for (int e = first; e < seen_events.size(); e++) begin
+        if (int'(seen_events[e][40]) == channel) begin
+          text = {text, $sformatf(" %0d", seen_events[e][31:0])};
+        end
+      end
+      return (text == "") ? " none" : text;
+    endfunction
+
+    static function int channel_event_count(input int channel, input int first);
+      int count;
+      count = 0;
+      for (int e = first; e < seen_events.size(); e++) begin
+        if (int'(seen_events[e][40]) == channel) begin
+          count++;
+        end
+      end
+      return count;
+    endfunction
+
+    // The events of a channel since seen_events[first] are exactly the symbols
+    // low to high, each with the REGION cause.
+    static function void expect_indices(input int channel, input int first, input longint low, input longint high,
+                                        input string what);
+      int     count;
+      longint index;
+      bit     wrong;
+      count = 0;
+      wrong = 1'b0;
+      for (int e = first; e < seen_events.size(); e++) begin
+        if (int'(seen_events[e][40]) == channel) begin
+          index = low + longint'(count);
+          if (seen_events[e][39:32] !== SINGLE_CAUSE || longint'(seen_events[e][31:0]) != index || index > high) begin
+            wrong = 1'b1;
+          end
+          count++;
+        end
+      end
+      if (wrong || longint'(count) != high - low + 1) begin
+        fail($sformatf("%s: ch%0d events at symbols%s, expected %0d to %0d", what, channel,
+                       channel_event_text(channel, first), low, high));
+      end
+    endfunction
+
+    static function logic [31:0] unwritten_word(input int word);
+      return 32'h5A50_0000 | (32'(word) << 8);
+    endfunction
+
+    // The pattern has cause bit 2 clear, and every recorded symbol has it set.
+    static task prefill_measure(input int channel, input int count);
+      batch_clear();
+      for (int word = 0; word < count; word++) begin
+        batch_add(1'b1, memory_address(channel, MEMORY_MEASURE, word), unwritten_word(word));
+      end
+      batch_run();
+      batch_expect_okay("sym_measure prefill");
+    endtask
+
+    // Of the sym_measure words from..count-1, exactly low..high are recorded.
+    static task expect_history(input int channel, input int from, input int low, input int high, input int count,
+                               input string what);
+      int    reported;
+      bit    recorded;
+      string state;
+      batch_clear();
+      for (int word = from; word < count; word++) begin
+        batch_add(1'b0, memory_address(channel, MEMORY_MEASURE, word), 32'h0);
+      end
+      batch_run();
+      batch_expect_okay("sym_measure readback");
+      reported = 0;
+      for (int k = 0; k < batch_count; k++) begin
+        recorded = batch_data[k][2] && batch_data[k] !== unwritten_word(from + k);
+        if (recorded != (from + k >= low && from + k <= high) && reported < 4) begin
+          state = recorded ? "recorded" : "not recorded";
+          fail($sformatf("%s: ch%0d sym_measure[%0d] is %s (%h), symbols %0d to %0d expected", what, channel, from + k,
+                         state, batch_data[k], low, high));
+          reported++;
+        end
+      end
+    endtask
+
+    static task expect_logged(input string what);
+      logic [31:0] count;
+      count = 32'(seen_events.size());
+      read_check(REG_EVENT_COUNT, count, {"EVENT_COUNT ", what});
+      read_check(REG_LOG_POINTER, {24'h0, count[7:0]}, {"LOG_POINTER ", what});
+      compare_event_log();
+    endtask
+
+    static task prepare_single(input int channel);
+      single_stream(SINGLE_SAMPLES);
+      single_limit_table(channel);
+      single_registers(channel);
+      prefill_measure(channel, SINGLE_WORDS);
+    endtask
+
+    // Single with freeze: the first event leaves and freezes the history,
+    // every later symbol raises nothing. The log words of the next event number
+    // hold a pattern that must stay.
+    static task test_single_shot();
+      int     first;
+      longint symbols;
+      longint more;
+      watchdog_set("single shot setup", 400000.0);
+      prepare_single(0);
+      batch_clear();
+      for (int word = 2; word < 6; word++) begin
+        batch_add(1'b1, log_address(word), unwritten_word(word));
+      end
+      batch_run();
+      batch_expect_okay("event log prefill");
+      single_control(0, 32'h0000_0071);
+      expect_status(0, 32'hFFFF_FFFF, 32'h0, "before the first event");
+
+      note("single with freeze");
+      first = seen_events.size();
+      single_burst(SINGLE_SAMPLES, 0);
+      read_symbols(0, symbols);
+      if (symbols < longint'(SINGLE_POST + 8)) begin
+        fail($sformatf("only %0d symbols were measured", symbols));
+      end
+      expect_indices(0, first, 0, 0, "first burst with single");
+      expect_status(0, 32'hFFFF_FFFF, 32'h11, "after the first event");
+      expect_history(0, 0, 0, SINGLE_POST, SINGLE_WORDS, "history after the first event");
+      expect_logged("after the first event");
+
+      note("second burst with fired set");
+      first = seen_events.size();
+      single_burst(SINGLE_SAMPLES, 0);
+      read_symbols(0, more);
+      if (more <= symbols) begin
+        fail($sformatf("SYMBOL_COUNT went from %0d to %0d over the second burst", symbols, more));
+      end
+      expect_indices(0, first, 1, 0, "second burst with fired set");
+      expect_status(0, 32'hFFFF_FFFF, 32'h11, "after the second burst");
+      expect_history(0, 0, 0, SINGLE_POST, SINGLE_WORDS, "history after the second burst");
+      expect_logged("after the second burst");
+      batch_clear();
+      for (int word = 2; word < 6; word++) begin
+        batch_add(1'b0, log_address(word), 32'h0);
+      end
+      batch_run();
+      for (int k = 0; k < 4; k++) begin
+        if (batch_data[k] !== unwritten_word(k + 2)) begin
+          fail($sformatf("event log word %0d holds %h after events were held back", k + 2, batch_data[k]));
+        end
+      end
+
+      // single without history or freeze: fired alone holds the events back
+      note("single without freeze");
+      pulse_rst_n(RST_MIN_NS);
+      wait_reset_seen();
+      single_registers(0);
+      single_control(0, 32'h0000_0041);
+      first = seen_events.size();
+      single_burst(SINGLE_SAMPLES, 0);
+      expect_indices(0, first, 0, 0, "single without freeze");
+      expect_status(0, 32'hFFFF_FFFF, 32'h10, "after an event without freeze");
+      expect_logged("without freeze");
+    endtask
+
+    // A rearm and an arm rise each let exactly one more event out.
+    static task test_single_rearm();
+      int     first;
+      longint symbols;
+      watchdog_set("single rearm setup", 400000.0);
+      prepare_single(0);
+      single_control(0, 32'h0000_0071);
+
+      note("first event after the arm rise");
+      first = seen_events.size();
+      single_burst(SINGLE_SAMPLES, 0);
+      expect_indices(0, first, 0, 0, "first burst");
+      expect_status(0, 32'hFFFF_FFFF, 32'h11, "after the first event");
+      read_symbols(0, symbols);
+      if (symbols + SINGLE_POST >= SINGLE_WORDS) begin
+        fail($sformatf("%0d symbols leave no room to check the history", symbols));
+        return;
+      end
+
+      note("rearm");
+      single_rearm(0);
+      expect_status(0, 32'hFFFF_FFFF, 32'h0, "after the rearm");
+      first = seen_events.size();
+      single_burst(SINGLE_SAMPLES, 0);
+      expect_indices(0, first, symbols, symbols, "burst after the rearm");
+      expect_status(0, 32'hFFFF_FFFF, 32'h11, "after the event that followed the rearm");
+      expect_history(0, SINGLE_POST + 1, int'(symbols), int'(symbols) + SINGLE_POST, SINGLE_WORDS,
+                     "history after the rearm");
+
+      // The arm rise clears fired and keeps the freeze, so the next event
+      // leaves without freezing again.
+      note("arm rise");
+      single_control(0, 32'h0000_0070);
+      expect_status(0, 32'hFFFF_FFFF, 32'h11, "after the disarm");
+      single_control(0, 32'h0000_0071);
+      expect_status(0, 32'hFFFF_FFFF, 32'h01, "after the arm rise");
+      first = seen_events.size();
+      single_burst(SINGLE_SAMPLES, 0);
+      expect_indices(0, first, 0, 0, "burst after the arm rise");
+      expect_status(0, 32'hFFFF_FFFF, 32'h11, "after the event that followed the arm rise");
+      expect_history(0, SINGLE_POST + 1, int'(symbols), int'(symbols) + SINGLE_POST, SINGLE_WORDS,
+                     "history after the arm rise");
+
+      note("rearm without history");
+      single_control(0, 32'h0000_0041);
+      single_rearm(0);
+      expect_status(0, 32'hFFFF_FFFF, 32'h0, "after a rearm with history off");
+      read_symbols(0, symbols);
+      first = seen_events.size();
+      single_burst(SINGLE_SAMPLES, 0);
+      expect_indices(0, first, symbols, symbols, "burst after a rearm with history off");
+      expect_status(0, 32'hFFFF_FFFF, 32'h10, "after the last event");
+      expect_logged("after the rearms");
+    endtask
+
+    // Fired keeps its value while single is 0 and holds events back again
+    // once single is set.
+    static task test_single_off();
+      int     first;
+      longint symbols;
+      longint more;
+      watchdog_set("single off setup", 400000.0);
+      prepare_single(0);
+      single_control(0, 32'h0000_0071);
+      first = seen_events.size();
+      single_burst(SINGLE_SAMPLES, 0);
+      expect_indices(0, first, 0, 0, "first burst");
+      read_symbols(0, symbols);
+
+      note("single written to 0 with fired set");
+      single_control(0, 32'h0000_0031);
+      expect_status(0, 32'hFFFF_FFFF, 32'h11, "after single was written to 0");
+      first = seen_events.size();
+      single_burst(SINGLE_SAMPLES, 0);
+      read_symbols(0, more);
+      if (more < symbols + 8) begin
+        fail($sformatf("SYMBOL_COUNT went from %0d to %0d over the burst", symbols, more));
+      end
+      expect_indices(0, first, symbols, more - 1, "burst with single 0 and fired set");
+      expect_status(0, 32'hFFFF_FFFF, 32'h11, "after events with single 0");
+      expect_history(0, 0, 0, SINGLE_POST, SINGLE_WORDS, "history after events with single 0");
+
+      note("single written to 1 with fired still set");
+      single_control(0, 32'h0000_0071);
+      first = seen_events.size();
+      single_burst(SINGLE_SAMPLES, 0);
+      read_symbols(0, symbols);
+      expect_indices(0, first, 1, 0, "burst with single back at 1");
+      expect_status(0, 32'hFFFF_FFFF, 32'h11, "after the burst with single back at 1");
+      if (symbols + SINGLE_POST >= SINGLE_WORDS) begin
+        fail($sformatf("%0d symbols leave no room to check the history", symbols));
+        return;
+      end
+
+      note("rearm");
+      single_rearm(0);
+      first = seen_events.size();
+      single_burst(SINGLE_SAMPLES, 0);
+      expect_indices(0, first, symbols, symbols, "burst after the rearm");
+      expect_status(0, 32'hFFFF_FFFF, 32'h11, "after the event that followed the rearm");
+      expect_history(0, SINGLE_POST + 1, int'(symbols), int'(symbols) + SINGLE_POST, SINGLE_WORDS,
+                     "history after the rearm");
+      expect_logged("after single was turned off and on");
+    endtask
+
+    // One race point: from rst_n, the channel is armed with single and freeze,
+    // the stream starts offset clk cycles after an instant with fixed clk and
+    // hclk phases, and a rearm is issued RACE_REARM_NS after that instant.
+    static task race_point(input int offset, input bit rearm, output int count, output longint second,
+                           output longint event_cycle, output real accept_cycle, output real done_cycle);
+      realtime origin;
+      longint  origin_cycle;
+      longint  id;
+      int      slot;
+      int      last;
+      pulse_rst_n(RST_MIN_NS);
+      wait_reset_seen();
+      single_registers(0);
+      prefill_measure(0, RACE_WORDS);
+      single_control(0, 32'h0000_0071);
+      repeat (12) @(posedge hclk);
+      origin = real'(longint'($realtime / 40.0) + 2) * 40.0;
+      wait_until(origin);
+      origin_cycle = cycle;
+      id           = -1;
+      fork
+        begin
+          #(real'(offset) * clk_period_ns + 1.0);
+          start_streams(RACE_SAMPLES, 0);
+        end
+        begin
+          if (rearm) begin
+            #(RACE_REARM_NS);
+            id = ahb_issue(word_request(1'b1, channel_register(0, CH_HISTORY), 32'h0001_0000 | 32'(SINGLE_POST)));
+          end
+        end
+      join
+      wait_streams();
+      drain();
+      accept_cycle = 0.0;
+      done_cycle   = 0.0;
+      if (rearm) begin
+        wait (ahb_completed > id);
+        slot         = int'(id % AHB_RING);
+        accept_cycle = (ahb_accept_times[slot] - origin) / clk_period_ns;
+        done_cycle   = (ahb_done_times[slot] - origin) / clk_period_ns;
+        if (ahb_results[slot].error || ahb_results[slot].aborted) begin
+          fail("rearm write got ERROR");
+        end
+      end
+      count       = channel_event_count(0, 0);
+      second      = -1;
+      event_cycle = -1;
+      if (count > 0) begin
+        event_cycle = seen_cycles[0] - origin_cycle;
+      end
+      if (count > 1) begin
+        second = longint'(seen_events[1][31:0]);
+      end
+      if (count < 1 || count > (rearm ? 2 : 1) || seen_events[0][31:0] !== 32'h0 || seen_events[0][39:32] !== SINGLE_CAUSE
+          || (count == 2 && seen_events[1][39:32] !== SINGLE_CAUSE)) begin
+        fail($sformatf("offset %0d: events at symbols%s, expected symbol 0 and at most one more", offset,
+                       channel_event_text(0, 0)));
+        return;
+      end
+      if (!rearm) begin
+        return;
+      end
+
+      // the last event that left is the one whose window is frozen
+      last = (count == 2) ? int'(second) + SINGLE_POST : SINGLE_POST;
+      if (last >= RACE_WORDS) begin
+        fail($sformatf("offset %0d: the second event, symbol %0d, is past the checked words", offset, second));
+        return;
+      end
+      expect_history(0, last, last, last, RACE_WORDS, $sformatf("offset %0d, events at symbols%s", offset,
+                     channel_event_text(0, 0)));
+      expect_status(0, 32'hFFFF_FFFF, 32'h11, $sformatf("at offset %0d", offset));
+      read_check(REG_EVENT_COUNT, 32'(seen_events.size()), $sformatf("EVENT_COUNT at offset %0d", offset));
+    endtask
+
+    // The rearm strobe is swept over every cycle from after the first event's
+    // history event (a second event follows) to before its qualification (the
+    // first event alone). The outcome must change once, to a second event at
+    // symbol 1, and each point must freeze the window of its last event.
+    static task test_single_race();
+      int     count;
+      longint second;
+      longint event_cycle;
+      longint base_cycle;
+      real    accept_cycle;
+      real    done_cycle;
+      int     low;
+      int     high;
+      int     switches;
+      int     alone;
+      int     pairs;
+      int     last_count;
+      longint last_second;
+      int     point_count  [$];
+      longint point_first  [$];
+      longint point_second [$];
+      longint period;
+      longint rearm_cycle;
+      longint expected;
+      int     held;
+      int     released;
+      watchdog_set("race setup", 400000.0);
+      single_stream(RACE_SAMPLES);
+      single_limit_table(0);
+      race_point(0, 1'b0, count, second, base_cycle, accept_cycle, done_cycle);
+      race_point(0, 1'b1, count, second, event_cycle, accept_cycle, done_cycle);
+      if (event_cycle != base_cycle) begin
+        fail($sformatf("the first event left at cycle %0d with a later rearm and %0d without", event_cycle, base_cycle));
+      end
+      low  = int'(accept_cycle - 0.5) - 2 - int'(base_cycle);
+      high = int'(done_cycle + 0.5) + LATENCY_LIMIT + 2 - int'(base_cycle);
+      note($sformatf("first event %0d cycles after the origin, rearm accepted at %0.1f and done at %0.1f, offsets %0d to %0d",
+                     base_cycle, accept_cycle, done_cycle, low, high));
+      if (low < 0) begin
+        fail("RACE_REARM_NS is too short for the sweep");
+        return;
+      end
+      switches    = 0;
+      alone       = 0;
+      pairs       = 0;
+      last_count  = 2;
+      last_second = -1;
+      period      = -1;
+      for (int offset = low; offset <= high; offset++) begin
+        watchdog_set($sformatf("race offset %0d", offset), 200000.0);
+        race_point(offset, 1'b1, count, second, event_cycle, accept_cycle, done_cycle);
+        note($sformatf("offset %0d: first event at cycle %0d, rearm done at %0.1f, events at symbols%s", offset,
+                       event_cycle, done_cycle, channel_event_text(0, 0)));
+        if (count == 1) begin
+          alone++;
+          if (last_count == 2) begin
+            switches++;
+            if (last_second != 1) begin
+              fail($sformatf("offset %0d: the last point with a second event had it at symbol %0d, expected 1",
+                             offset, last_second));
+            end
+          end
+        end else if (count == 2) begin
+          pairs++;
+          if (last_count == 1) begin
+            fail($sformatf("offset %0d: a second event after the rearm, although an earlier rearm gave none", offset));
+          end
+          if (last_second >= 0 && second > last_second) begin
+            fail($sformatf("offset %0d: second event at symbol %0d, after %0d at a later rearm", offset, second,
+                           last_second));
+          end
+        end
+        last_count  = count;
+        last_second = second;
+        point_count.push_back(count);
+        point_first.push_back(event_cycle);
+        point_second.push_back(second);
+        if (count == 2 && second == 1) begin
+          if (period >= 0 && seen_cycles[1] - seen_cycles[0] != period) begin
+            fail($sformatf("offset %0d: symbols 0 and 1 left %0d cycles apart, %0d at an earlier point", offset,
+                           seen_cycles[1] - seen_cycles[0], period));
+          end
+          period = seen_cycles[1] - seen_cycles[0];
+        end
+      end
+      note($sformatf("%0d points with a second event, %0d with the first alone", pairs, alone));
+      if (switches != 1 || pairs < 2 || alone < 4) begin
+        fail($sformatf("the sweep did not cross the history event once with room on both sides (%0d, %0d, %0d)",
+                       switches, pairs, alone));
+        return;
+      end
+
+      // rearm with fired set
+      // The last point with a second event has the rearm in the history event
+      // of symbol 0, one cycle before it leaves. At a later rearm symbol 1 is
+      // held back when the qualifier takes it, three cycles before it would
+      // leave, no later than the rearm cycle.
+      rearm_cycle = -1;
+      foreach (point_count[k]) begin
+        if (point_count[k] == 2) begin
+          rearm_cycle = point_first[k] - 1;
+        end
+      end
+      held     = 0;
+      released = 0;
+      foreach (point_count[k]) begin
+        if (point_count[k] == 2 && point_first[k] - 1 < rearm_cycle) begin
+          expected = (point_first[k] + period - 3 <= rearm_cycle) ? 2 : 1;
+          if (expected == 2) begin
+            held++;
+          end else begin
+            released++;
+          end
+          if (point_second[k] != expected) begin
+            fail($sformatf("offset %0d: second event at symbol %0d after a rearm in cycle %0d with fired set, expected %0d",
+                           low + k, point_second[k], rearm_cycle, expected));
+          end
+        end
+      end
+      note($sformatf("rearm in cycle %0d, symbol 1 held at %0d points and released at %0d with fired set", rearm_cycle,
+                     held, released));
+      if (period < 0 || held == 0 || released == 0) begin
+        fail("the sweep did not rearm on both sides of the qualification of symbol 1 with fired set");
+      end
+    endtask
+
+    // Both channels get the same samples, the second delayed by delay1 - delay0
+    // cycles; cycles are counted from the stream start.
+    static task merge_run(input logic [31:0] control0, input logic [31:0] control1, input int delay0, input int delay1,
+                          input string what);
+      int          count;
+      int          channel;
+      int          other;
+      longint      natural;
+      longint      expected;
+      longint      index;
+      logic [31:0] value;
+      pulse_rst_n(RST_MIN_NS);
+      wait_reset_seen();
+      single_registers(0);
+      single_registers(1);
+      if (control0[0]) begin
+        single_control(0, control0);
+      end
+      if (control1[0]) begin
+        single_control(1, control1);
+      end
+      watchdog_set(what, stream_ns() * 2.0 + 100000.0);
+      start_streams(control0[0] ? MERGE_SAMPLES : 0, control1[0] ? MERGE_SAMPLES : 0);
+      stream_next_cycle[0] += longint'(delay0);
+      stream_next_cycle[1] += longint'(delay1);
+      wait_streams();
+      drain();
+      for (int e = 0; e < seen_events.size(); e++) begin
+        channel = int'(seen_events[e][40]);
+        count   = channel_event_count(channel, 0);
+        index   = longint'(seen_events[e][31:0]);
+        if (count > MERGE_EVENTS || index >= MERGE_EVENTS) begin
+          fail($sformatf("%s: ch%0d raised %0d events", what, channel, count));
+          return;
+        end
+        merge_cycle[channel][int'(index)] = seen_cycles[e] - stream_start_cycle;
+      end
+      if (control0 == 32'h1 && control1 == 32'h0) begin
+        merge_total[0] = channel_event_count(0, 0);
+        expect_indices(0, 0, 0, longint'(merge_total[0]) - 1, what);
+        for (int k = 0; k < merge_total[0]; k++) begin
+          merge_reference[0][k] = merge_cycle[0][k];
+        end
+      end else if (control0 == 32'h0 && control1 == 32'h1) begin
+        merge_total[1] = channel_event_count(1, 0);
+        expect_indices(1, 0, 0, longint'(merge_total[1]) - 1, what);
+        for (int k = 0; k < merge_total[1]; k++) begin
+          merge_reference[1][k] = merge_cycle[1][k];
+        end
+      end else begin
+        for (channel = 0; channel < 2; channel++) begin
+          other = 1 - channel;
+          if ((channel == 0 ? control0[6] : control1[6])) begin
+            expect_indices(channel, 0, 0, 0, what);
+            count = 1;
+          end else begin
+            expect_indices(channel, 0, 0, longint'(merge_total[channel]) - 1, what);
+            count = merge_total[channel];
+          end
+          if (channel_event_count(channel, 0) != count) begin
+            continue;
+          end
+
+          // channel 1 leaves one cycle late behind a channel 0 event of its cycle
+          for (int k = 0; k < count; k++) begin
+            natural  = merge_reference[channel][k] + longint'(channel == 0 ? delay0 : delay1);
+            expected = natural;
+            if (channel == 1) begin
+              for (int j = 0; j < channel_event_count(0, 0); j++) begin
+                if (merge_reference[0][j] + longint'(delay0) == natural) begin
+                  expected = natural + 1;
+                end
+              end
+            end
+            if (merge_cycle[channel][k] != expected) begin
+              fail($sformatf("%s: ch%0d event at symbol %0d left at cycle %0d, expected %0d", what, channel, k,
+                             merge_cycle[channel][k], expected));
+            end
+          end
+        end
+        expect_status(0, 32'hFFFF_FFFF, {27'h0, control0[6], 4'h0}, what);
+        expect_status(1, 32'hFFFF_FFFF, {27'h0, control1[6], 4'h0}, what);
+      end
+      expect_logged(what);
+    endtask
+
+    // Each channel alone gives the reference cycles of its events, then the
+    // two fire together with one of them single.
+    static task test_single_merge();
+      watchdog_set("merge setup", 400000.0);
+      single_stream(MERGE_SAMPLES);
+      single_limit_table(0);
+      single_limit_table(1);
+      merge_run(32'h01, 32'h00, 0, 0, "ch0 alone");
+      merge_run(32'h00, 32'h01, 0, 0, "ch1 alone");
+      if (merge_reference[0][0] != merge_reference[1][0]) begin
+        note("the channels' first events are not in one cycle with equal samples");
+      end
+      for (int channel = 0; channel < 2; channel++) begin
+        for (int delay = -2; delay <= 2; delay++) begin
+          note($sformatf("ch%0d single, ch1 samples %0d cycles after ch0's", channel, delay));
+          merge_run(channel == 0 ? 32'h41 : 32'h01, channel == 1 ? 32'h41 : 32'h01, (delay < 0) ? -delay : 0,
+                    (delay > 0) ? delay : 0, $sformatf("ch%0d single, ch1 delayed by %0d", channel, delay));
+        end
+      end
+    endtask
+
+    // ==========================================================================
+    // test=single_write
+    // ==========================================================================
+
+    // One point: from rst_n channel 0 is armed with CONTROL = armed_value,
+    // its stream starts offset cycles after an origin as in test=single_race,
+    // and written_value is written RACE_REARM_NS after the origin. The events
+    // after symbol 0 are symbols low to high, none when low > high.
+    static task write_point(input int offset, input logic [31:0] armed_value, input logic [31:0] written_value,
+                            output longint first_cycle, output longint low, output longint high, output longint last,
+                            output logic fired, output real accept_cycle, output real done_cycle);
+      realtime     origin;
+      longint      origin_cycle;
+      longint      id;
+      int          slot;
+      int          count;
+      logic [31:0] value;
+      pulse_rst_n(RST_MIN_NS);
+      wait_reset_seen();
+      single_registers(0);
+      single_control(0, armed_value);
+      repeat (12) @(posedge hclk);
+      origin = real'(longint'($realtime / 40.0) + 2) * 40.0;
+      wait_until(origin);
+      origin_cycle = cycle;
+      fork
+        begin
+          #(real'(offset) * clk_period_ns + 1.0);
+          start_streams(RACE_SAMPLES, 0);
+        end
+        begin
+          #(RACE_REARM_NS);
+          id = ahb_issue(word_request(1'b1, channel_register(0, CH_CONTROL), written_value));
+        end
+      join
+      wait_streams();
+      drain();
+      wait (ahb_completed > id);
+      slot         = int'(id % AHB_RING);
+      accept_cycle = (ahb_accept_times[slot] - origin) / clk_period_ns;
+      done_cycle   = (ahb_done_times[slot] - origin) / clk_period_ns;
+      if (ahb_results[slot].error || ahb_results[slot].aborted) begin
+        fail("CONTROL write got ERROR");
+      end
+      control_value[0] = written_value;
+
+      first_cycle = -1;
+      low         = 1;
+      high        = 0;
+      count       = channel_event_count(0, 0);
+      if (count == 0 || seen_events[0][31:0] !== 32'h0 || seen_events[0][39:32] !== SINGLE_CAUSE) begin
+        fail($sformatf("offset %0d: events at symbols%s, expected symbol 0 first", offset, channel_event_text(0, 0)));
+      end else begin
+        first_cycle = seen_cycles[0] - origin_cycle;
+        if (count > 1) begin
+          low  = longint'(seen_events[1][31:0]);
+          high = longint'(seen_events[count - 1][31:0]);
+        end
+        expect_indices(0, 1, low, high, $sformatf("offset %0d", offset));
+      end
+      read_symbols(0, last);
+      last = last - 1;
+      read_value(channel_register(0, CH_STATUS), value, "channel STATUS");
+      if ((value & ~32'h0000_0010) !== 32'h0) begin
+        fail($sformatf("offset %0d: ch0 STATUS is %h", offset, value));
+      end
+      fired = value[4];
+      read_check(REG_EVENT_COUNT, 32'(seen_events.size()), $sformatf("EVENT_COUNT at offset %0d", offset));
+    endtask
+
+    // Outcome of a point for a write in internal cycle write_cycle, from the
+    // cycles of the reference stream. A symbol's history event is one cycle
+    // before it leaves and its qualification three.
+    static function bit write_fits(input bit set_single, input longint write_cycle, input longint first_cycle,
+                                   input longint last, input longint low, input longint high, input logic fired);
+      longint expected_low;
+      longint expected_high;
+      logic   expected_fired;
+      int     k;
+      expected_low   = 1;
+      expected_high  = 0;
+      expected_fired = 1'b1;
+      k              = 1;
+      if (write_cycle <= first_cycle - 2) begin
+        expected_fired = set_single;
+        if (!set_single) begin
+          expected_high = last;
+        end
+      end else if (set_single) begin
+        while (k <= int'(last) && k < write_delta.size() && first_cycle + write_delta[k] - 1 <= write_cycle) begin
+          k++;
+        end
+        expected_high = longint'(k);
+      end else begin
+        while (k <= int'(last) && k < write_delta.size() && first_cycle + write_delta[k] - 3 <= write_cycle) begin
+          k++;
+        end
+        if (k <= int'(last)) begin
+          expected_low  = longint'(k);
+          expected_high = last;
+        end
+      end
+      return fired === expected_fired && low == expected_low && high == expected_high;
+    endfunction
+
+    // CONTROL writes of single while symbol 0 waits in the merge queue, in
+    // both directions. The write cycle cannot be seen from the ports, so the
+    // sweep must fit exactly one write cycle in which single takes effect.
+    static task test_single_write();
+      longint first_cycle;
+      longint low;
+      longint high;
+      longint last;
+      logic   fired;
+      real    accept_cycle;
+      real    done_cycle;
+      int     from;
+      int     to;
+      int     fits;
+      longint found;
+      longint point_first [$];
+      longint point_low   [$];
+      longint point_high  [$];
+      logic   point_fired [$];
+      bit     point_set   [$];
+      watchdog_set("single write setup", 400000.0);
+      single_stream(RACE_SAMPLES);
+      single_limit_table(0);
+
+      // reference stream with single 0 throughout
+      write_point(0, 32'h01, 32'h01, first_cycle, low, high, last, fired, accept_cycle, done_cycle);
+      write_delta.delete();
+      for (int e = 0; e < seen_cycles.size(); e++) begin
+        write_delta.push_back(seen_cycles[e] - seen_cycles[0]);
+      end
+      if (low != 1 || high != last || fired !== 1'b0) begin
+        fail($sformatf("reference: events at symbols%s of %0d, fired %b", channel_event_text(0, 0), last + 1, fired));
+        return;
+      end
+      from = int'(accept_cycle) - int'(write_delta[1]) - 2 - int'(first_cycle);
+      to   = int'(done_cycle) + 6 - int'(first_cycle);
+      note($sformatf("first event %0d cycles after the origin, write accepted at %0.1f and done at %0.1f",
+                     first_cycle, accept_cycle, done_cycle));
+      note($sformatf("offsets %0d to %0d", from, to));
+      if (from < 0) begin
+        fail("RACE_REARM_NS is too short for the sweep");
+        return;
+      end
+
+      for (int set_single = 1; set_single >= 0; set_single--) begin
+        for (int offset = from; offset <= to; offset++) begin
+          watchdog_set($sformatf("single write offset %0d", offset), 200000.0);
+          write_point(offset, set_single ? 32'h01 : 32'h41, set_single ? 32'h41 : 32'h01, first_cycle, low, high, last,
+                      fired, accept_cycle, done_cycle);
+          note($sformatf("single %0d to %0d, offset %0d: first event at cycle %0d, fired %b, events at symbols%s",
+                         1 - set_single, set_single, offset, first_cycle, fired, channel_event_text(0, 0)));
+          point_set.push_back(set_single == 1);
+          point_first.push_back(first_cycle);
+          point_low.push_back(low);
+          point_high.push_back(high);
+          point_fired.push_back(fired);
+        end
+      end
+
+      fits  = 0;
+      found = -1;
+      for (longint write_cycle = longint'(accept_cycle) - 8; write_cycle <= longint'(done_cycle) + 40; write_cycle++) begin
+        bit all;
+        all = 1'b1;
+        foreach (point_set[k]) begin
+          if (!write_fits(point_set[k], write_cycle, point_first[k], last, point_low[k], point_high[k],
+                          point_fired[k])) begin
+            all = 1'b0;
+          end
+        end
+        if (all) begin
+          fits++;
+          found = write_cycle;
+        end
+      end
+      note($sformatf("%0d write cycles fit every point, the last %0d", fits, found));
+      if (fits != 1) begin
+        fail($sformatf("the points fit %0d write cycles of CONTROL, expected exactly one", fits));
+      end
+    endtask
+
+    // ID revision and the new fields' reset, access and rst_n
+    static task test_revision();
+      read_check(REG_ID, ID_VALUE, "ID");
+      for (int channel = 0; channel < 2; channel++) begin
+        read_check(channel_register(channel, CH_CONTROL), 32'h0, $sformatf("ch%0d CONTROL", channel));
+        read_check(channel_register(channel, CH_STATUS), 32'h0, $sformatf("ch%0d STATUS", channel));
+        write_check(channel_register(channel, CH_CONTROL), 32'h0000_0040, "CONTROL");
+        read_check(channel_register(channel, CH_CONTROL), 32'h0000_0040, $sformatf("ch%0d CONTROL single", channel));
+        write_check(channel_register(channel, CH_STATUS), 32'hFFFF_FFFF, "STATUS");
+        read_check(channel_register(channel, CH_STATUS), 32'h0, $sformatf("ch%0d STATUS after a write", channel));
+      end
+      write_check(channel_register(0, CH_CONTROL), 32'h0, "CONTROL");
+      read_check(channel_register(0, CH_CONTROL), 32'h0, "ch0 CONTROL single cleared");
+      pulse_rst_n(RST_MIN_NS);
+      wait_reset_seen();
+      read_check(channel_register(1, CH_CONTROL), 32'h0, "ch1 CONTROL after rst_n");
+      read_check(REG_ID, ID_VALUE, "ID after rst_n");
+    endtask
+
+    // ==========================================================================
+    // test=single
+    // ==========================================================================
+
+    // Each run starts with the power-on resets of a run alone, at a multiple
+    // of 200 ns, the common period of clk at 8 ns, hclk and tck, so that it
+    // meets the same clock phases. Only the memories keep their contents, and
+    // every run writes the words that it checks.
+    static task restart_run(input string name);
+      realtime start;
+      watchdog_set({"restart for ", name}, 100000.0);
+      wait_streams();
+      wait (ahb_completed == ahb_pushed);
+      start = real'(longint'($realtime / RUN_ALIGN_NS) + 1) * RUN_ALIGN_NS;
+      wait_until(start);
+      monitor_on = 1'b0;
+      clear_run_state();
+      note($sformatf("test %s", name));
+
+      // After test=tck_stopped, tck starts again inside these resets, as at
+      // power-up, because the TAP reset needs tck edges to end.
+      tck_running = 1'b1;
+      power_on_reset(tck_running);
+    endtask
+
+    static task test_single();
+      test_single_shot();
+      restart_run("single_rearm");
+      test_single_rearm();
+      restart_run("single_off");
+      test_single_off();
+      restart_run("single_race");
+      test_single_race();
+      restart_run("single_merge");
+      test_single_merge();
+      restart_run("single_write");
+      test_single_write();
+      restart_run("revision");
+      test_revision();
+    endtask
+
+    // ==========================================================================
     // Cases of each test
     // ==========================================================================
 
@@ -3264,7 +4193,7 @@
     end
   end
 
-  // tck is held low for the whole of test=tck_stopped
+  // tck is held low for test=tck_stopped, up to a following sequence
   initial begin : clock_test
     tck = 1'b0;
     #(TCK_PHASE_NS);
@@ -3485,6 +4414,9 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    if (!$value$plusargs("then=%s", then_name)) begin
+      then_name = "";
+    end
     if (!$value$plusargs("case=%s", case_list)) begin
       case_list = kingbird_steps::default_cases(test_name);
     end
@@ -3494,23 +4426,44 @@
 
     kingbird_steps::power_on_reset(tck_running);
     case (test_name)
-      "workload":    kingbird_steps::test_workload();
-      "idle":        kingbird_steps::test_idle();
-      "partial":     kingbird_steps::test_partial();
-      "trigger":     kingbird_steps::test_trigger();
-      "reset":       kingbird_steps::test_reset();
-      "tck_stopped": kingbird_steps::test_tck_stopped();
-      "ahb_access":  kingbird_steps::test_ahb_access();
-      "ppm":         kingbird_steps::test_plain();
-      "ahb_wait":    kingbird_steps::test_ahb_wait();
-      "spacing":     kingbird_steps::test_plain();
-      "mbist":       kingbird_steps::test_mbist();
-      "drain":       kingbird_steps::test_drain();
-      default:       kingbird_steps::fail($sformatf("unknown test '%s'", test_name));
+      "workload":     kingbird_steps::test_workload();
+      "idle":         kingbird_steps::test_idle();
+      "partial":      kingbird_steps::test_partial();
+      "trigger":      kingbird_steps::test_trigger();
+      "reset":        kingbird_steps::test_reset();
+      "tck_stopped":  kingbird_steps::test_tck_stopped();
+      "ahb_access":   kingbird_steps::test_ahb_access();
+      "ppm":          kingbird_steps::test_plain();
+      "ahb_wait":     kingbird_steps::test_ahb_wait();
+      "spacing":      kingbird_steps::test_plain();
+      "mbist":        kingbird_steps::test_mbist();
+      "drain":        kingbird_steps::test_drain();
+      "single_shot":  kingbird_steps::test_single_shot();
+      "single_rearm": kingbird_steps::test_single_rearm();
+      "single_off":   kingbird_steps::test_single_off();
+      "single_race":  kingbird_steps::test_single_race();
+      "single_merge": kingbird_steps::test_single_merge();
+      "single_write": kingbird_steps::test_single_write();
+      "revision":     kingbird_steps::test_revision();
+      "single":       kingbird_steps::test_single();
+      default:        kingbird_steps::fail($sformatf("unknown test '%s'", test_name));
     endcase
     if (case_list != "" && !case_loaded && error_count == 0) begin
       kingbird_steps::fail("no case was played");
     end
+
+    // sequence after a passed test
+    if (then_name != "" && error_count == 0) begin
+      case (then_name)
+        "single": begin
+          kingbird_steps::restart_run("single_shot");
+          kingbird_steps::test_single();
+        end
+        default: kingbird_steps::fail($sformatf("unknown test '%s' after test %s", then_name, test_name));
+      endcase
+    end else if (then_name != "") begin
+      kingbird_steps::note($sformatf("test %s left out after the errors of test %s", then_name, test_name));
+    end
     kingbird_steps::finish_run();
   end
 
