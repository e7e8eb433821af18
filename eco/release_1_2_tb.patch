# ==============================================================================
#  release_1_2_tb.patch
#  Release 1.2 testbench runs and revision
# ==============================================================================

--- a/tb/kingbird_tb.sv
+++ b/tb/kingbird_tb.sv
@@ -46,7 +46,7 @@
   localparam int  BIST_256_WORDS   = 2561;
 
   // register map
-  localparam logic [31:0] ID_VALUE        = 32'h4B42_0101;
+  localparam logic [31:0] ID_VALUE        = 32'h4B42_0102;
   localparam logic [15:0] REG_ID          = 16'h0000;
   localparam logic [15:0] REG_STATUS      = 16'h0004;
   localparam logic [15:0] REG_EVENT_COUNT = 16'h0008;
@@ -106,6 +106,27 @@
   localparam int         MERGE_EVENTS   = 64;
   localparam real        RUN_ALIGN_NS   = 200.0;
 
+  // limit table, long freeze and MBIST setup runs
+  localparam int         LIMIT_SAMPLES     = 16384;
+  localparam int         LIMIT_ROUNDS      = 2;
+  localparam int         LONG_POST         = 133;
+  localparam int         POST_SAMPLES      = 360;
+  localparam int         POST_WORDS        = 256;
+  localparam int         SETUP_WORDS       = 96;
+  localparam int         SETUP_STOP_CYCLES = 52;
+
+  // adaptation runs
+  localparam int         ADAPT_STEP     = 10;
+  localparam int         ADAPT_PAUSE    = 40;
+  localparam int         ADAPT_GAP      = 60;
+  localparam int         ADAPT_TAIL     = 16;
+  localparam int         ADAPT_SAMPLES  = 33;
+  localparam int         ADAPT_LONG     = 96;
+  localparam int         ADAPT_PHASES   = 10;
+  localparam int         ADAPT_MARGIN   = 2;
+  localparam real        ADAPT_WRITE_NS = 2000.0;
+  localparam int         IDLE_POLLS     = 100;
+
   localparam int MATCH_NONE = 0;
   localparam int MATCH_LIST = 1;
   localparam int MATCH_FREE = 2;
@@ -250,6 +271,8 @@
   int    case_flags;
   int    steady_index;
   int    stop_line;
+  int    pause_line;
+  int    resume_count;
 
   // ==========================================================================
   // Sample streams and the trigger output
@@ -587,6 +610,12 @@
       case_flags      = int'(case_meta[5]);
       steady_index    = int'(case_meta[6]);
       stop_line       = (case_meta[7] === 32'hFFFF_FFFF) ? 0 : int'(case_meta[7]);
+      pause_line      = (case_meta[8] === 32'hFFFF_FFFF) ? -1 : int'(case_meta[8]);
+      resume_count    = (case_meta[9] === 32'hFFFF_FFFF) ? 0 : int'(case_meta[9]);
+      if (resume_count > config_count) begin
+        fail($sformatf("case %s makes %0d of its %0d config writes at the pause", name, resume_count, config_count));
+        return;
+      end
       if (config_count > MAX_CONFIG || sample_total[0] > MAX_SAMPLES || sample_total[1] > MAX_SAMPLES
           || event_total > MAX_EVENTS || memory_total > MAX_MEMORY) begin
         fail($sformatf("case %s is larger than the bench holds", name));
@@ -1301,14 +1330,19 @@
       end
     endtask
 
+    // A case with a pause keeps its last resume_count writes for the pause.
     static task apply_config();
+      apply_config_lines(0, config_count - resume_count);
+    endtask
+
+    static task apply_config_lines(input int first, input int last);
       logic [15:0] address;
       logic [31:0] data;
       int          k;
-      k = 0;
-      while (k < config_count) begin
+      k = first;
+      while (k < last) begin
         batch_clear();
-        while (k < config_count && batch_count < 256) begin
+        while (k < last && batch_count < 256) begin
           address = case_config[k][47:32];
           data    = case_config[k][31:0];
           batch_add(1'b1, address, data);
@@ -1396,6 +1430,33 @@
       wait (!stream_on[0] && !stream_on[1]);
     endtask
 
+    // Offers the rest of both streams, the next line after its own gap.
+    static task resume_streams();
+      logic [39:0] word;
+      @(negedge clk);
+      for (int channel = 0; channel < 2; channel++) begin
+        stream_limit[channel] = sample_total[channel];
+        if (stream_index[channel] < sample_total[channel]) begin
+          word                       = sample_word(channel, stream_index[channel]);
+          stream_next_cycle[channel] = cycle + 2 + longint'(word[39:32]);
+          stream_on[channel]         = 1'b1;
+        end
+      end
+    endtask
+
+    static task wait_idle(input int channel, input string what);
+      logic [31:0] status;
+      int          polls;
+      polls = 0;
+      do begin
+        read_value(channel_register(channel, CH_STATUS), status, "channel STATUS");
+        polls++;
+      end while (status[3] && polls < IDLE_POLLS);
+      if (status[3]) begin
+        fail($sformatf("ch%0d STATUS active still 1 after %0d polls %s", channel, polls, what));
+      end
+    endtask
+
     static task drain();
       repeat (DRAIN_CYCLES + LATENCY_LIMIT + 8) @(posedge clk);
       while (cycle - last_event_cycle < 40) begin
@@ -1585,7 +1646,11 @@
 
     static task play_stream_and_check();
       watchdog_set({"stream of case ", case_name}, stream_ns() * 1.5 + 200000.0);
-      start_streams(sample_total[0], sample_total[1]);
+      if (pause_line >= 0) begin
+        play_to_pause();
+      end else begin
+        start_streams(sample_total[0], sample_total[1]);
+      end
       if (stop_line > 0) begin
         disarm_after_stop();
       end
@@ -1595,6 +1660,22 @@
       check_case_end();
     endtask
 
+    // Both streams stop after the pause line. Once both channels are idle the
+    // writes kept for the pause are made, and the streams go on.
+    static task play_to_pause();
+      int limit [2];
+      for (int channel = 0; channel < 2; channel++) begin
+        limit[channel] = (pause_line + 1 < sample_total[channel]) ? pause_line + 1 : sample_total[channel];
+      end
+      start_streams(limit[0], limit[1]);
+      wait_streams();
+      wait_idle(0, "at the pause");
+      wait_idle(1, "at the pause");
+      apply_config_lines(config_count - resume_count, config_count);
+      note($sformatf("case %s: %0d writes on idle channels after line %0d", case_name, resume_count, pause_line));
+      resume_streams();
+    endtask
+
     static task play_case(input string name);
       load_case(name);
       if (!case_loaded) begin
@@ -4077,6 +4158,379 @@
     endtask
 
     // ==========================================================================
+    // test=adapt_on, adapt_off_end, adapt_off_stream
+    // ==========================================================================
+
+    // Adaptation is turned on while channel 0 is idle between the two halves
+    // of the case, and the model follows the write.
+    static task test_adapt_on();
+      watchdog_set("adapt_on setup", 400000.0);
+      play_case("adapt_on");
+      if (case_loaded && pause_line < 0) begin
+        fail("case adapt_on has no pause");
+      end
+    endtask
+
+    // The first samples of case adapt_on at the full rate. With pause, the
+    // sample of line pause waits ADAPT_PAUSE cycles and the next ADAPT_GAP.
+    static function void adapt_stream(input int count, input int pause);
+      int gap;
+      for (int k = 0; k < count; k++) begin
+        gap = SAMPLE_SPACING;
+        if (pause >= 0 && k == pause) begin
+          gap = ADAPT_PAUSE;
+        end else if (pause >= 0 && k == pause + 1) begin
+          gap = ADAPT_GAP;
+        end
+        case_samples0[k][39:32] = 8'(gap);
+      end
+      sample_total[0] = count;
+      sample_total[1] = 0;
+    endfunction
+
+    static task load_adapt_samples();
+      load_case("adapt_on");
+      if (case_loaded && sample_total[0] < ADAPT_LONG) begin
+        fail($sformatf("case adapt_on has %0d samples, the adaptation runs need %0d", sample_total[0], ADAPT_LONG));
+        case_loaded = 1'b0;
+      end
+    endtask
+
+    static function logic [31:0] tap_pattern(input int set, input int word);
+      return 32'h5A00_0000 | (32'(set) << 8) | 32'(word);
+    endfunction
+
+    // Words of a set up to the first word past the last tap
+    static task prefill_tap_set(input int set);
+      batch_clear();
+      for (int k = 0; k <= eq_taps_seen; k++) begin
+        batch_add(1'b1, memory_address(0, MEMORY_TAPS, set * 32 + k), tap_pattern(set, k));
+      end
+      batch_run();
+      batch_expect_okay("tap store prefill");
+    endtask
+
+    static task read_tap_set(input int set, output logic [31:0] words [$]);
+      batch_clear();
+      for (int k = 0; k <= eq_taps_seen; k++) begin
+        batch_add(1'b0, memory_address(0, MEMORY_TAPS, set * 32 + k), 32'h0);
+      end
+      batch_run();
+      batch_expect_okay("tap store readback");
+      words.delete();
+      for (int k = 0; k <= eq_taps_seen; k++) begin
+        words.push_back(batch_data[k]);
+      end
+    endtask
+
+    // The clk side makes a write before its data phase ends, so busy must
+    // read 0 once EQ_TAPS + 8 cycles have passed after that.
+    static task check_tap_ended(input int op, input int set, input string what, output bit ended);
+      logic [31:0] status;
+      logic [31:0] command;
+      repeat (eq_taps_seen + 8) @(posedge clk);
+      read_value(channel_register(0, CH_STATUS), status, "channel STATUS");
+      read_value(channel_register(0, CH_TAP_COMMAND), command, "TAP_COMMAND");
+      ended = !status[2] && !command[16];
+      if (!ended) begin
+        fail($sformatf("%s: tap operation %0d on set %0d is still busy %0d cycles after its write (STATUS %h, TAP_COMMAND %h)",
+                       what, op, set, eq_taps_seen + 8, status, command));
+      end
+    endtask
+
+    static task timed_tap_command(input int op, input int set, input string what, output bit ended);
+      write_check(channel_register(0, CH_TAP_COMMAND), 32'h0000_1000 | (32'(op) << 8) | 32'(set), "TAP_COMMAND");
+      check_tap_ended(op, set, what, ended);
+    endtask
+
+    // One point: from rst_n channel 0 adapts with EQ_STEP 10, its stream
+    // starts offset cycles after an origin as in test=single_race, and with
+    // turn_off CONTROL is written with adapt 0 ADAPT_WRITE_NS after the
+    // origin. With save, a save into set 4 is written right after it. The
+    // cycles returned count from the origin, and pause_cycle is the valid
+    // cycle of line pause, or of the last line without a pause.
+    static task adapt_point(input int offset, input int count, input int pause, input bit turn_off, input bit save,
+                            input string what, output real accept_cycle, output real done_cycle,
+                            output longint first_cycle, output longint pause_cycle, output longint symbols,
+                            output bit ended);
+      realtime origin;
+      longint  origin_cycle;
+      longint  id;
+      longint  save_id;
+      int      slot;
+      watchdog_set({"adaptation point ", what}, 200000.0);
+      pulse_rst_n(RST_MIN_NS);
+      wait_reset_seen();
+      adapt_stream(count, pause);
+      if (save) begin
+        prefill_tap_set(4);
+      end
+      write_check(channel_register(0, CH_EQ_STEP), 32'(ADAPT_STEP), "EQ_STEP");
+      write_check(channel_register(0, CH_CONTROL), 32'h0000_0007, "CONTROL");
+      control_value[0]     = 32'h0000_0007;
+      armed_since_reset[0] = 1'b1;
+      repeat (12) @(posedge hclk);
+      origin = real'(longint'($realtime / 40.0) + 2) * 40.0;
+      wait_until(origin);
+      origin_cycle = cycle;
+      id           = -1;
+      ended        = 1'b1;
+      fork
+        begin
+          #(real'(offset) * clk_period_ns + 1.0);
+          start_streams(count, 0);
+        end
+        begin
+          if (turn_off) begin
+            #(ADAPT_WRITE_NS);
+            id = ahb_issue(word_request(1'b1, channel_register(0, CH_CONTROL), 32'h0000_0005));
+            if (save) begin
+              save_id = ahb_issue(word_request(1'b1, channel_register(0, CH_TAP_COMMAND), 32'h0000_1004));
+              wait (ahb_completed > save_id);
+              check_tap_ended(0, 4, {what, ", with input"}, ended);
+            end
+          end
+        end
+      join
+      wait_streams();
+      accept_cycle = 0.0;
+      done_cycle   = 0.0;
+      if (turn_off) begin
+        wait (ahb_completed > id);
+        slot         = int'(id % AHB_RING);
+        accept_cycle = (ahb_accept_times[slot] - origin) / clk_period_ns;
+        done_cycle   = (ahb_done_times[slot] - origin) / clk_period_ns;
+        if (ahb_results[slot].error || ahb_results[slot].aborted) begin
+          fail("CONTROL write got ERROR");
+        end
+        control_value[0] = 32'h0000_0005;
+      end
+      first_cycle = sample_cycle[0][0] - origin_cycle;
+      pause_cycle = sample_cycle[0][(pause >= 0) ? pause : count - 1] - origin_cycle;
+      wait_idle(0, {"after the stream of ", what});
+      read_symbols(0, symbols);
+    endtask
+
+    // A length whose last sample, after the pause, gives a mid interpolant
+    // and no symbol
+    static task find_mid_length(output int count, output longint symbols);
+      real    accept_cycle;
+      real    done_cycle;
+      longint first_cycle;
+      longint pause_cycle;
+      longint shorter;
+      bit     ended;
+      count = ADAPT_SAMPLES;
+      adapt_point(0, count - 1, -1, 1'b0, 1'b0, "of length", accept_cycle, done_cycle, first_cycle, pause_cycle,
+                  shorter, ended);
+      adapt_point(0, count, count - 1, 1'b0, 1'b0, "of length", accept_cycle, done_cycle, first_cycle, pause_cycle,
+                  symbols, ended);
+      if (symbols != shorter) begin
+        shorter = symbols;
+        count++;
+        adapt_point(0, count, count - 1, 1'b0, 1'b0, "of length", accept_cycle, done_cycle, first_cycle, pause_cycle,
+                    symbols, ended);
+        if (symbols != shorter) begin
+          fail($sformatf("streams of %0d and %0d samples both end on an on-time interpolant", count - 1, count));
+        end
+      end
+      note($sformatf("streams of %0d samples end on a mid interpolant after %0d symbols", count, symbols));
+    endtask
+
+    // With adaptation off, two saves give the same taps and write no word
+    // past the last tap, and a reset then a save give the initial taps. With
+    // stream, the second save runs while samples arrive. With saved, the first
+    // save was made during the point.
+    static task check_tap_saves(input string what, input bit stream, input bit saved);
+      logic [31:0] first  [$];
+      logic [31:0] second [$];
+      logic [31:0] reset  [$];
+      logic [31:0] initial_word;
+      bit          ended;
+      int          unwritten;
+      int          moved;
+      int          wrong;
+      if (!saved) begin
+        prefill_tap_set(4);
+      end
+      prefill_tap_set(5);
+      prefill_tap_set(6);
+      if (!saved) begin
+        timed_tap_command(0, 4, what, ended);
+        if (!ended) begin
+          return;
+        end
+      end
+      if (stream) begin
+        adapt_stream(ADAPT_SAMPLES, -1);
+        start_streams(ADAPT_SAMPLES, 0);
+        wait (stream_index[0] >= ADAPT_SAMPLES / 2);
+      end
+      timed_tap_command(0, 5, what, ended);
+      if (!ended) begin
+        return;
+      end
+      if (stream) begin
+        wait_streams();
+        wait_idle(0, {what, " after the stream with adaptation off"});
+      end
+      timed_tap_command(2, 0, what, ended);
+      if (!ended) begin
+        return;
+      end
+      timed_tap_command(0, 6, what, ended);
+      if (!ended) begin
+        return;
+      end
+      read_tap_set(4, first);
+      read_tap_set(5, second);
+      read_tap_set(6, reset);
+      unwritten = 0;
+      moved     = 0;
+      wrong     = 0;
+      for (int k = 0; k < eq_taps_seen; k++) begin
+        initial_word = (k == 2 * (eq_taps_seen / 4)) ? 32'h4000_0000 : 32'h0;
+        unwritten += (first[k] === tap_pattern(4, k)) ? 1 : 0;
+        moved     += (second[k] !== first[k]) ? 1 : 0;
+        wrong     += (reset[k] !== initial_word) ? 1 : 0;
+      end
+      if (unwritten > 0) begin
+        fail($sformatf("%s: the save left %0d tap words as they were", what, unwritten));
+      end
+      if (moved > 0) begin
+        fail($sformatf("%s: %0d taps moved between two saves with adaptation off", what, moved));
+      end
+      if (wrong > 0) begin
+        fail($sformatf("%s: %0d taps differ from the initial taps after a reset", what, wrong));
+      end
+      if (first[eq_taps_seen] !== tap_pattern(4, eq_taps_seen) || second[eq_taps_seen] !== tap_pattern(5, eq_taps_seen)
+          || reset[eq_taps_seen] !== tap_pattern(6, eq_taps_seen)) begin
+        fail($sformatf("%s: a save wrote past the last tap", what));
+      end
+    endtask
+
+    // Sweep of the stream against the write, with the cycle after the mid
+    // interpolant (line pause + 6) from the write's acceptance less
+    // ADAPT_MARGIN to its completion plus ADAPT_MARGIN. The write cycle
+    // cannot be seen from the ports, and this covers every cycle it can take.
+    static task sweep_pause(input int count, input int pause, input bit stream_after, input string name);
+      int     from;
+      int     to;
+      int     errors_before;
+      int     failed;
+      real    accept_cycle;
+      real    done_cycle;
+      longint first_cycle;
+      longint pause_cycle;
+      longint symbols;
+      longint reference;
+      longint base_cycle;
+      bit     ended;
+      string  what;
+      adapt_point(0, count, pause, 1'b1, stream_after, {name, " offset 0"}, accept_cycle, done_cycle, first_cycle,
+                  base_cycle, reference, ended);
+      from = int'(accept_cycle) - ADAPT_MARGIN - 6 - int'(base_cycle);
+      to   = int'(done_cycle) + 1 + ADAPT_MARGIN - 6 - int'(base_cycle);
+      note($sformatf("%s: line %0d in cycle %0d, write accepted at %0.1f and done at %0.1f, offsets %0d to %0d",
+                     name, pause, base_cycle, accept_cycle, done_cycle, from, to));
+      if (from < 0) begin
+        fail("ADAPT_WRITE_NS is too short for the sweep");
+        return;
+      end
+      failed = 0;
+      for (int offset = from; offset <= to; offset++) begin
+        errors_before = error_count;
+        what          = $sformatf("%s offset %0d, line %0d + 6 in cycle %0d", name, offset, pause, base_cycle + offset + 6);
+        adapt_point(offset, count, pause, 1'b1, stream_after, what, accept_cycle, done_cycle, first_cycle, pause_cycle,
+                    symbols, ended);
+        if (symbols != reference) begin
+          fail($sformatf("%s: %0d symbols were measured, %0d at offset 0", what, symbols, reference));
+        end
+        if (ended) begin
+          check_tap_saves(what, 1'b0, stream_after);
+        end
+        failed += (error_count != errors_before) ? 1 : 0;
+      end
+      note($sformatf("%s: %0d offsets, %0d failed", name, to - from + 1, failed));
+    endtask
+
+    // Adaptation is turned off just after the mid interpolant of the last
+    // symbol, whose sample waits ADAPT_PAUSE cycles, and a save follows on
+    // the idle channel.
+    static task test_adapt_off_end();
+      int     taps;
+      int     count;
+      longint symbols;
+      watchdog_set("adapt_off_end setup", 400000.0);
+      load_adapt_samples();
+      if (!case_loaded) begin
+        return;
+      end
+      detect_eq_taps(0, taps);
+      find_mid_length(count, symbols);
+      sweep_pause(count, count - 1, 1'b0, "end");
+    endtask
+
+    // Adaptation is turned off while samples arrive every 4 cycles, at every
+    // phase of the symbol period, and the equalizer's assertions must hold.
+    // Saves follow on the idle channel and while a stream with adaptation off
+    // arrives. A second sweep turns adaptation off just after a mid
+    // interpolant that ADAPT_GAP cycles separate from the next sample, with a
+    // save written right after it, so that a slot left open shows as a save
+    // that waits for the next symbol.
+    static task test_adapt_off_stream();
+      int     taps;
+      int     count;
+      int     errors_before;
+      int     failed;
+      real    accept_cycle;
+      real    done_cycle;
+      longint first_cycle;
+      longint last_cycle;
+      longint symbols;
+      longint reference;
+      bit     ended;
+      string  what;
+      watchdog_set("adapt_off_stream setup", 400000.0);
+      load_adapt_samples();
+      if (!case_loaded) begin
+        return;
+      end
+      detect_eq_taps(0, taps);
+      adapt_point(0, ADAPT_LONG, -1, 1'b0, 1'b0, "without a write", accept_cycle, done_cycle, first_cycle, last_cycle,
+                  reference, ended);
+
+      failed = 0;
+      for (int offset = 0; offset < ADAPT_PHASES; offset++) begin
+        errors_before = error_count;
+        what          = $sformatf("phase offset %0d", offset);
+        note(what);
+        adapt_point(offset, ADAPT_LONG, -1, 1'b1, 1'b0, what, accept_cycle, done_cycle, first_cycle, last_cycle,
+                    symbols, ended);
+        if (real'(first_cycle) > accept_cycle - 64.0 || real'(last_cycle) < done_cycle + 64.0) begin
+          fail($sformatf("%s: the write is not in mid-stream (samples in cycles %0d to %0d)", what, first_cycle, last_cycle));
+        end
+        if (symbols != reference) begin
+          fail($sformatf("%s: %0d symbols were measured, %0d without the write", what, symbols, reference));
+        end
+        check_tap_saves(what, 1'b1, 1'b0);
+        failed += (error_count != errors_before) ? 1 : 0;
+      end
+      note($sformatf("phase: %0d offsets, %0d failed", ADAPT_PHASES, failed));
+
+      find_mid_length(count, symbols);
+      sweep_pause(count + ADAPT_TAIL, count - 1, 1'b1, "gap");
+    endtask
+
+    static task test_adaptation();
+      test_adapt_on();
+      restart_run("adapt_off_end");
+      test_adapt_off_end();
+      restart_run("adapt_off_stream");
+      test_adapt_off_stream();
+    endtask
+
+    // ==========================================================================
     // test=single
     // ==========================================================================
 
@@ -4118,6 +4572,206 @@
     endtask
 
     // ==========================================================================
+    // Host accesses that meet functional reads
+    // ==========================================================================
+
+    static function logic [31:0] limit_pattern(input int channel, input int word, input int round);
+      return {16'h0, 4'(word + 5 * round + 3 * channel), 12'(word * 37 + round * 1111 + channel * 599)};
+    endfunction
+
+    // IDLE transfers of 0 to 3 hclk cycles ahead of each word move the host
+    // accesses over every phase of the symbol period. Without them a run of
+    // transfers of equal length can keep one phase to the measurement reads.
+    static task batch_run_spaced();
+      int           issued;
+      int           collected;
+      ahb_result_t  result;
+      ahb_request_t idle;
+      idle       = word_request(1'b0, 16'h0000, 32'h0);
+      idle.trans = TRANS_IDLE;
+      issued     = 0;
+      collected  = 0;
+      while (collected < batch_count) begin
+        while (issued < batch_count && issued - collected < 32) begin
+          for (int gap = 0; gap < issued % 4; gap++) begin
+            void'(ahb_issue(idle));
+          end
+          batch_id[issued] = ahb_issue(word_request(batch_write[issued], batch_address[issued], batch_data[issued]));
+          issued++;
+        end
+        ahb_collect(batch_id[collected], result);
+        if (!batch_write[collected]) begin
+          batch_data[collected] = result.rdata;
+        end
+        batch_error[collected] = result.error || result.aborted;
+        collected++;
+      end
+    endtask
+
+    // Both channels measure QPSK at one sample every four cycles, and each
+    // symbol reads its limit table entry. A host access that meets such a
+    // read waits for it, and every word then reads back as written.
+    static task test_limit_meet();
+      int     reported;
+      int     wrong;
+      int     channel;
+      int     word;
+      longint symbols [2];
+      watchdog_set("limit tables under measurement", 2000000.0);
+      single_stream(LIMIT_SAMPLES);
+      case_name = "limit_meet";
+      control_value[0] = 32'h1;
+      control_value[1] = 32'h1;
+      write_check(channel_register(0, CH_CONTROL), 32'h1, "ch0 CONTROL");
+      write_check(channel_register(1, CH_CONTROL), 32'h1, "ch1 CONTROL");
+      start_streams(LIMIT_SAMPLES, LIMIT_SAMPLES);
+      wait (stream_index[0] >= 64 && stream_index[1] >= 64);
+
+      for (int round = 0; round < LIMIT_ROUNDS; round++) begin
+        note($sformatf("limit table round %0d while both channels measure", round));
+        batch_clear();
+        for (int k = 0; k < 512; k++) begin
+          channel = k % 2;
+          word    = k / 2;
+          batch_add(1'b1, memory_address(channel, MEMORY_LIMITS, word), limit_pattern(channel, word, round));
+        end
+        for (int k = 0; k < 512; k++) begin
+          channel = k % 2;
+          word    = k / 2;
+          batch_add(1'b0, memory_address(channel, MEMORY_LIMITS, word), 32'h0);
+        end
+        batch_run_spaced();
+        batch_expect_okay("limit tables under measurement");
+        reported = 0;
+        wrong    = 0;
+        for (int k = 512; k < 1024; k++) begin
+          channel = (k - 512) % 2;
+          word    = (k - 512) / 2;
+          if (batch_data[k] !== limit_pattern(channel, word, round)) begin
+            wrong++;
+            if (reported < 4) begin
+              fail($sformatf("round %0d: ch%0d limit_table[%0d] reads %h after a write of %h while measuring",
+                             round, channel, word, batch_data[k], limit_pattern(channel, word, round)));
+              reported++;
+            end
+          end
+        end
+        if (wrong > 0) begin
+          fail($sformatf("round %0d: %0d of 512 limit table words differ from the host's writes", round, wrong));
+        end
+      end
+
+      if (!stream_on[0] || !stream_on[1]) begin
+        fail("the streams ended before the last limit table access");
+      end
+      @(negedge clk);
+      stream_on[0] = 1'b0;
+      stream_on[1] = 1'b0;
+      drain();
+      for (int k = 0; k < 2; k++) begin
+        read_symbols(k, symbols[k]);
+        if (symbols[k] < longint'(stream_index[k] / 2 - 8)) begin
+          fail($sformatf("ch%0d measured %0d symbols of %0d samples", k, symbols[k], stream_index[k]));
+        end
+      end
+      note($sformatf("%0d and %0d symbols measured during the limit table accesses", symbols[0], symbols[1]));
+    endtask
+
+    // ==========================================================================
+    // Long freeze of channel 1
+    // ==========================================================================
+
+    // A freeze of channel 1 with HISTORY[8:0] above 127 keeps the event's
+    // symbol 0 and the next HISTORY[8:0] symbols.
+    static task test_history_post();
+      longint symbols;
+      watchdog_set("long freeze", 1000000.0);
+      single_stream(POST_SAMPLES);
+      single_limit_table(1);
+      write_check(channel_register(1, CH_REGION_MASK), 32'h0000_0002, "REGION_MASK");
+      write_check(channel_register(1, CH_TRIGGER_MASK), {24'h0, SINGLE_CAUSE}, "TRIGGER_MASK");
+      write_check(channel_register(1, CH_HISTORY), 32'(LONG_POST), "HISTORY");
+      match_mode[1]    = MATCH_FREE;
+      free_deadline[1] = -1;
+      free_seen[1]     = 1'b0;
+      prefill_measure(1, POST_WORDS);
+      single_control(1, 32'h0000_0071);
+
+      note($sformatf("freeze of ch1 with HISTORY %0d", LONG_POST));
+      single_burst(0, POST_SAMPLES);
+      read_symbols(1, symbols);
+      if (symbols < longint'(LONG_POST + 16)) begin
+        fail($sformatf("only %0d symbols were measured", symbols));
+      end
+      expect_status(1, 32'h1, 32'h1, "after the long freeze");
+      expect_history(1, 0, 0, LONG_POST, POST_WORDS, "history of a long freeze");
+    endtask
+
+    // ==========================================================================
+    // MBIST setup length
+    // ==========================================================================
+
+    // Each trial stops the event log test with tap_rst_n at the same offset
+    // from the start update and the same phase of tck to clk. The setup ahead
+    // of the first write has a fixed length, and the trials therefore clear
+    // the same words whatever the wait between bist_mode and start.
+    static task test_bist_setup();
+      int cleared;
+      int first_cleared;
+      int reported;
+      watchdog_set("MBIST setup length", 2000000.0);
+      first_cleared = -1;
+      for (int trial = 0; trial < 3; trial++) begin
+        batch_clear();
+        for (int word = 0; word < SETUP_WORDS; word++) begin
+          batch_add(1'b1, log_address(word), 32'h6E00_0000 | 32'(word + 1));
+        end
+        batch_run();
+        batch_expect_okay("event log fill before a stopped BIST");
+        ijtag_set_sibs(3'b100);
+        wait_until(real'(longint'($realtime / RUN_ALIGN_NS) + 1) * RUN_ALIGN_NS);
+        tdr_write(2, 9'h006);
+        wait_bist_enable(1'b1);
+        wait_until(real'(longint'($realtime / RUN_ALIGN_NS) + 2 + ((trial == 2) ? 1 : 0)) * RUN_ALIGN_NS);
+        tdr_write(2, 9'h007);
+        wait_until(update_time + real'(SETUP_STOP_CYCLES) * clk_period_ns);
+        pulse_tap_rst_n(TAP_RESET_MIN_NS);
+        wait_bist_enable(1'b0);
+
+        batch_clear();
+        for (int word = 0; word < SETUP_WORDS; word++) begin
+          batch_add(1'b0, log_address(word), 32'h0);
+        end
+        batch_run();
+        batch_expect_okay("event log reads after a stopped BIST");
+        cleared = 0;
+        while (cleared < SETUP_WORDS && batch_data[cleared] === 32'h0) begin
+          cleared++;
+        end
+        if (cleared == 0 || cleared == SETUP_WORDS) begin
+          fail($sformatf("trial %0d: %0d of %0d event log words cleared by a stopped BIST", trial, cleared, SETUP_WORDS));
+        end
+        reported = 0;
+        for (int word = cleared; word < SETUP_WORDS; word++) begin
+          if (batch_data[word] !== (32'h6E00_0000 | 32'(word + 1)) && reported < 4) begin
+            fail($sformatf("trial %0d: words 0 to %0d are cleared, then word %0d reads %h", trial, cleared - 1, word,
+                           batch_data[word]));
+            reported++;
+          end
+        end
+        note($sformatf("trial %0d: event log words 0 to %0d cleared", trial, cleared - 1));
+        if (first_cleared < 0) begin
+          first_cleared = cleared;
+        end else if (cleared != first_cleared) begin
+          fail($sformatf("trial %0d clears %0d words and trial 0 cleared %0d, with the same stop offset",
+                         trial, cleared, first_cleared));
+        end
+      end
+      ijtag_expect_length(3, "after the stopped BIST runs");
+      read_check(REG_STATUS, 32'h0, "global STATUS after the stopped BIST runs");
+    endtask
+
+    // ==========================================================================
     // Cases of each test
     // ==========================================================================
 
@@ -4426,27 +5080,34 @@
 
     kingbird_steps::power_on_reset(tck_running);
     case (test_name)
-      "workload":     kingbird_steps::test_workload();
-      "idle":         kingbird_steps::test_idle();
-      "partial":      kingbird_steps::test_partial();
-      "trigger":      kingbird_steps::test_trigger();
-      "reset":        kingbird_steps::test_reset();
-      "tck_stopped":  kingbird_steps::test_tck_stopped();
-      "ahb_access":   kingbird_steps::test_ahb_access();
-      "ppm":          kingbird_steps::test_plain();
-      "ahb_wait":     kingbird_steps::test_ahb_wait();
-      "spacing":      kingbird_steps::test_plain();
-      "mbist":        kingbird_steps::test_mbist();
-      "drain":        kingbird_steps::test_drain();
-      "single_shot":  kingbird_steps::test_single_shot();
-      "single_rearm": kingbird_steps::test_single_rearm();
-      "single_off":   kingbird_steps::test_single_off();
-      "single_race":  kingbird_steps::test_single_race();
-      "single_merge": kingbird_steps::test_single_merge();
-      "single_write": kingbird_steps::test_single_write();
-      "revision":     kingbird_steps::test_revision();
-      "single":       kingbird_steps::test_single();
-      default:        kingbird_steps::fail($sformatf("unknown test '%s'", test_name));
+      "workload":         kingbird_steps::test_workload();
+      "idle":             kingbird_steps::test_idle();
+      "partial":          kingbird_steps::test_partial();
+      "trigger":          kingbird_steps::test_trigger();
+      "reset":            kingbird_steps::test_reset();
+      "tck_stopped":      kingbird_steps::test_tck_stopped();
+      "ahb_access":       kingbird_steps::test_ahb_access();
+      "ppm":              kingbird_steps::test_plain();
+      "ahb_wait":         kingbird_steps::test_ahb_wait();
+      "spacing":          kingbird_steps::test_plain();
+      "mbist":            kingbird_steps::test_mbist();
+      "drain":            kingbird_steps::test_drain();
+      "single_shot":      kingbird_steps::test_single_shot();
+      "single_rearm":     kingbird_steps::test_single_rearm();
+      "single_off":       kingbird_steps::test_single_off();
+      "single_race":      kingbird_steps::test_single_race();
+      "single_merge":     kingbird_steps::test_single_merge();
+      "single_write":     kingbird_steps::test_single_write();
+      "revision":         kingbird_steps::test_revision();
+      "single":           kingbird_steps::test_single();
+      "adapt_on":         kingbird_steps::test_adapt_on();
+      "adapt_off_end":    kingbird_steps::test_adapt_off_end();
+      "adapt_off_stream": kingbird_steps::test_adapt_off_stream();
+      "adaptation":       kingbird_steps::test_adaptation();
+      "limit_meet":       kingbird_steps::test_limit_meet();
+      "history_post":     kingbird_steps::test_history_post();
+      "bist_setup":       kingbird_steps::test_bist_setup();
+      default:            kingbird_steps::fail($sformatf("unknown test '%s'", test_name));
     endcase
     if (case_list != "" && !case_loaded && error_count == 0) begin
       kingbird_steps::fail("no case was played");
@@ -4459,6 +5120,22 @@
           kingbird_steps::restart_run("single_shot");
           kingbird_steps::test_single();
         end
+        "adaptation": begin
+          kingbird_steps::restart_run("adapt_on");
+          kingbird_steps::test_adaptation();
+        end
+        "limit_meet": begin
+          kingbird_steps::restart_run("limit_meet");
+          kingbird_steps::test_limit_meet();
+        end
+        "history_post": begin
+          kingbird_steps::restart_run("history_post");
+          kingbird_steps::test_history_post();
+        end
+        "bist_setup": begin
+          kingbird_steps::restart_run("bist_setup");
+          kingbird_steps::test_bist_setup();
+        end
         default: kingbird_steps::fail($sformatf("unknown test '%s' after test %s", then_name, test_name));
       endcase
     end else if (then_name != "") begin
