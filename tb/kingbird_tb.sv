`timescale 1ns/1ps
// ============================================================================
// kingbird_tb.sv : self-checking top-level testbench of Kingbird-MQT
// ============================================================================

module kingbird_tb;

  // ==========================================================================
  // Figures of the specification
  // ==========================================================================

  // clocks
  localparam real HCLK_PERIOD_NS   = 20.0;
  localparam real TCK_PERIOD_NS    = 50.0;
  localparam real HCLK_PHASE_NS    = 3.3;
  localparam real TCK_PHASE_NS     = 11.7;
  localparam real INPUT_DELAY_NS   = 1.0;
  localparam real AHB_DRIVE_NS     = 2.0;
  localparam real TAP_DRIVE_NS     = 10.0;

  // reset lengths and the hclk view of rst_n
  localparam real RST_MIN_NS       = 100.0;
  localparam real HRESET_MIN_NS    = 400.0;
  localparam real TAP_RESET_MIN_NS = 150.0;
  localparam int  RESET_SEEN_CLK   = 3;
  localparam int  RESET_SEEN_HCLK  = 3;

  // data path
  localparam int  LATENCY_LIMIT    = 24;
  localparam int  DRAIN_CYCLES     = 64;
  localparam int  SAMPLE_SPACING   = 4;
  localparam int  LOG_EVENTS       = 256;

  // worst wait states of a transfer, in hclk cycles
  localparam int  WAIT_REGISTER    = 7;
  localparam int  WAIT_MEMORY      = 8;
  localparam int  WAIT_EVENT_LOG   = 9;
  localparam int  WAIT_UNMAPPED    = 8;
  localparam int  WAIT_REFUSED     = 1;
  localparam int  WAIT_FOLLOWING   = 3;
  localparam int  MAX_TAPS         = 28;

  // MBIST clk cycles
  localparam int  BIST_SETUP       = 13;
  localparam int  BIST_512_WORDS   = 5121;
  localparam int  BIST_256_WORDS   = 2561;

  // register map
  localparam logic [31:0] ID_VALUE        = 32'h4B42_0100;
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_STATUS      = 16'h0004;
  localparam logic [15:0] REG_EVENT_COUNT = 16'h0008;
  localparam logic [15:0] REG_LOG_POINTER = 16'h000C;
  localparam logic [15:0] REG_SCRATCH     = 16'h0010;

  localparam logic [7:0]  CH_CONTROL      = 8'h00;
  localparam logic [7:0]  CH_TAP_COMMAND  = 8'h04;
  localparam logic [7:0]  CH_TIMING_GAIN  = 8'h08;
  localparam logic [7:0]  CH_CARRIER_GAIN = 8'h0C;
  localparam logic [7:0]  CH_EQ_STEP      = 8'h10;
  localparam logic [7:0]  CH_AVG_LIMIT    = 8'h14;
  localparam logic [7:0]  CH_MAG_LIMIT    = 8'h18;
  localparam logic [7:0]  CH_REGION_MASK  = 8'h1C;
  localparam logic [7:0]  CH_BURST_LENGTH = 8'h20;
  localparam logic [7:0]  CH_TRIGGER_MASK = 8'h24;
  localparam logic [7:0]  CH_HISTORY      = 8'h28;
  localparam logic [7:0]  CH_STATUS       = 8'h2C;
  localparam logic [7:0]  CH_SYMBOL_COUNT = 8'h30;
  localparam logic [7:0]  CH_SAMPLE_COUNT = 8'h34;

  localparam logic [15:0] EVENT_LOG_BASE  = 16'h4000;
  localparam int          MEMORY_RAW0     = 0;
  localparam int          MEMORY_RAW1     = 1;
  localparam int          MEMORY_INTERP   = 2;
  localparam int          MEMORY_EQUAL    = 3;
  localparam int          MEMORY_MEASURE  = 4;
  localparam int          MEMORY_TAPS     = 5;
  localparam int          MEMORY_LIMITS   = 6;

  // TDR fields
  localparam int TDR_DONE = 16;
  localparam int TDR_FAIL = 17;

  // ==========================================================================
  // Bench sizes
  // ==========================================================================

  localparam int MAX_CONFIG  = 4096;
  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_EVENTS  = 32768;
  localparam int MAX_MEMORY  = 16384;
  localparam int MAX_BATCH   = 16384;
  localparam int AHB_RING    = 1024;
  localparam int AHB_TIMEOUT = 2000;
  localparam int MAX_ERRORS  = 40;

  localparam int MATCH_NONE = 0;
  localparam int MATCH_LIST = 1;
  localparam int MATCH_FREE = 2;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        ch0_in_valid;
  logic [15:0] ch0_in_i;
  logic [15:0] ch0_in_q;
  logic        ch1_in_valid;
  logic [15:0] ch1_in_i;
  logic [15:0] ch1_in_q;
  logic        trig_valid;
  logic [40:0] trig_event;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic        hready;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        tck;
  logic        tap_rst_n;
  logic        ijtag_sel;
  logic        ijtag_ce;
  logic        ijtag_se;
  logic        ijtag_ue;
  logic        ijtag_si;
  logic        ijtag_so;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  kingbird dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ch0_in_valid (ch0_in_valid),
    .ch0_in_i     (ch0_in_i),
    .ch0_in_q     (ch0_in_q),
    .ch1_in_valid (ch1_in_valid),
    .ch1_in_i     (ch1_in_i),
    .ch1_in_q     (ch1_in_q),
    .trig_valid   (trig_valid),
    .trig_event   (trig_event),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hready       (hready),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .tck          (tck),
    .tap_rst_n    (tap_rst_n),
    .ijtag_sel    (ijtag_sel),
    .ijtag_ce     (ijtag_ce),
    .ijtag_se     (ijtag_se),
    .ijtag_ue     (ijtag_ue),
    .ijtag_si     (ijtag_si),
    .ijtag_so     (ijtag_so),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string   test_name;
  string   case_list;
  real     clk_period_ns;
  bit      tck_running;
  longint  cycle;
  int      error_count;
  bit      monitor_on;
  realtime watchdog_deadline;
  string   watchdog_phase;

  // figures
  int      max_latency;
  bit      latency_seen;
  real     cycles_per_symbol;
  bit      cycles_per_symbol_seen;
  realtime power_from_ns;
  realtime power_to_ns;
  bit      power_window_seen;

  // IJTAG network state as the bench set it
  logic [2:0] sib_open;
  logic [8:0] tdr_shadow [3];
  int         update_count;
  realtime    update_time;
  int         eq_taps_seen;
  realtime    last_handshake_done;

  // reset history, for the ERROR windows of the host
  realtime rst_assert_time;
  realtime rst_release_time;
  realtime hreset_assert_time;
  realtime hreset_release_time;

  // ==========================================================================
  // Case vectors
  // ==========================================================================

  logic [31:0] case_meta     [0:15];
  logic [47:0] case_config   [0:MAX_CONFIG-1];
  logic [39:0] case_samples0 [0:MAX_SAMPLES-1];
  logic [39:0] case_samples1 [0:MAX_SAMPLES-1];
  logic [71:0] case_events   [0:MAX_EVENTS-1];
  logic [47:0] case_memory   [0:MAX_MEMORY-1];

  string case_name;
  bit    case_loaded;
  int    config_count;
  int    sample_total [2];
  int    event_total;
  int    memory_total;
  int    case_flags;
  int    steady_index;
  int    stop_line;

  // ==========================================================================
  // Sample streams and the trigger output
  // ==========================================================================

  bit          stream_on          [2];
  int          stream_index       [2];
  longint      stream_next_cycle  [2];
  longint      stream_start_cycle;
  bit          stream_aborted;
  int          stream_limit       [2];
  longint      sample_cycle       [2][MAX_SAMPLES];
  int          accepted_count     [2];
  int          dropped_count      [2];
  longint      last_accept_cycle  [2];
  bit          any_accepted       [2];
  bit          hold_input_data;
  logic        drive_valid        [2];
  logic [15:0] drive_i            [2];
  logic [15:0] drive_q            [2];

  // expected events, split by channel
  int          expected_list      [2][MAX_EVENTS];
  int          expected_total     [2];
  int          expected_next      [2];
  longint      matched_cycle      [MAX_EVENTS];
  int          match_mode         [2];
  bit          events_allowed;
  longint      free_deadline      [2];
  longint      free_last_index    [2];
  bit          free_seen          [2];
  int          free_count         [2];

  // observed events since rst_n
  logic [40:0] seen_events [$];
  longint      seen_cycles [$];
  longint      last_event_cycle;
  bit [7:0]    cause_union;

  // steady state of each channel
  bit          steady_seen        [2];
  longint      steady_first_cycle [2];
  longint      steady_last_cycle  [2];
  longint      steady_first_index [2];
  longint      steady_last_index  [2];
  realtime     steady_first_time  [2];
  realtime     steady_last_time   [2];

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [7:0]  other_waits;
  } ahb_request_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    logic [15:0] waits;
  } ahb_result_t;

  ahb_request_t ahb_queue [$];
  ahb_result_t  ahb_results       [AHB_RING];
  realtime      ahb_accept_times  [AHB_RING];
  realtime      ahb_done_times    [AHB_RING];
  longint       ahb_pushed;
  longint       ahb_completed;
  bit           hresetn_release;

  ahb_request_t address_request;
  bit           address_valid;
  ahb_request_t data_request;
  bit           data_valid;
  realtime      data_accept_time;
  int           data_waits;
  bit           error_first_seen;
  bit           other_phase;
  int           other_count;
  bit           drive_hresetn_high;
  logic [3:0]   address_prot;
  logic         address_lock;

  // hready is the bus's: the other slave's while its data phase is on
  assign hready = other_phase ? (other_count == 0) : hreadyout;

  // Batches run pipelined, in order, with up to 32 transfers queued.
  logic [15:0] batch_address [MAX_BATCH];
  logic [31:0] batch_data    [MAX_BATCH];
  logic        batch_write   [MAX_BATCH];
  logic        batch_error   [MAX_BATCH];
  longint      batch_id      [MAX_BATCH];
  int          batch_count;

  // ==========================================================================
  // Configuration written since rst_n
  // ==========================================================================

  bit          armed_since_reset [2];
  logic [31:0] control_value     [2];
  logic [31:0] tap_shadow        [2][256];
  bit          tap_known         [2][256];
  bit          restore_done      [2];
  int          restore_set       [2];

  // ==========================================================================
  // test=ahb_wait
  // ==========================================================================

  bit reader_on;
  bit reader_done;
  int reader_reads;
  int reader_max_waits;
  int reader_contended;

  // ==========================================================================
  // test=reset
  // ==========================================================================

  bit traffic_on;
  bit traffic_done;
  int traffic_count;

  // ==========================================================================
  // Pins driven by the bench steps
  // ==========================================================================

  logic rst_n_drive;
  logic hresetn_drive;
  logic tap_rst_n_drive;
  logic ijtag_sel_drive;
  logic ijtag_ce_drive;
  logic ijtag_se_drive;
  logic ijtag_ue_drive;
  logic ijtag_si_drive;
  logic test_mode_drive;
  event pins_changed;

  // ==========================================================================
  // Bench steps
  // ==========================================================================

  class kingbird_steps;


    // ==========================================================================
    // Messages and verdict
    // ==========================================================================

    static function string now_text();
      return $sformatf("%0.1f ns", $realtime);
    endfunction

    static function void note(input string message);
      $display("bench: %s", message);
    endfunction

    static function void fail(input string message);
      if (error_count >= MAX_ERRORS) begin
        return;
      end
      $display("BENCH FAIL at %s: %s", now_text(), message);
      error_count++;
      if (error_count >= MAX_ERRORS) begin
        $display("BENCH FAIL: %0d errors, run stopped", error_count);
        $finish;
      end
    endfunction

    static function void finish_run();
      if (latency_seen) begin
        $display("FIGURE trigger_latency_cycles %0d", max_latency);
      end
      if (cycles_per_symbol_seen) begin
        $display("FIGURE cycles_per_symbol %0.3f", cycles_per_symbol);
      end
      if (power_window_seen) begin
        $display("FIGURE power_from_ns %0.1f", power_from_ns);
        $display("FIGURE power_to_ns %0.1f", power_to_ns);
      end
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      end
      $finish;
    endfunction

    static task watchdog_set(input string phase, input real duration_ns);
      watchdog_phase    = phase;
      watchdog_deadline = $realtime + duration_ns;
    endtask

    static function logic [39:0] sample_word(input int channel, input int index);
      if (channel == 0) begin
        return case_samples0[index];
      end
      return case_samples1[index];
    endfunction

    // A file that is missing or shorter than meta.hex says leaves the sentinel in
    // place; one that is longer overwrites the entry after the last.
    static task load_file48(input string path, input int count, input int limit, input bit is_config);
      logic [47:0] sentinel;
      sentinel = 48'hFEED_FACE_CAFE;
      if (count == 0) begin
        return;
      end
      if (is_config) begin
        case_config[count-1] = sentinel;
        if (count < limit) begin
          case_config[count] = sentinel;
        end
        $readmemh(path, case_config);
        if (case_config[count-1] === sentinel) begin
          fail($sformatf("case file %s is missing or has fewer than %0d lines", path, count));
        end
        if (count < limit && case_config[count] !== sentinel) begin
          fail($sformatf("case file %s has more than %0d lines", path, count));
        end
      end else begin
        case_memory[count-1] = sentinel;
        if (count < limit) begin
          case_memory[count] = sentinel;
        end
        $readmemh(path, case_memory);
        if (case_memory[count-1] === sentinel) begin
          fail($sformatf("case file %s is missing or has fewer than %0d lines", path, count));
        end
        if (count < limit && case_memory[count] !== sentinel) begin
          fail($sformatf("case file %s has more than %0d lines", path, count));
        end
      end
    endtask

    static task load_samples(input string path, input int channel, input int count);
      logic [39:0] sentinel;
      sentinel = 40'hFE_EDFA_CECA;
      if (count == 0) begin
        return;
      end
      if (channel == 0) begin
        case_samples0[count-1] = sentinel;
        if (count < MAX_SAMPLES) begin
          case_samples0[count] = sentinel;
        end
        $readmemh(path, case_samples0);
        if (case_samples0[count-1] === sentinel) begin
          fail($sformatf("case file %s is missing or has fewer than %0d lines", path, count));
        end
        if (count < MAX_SAMPLES && case_samples0[count] !== sentinel) begin
          fail($sformatf("case file %s has more than %0d lines", path, count));
        end
      end else begin
        case_samples1[count-1] = sentinel;
        if (count < MAX_SAMPLES) begin
          case_samples1[count] = sentinel;
        end
        $readmemh(path, case_samples1);
        if (case_samples1[count-1] === sentinel) begin
          fail($sformatf("case file %s is missing or has fewer than %0d lines", path, count));
        end
        if (count < MAX_SAMPLES && case_samples1[count] !== sentinel) begin
          fail($sformatf("case file %s has more than %0d lines", path, count));
        end
      end
    endtask

    static task load_events(input string path, input int count);
      logic [71:0] sentinel;
      sentinel = 72'hFE_EDFA_CECA_FEED_FACE;
      if (count == 0) begin
        return;
      end
      case_events[count-1] = sentinel;
      if (count < MAX_EVENTS) begin
        case_events[count] = sentinel;
      end
      $readmemh(path, case_events);
      if (case_events[count-1] === sentinel) begin
        fail($sformatf("case file %s is missing or has fewer than %0d lines", path, count));
      end
      if (count < MAX_EVENTS && case_events[count] !== sentinel) begin
        fail($sformatf("case file %s has more than %0d lines", path, count));
      end
    endtask

    static task load_case(input string name);
      string directory;
      int    errors_before;
      directory     = {"tests/cases/", name, "/"};
      case_name     = name;
      case_loaded   = 1'b0;
      errors_before = error_count;
      foreach (case_meta[i]) begin
        case_meta[i] = 32'hFFFF_FFFF;
      end
      $readmemh({directory, "meta.hex"}, case_meta);
      if (case_meta[0] === 32'hFFFF_FFFF || case_meta[6] === 32'hFFFF_FFFF) begin
        fail($sformatf("case %s is missing or incomplete (%smeta.hex)", name, directory));
        return;
      end
      config_count    = int'(case_meta[0]);
      sample_total[0] = int'(case_meta[1]);
      sample_total[1] = int'(case_meta[2]);
      event_total     = int'(case_meta[3]);
      memory_total    = int'(case_meta[4]);
      case_flags      = int'(case_meta[5]);
      steady_index    = int'(case_meta[6]);
      stop_line       = (case_meta[7] === 32'hFFFF_FFFF) ? 0 : int'(case_meta[7]);
      if (config_count > MAX_CONFIG || sample_total[0] > MAX_SAMPLES || sample_total[1] > MAX_SAMPLES
          || event_total > MAX_EVENTS || memory_total > MAX_MEMORY) begin
        fail($sformatf("case %s is larger than the bench holds", name));
        return;
      end
      load_file48({directory, "config.hex"}, config_count, MAX_CONFIG, 1'b1);
      load_samples({directory, "ch0_samples.hex"}, 0, sample_total[0]);
      load_samples({directory, "ch1_samples.hex"}, 1, sample_total[1]);
      load_events({directory, "events.hex"}, event_total);
      load_file48({directory, "memory.hex"}, memory_total, MAX_MEMORY, 1'b0);
      if (error_count != errors_before) begin
        return;
      end
      case_loaded = 1'b1;
      note($sformatf("case %s: %0d config writes, %0d and %0d samples, %0d events, %0d memory words",
                     name, config_count, sample_total[0], sample_total[1], event_total, memory_total));
    endtask

    static function string event_text(input logic [40:0] event_word);
      return $sformatf("ch%0d cause %02h index %0d", event_word[40], event_word[39:32], event_word[31:0]);
    endfunction

    static function void match_listed(input int channel, input logic [40:0] event_word);
      int          position;
      int          entry;
      logic [71:0] expected;
      int          sample;
      longint      latency;
      position = expected_next[channel];
      if (position >= expected_total[channel]) begin
        fail($sformatf("extra event %s at cycle %0d (case %s has %0d on this channel)",
                       event_text(event_word), cycle, case_name, expected_total[channel]));
        return;
      end
      entry    = expected_list[channel][position];
      expected = case_events[entry];
      expected_next[channel]++;
      matched_cycle[entry] = cycle;
      if (expected[40:0] !== event_word) begin
        fail($sformatf("event %0d of ch%0d is %s, expected %s (case %s line %0d)",
                       position, channel, event_text(event_word), event_text(expected[40:0]), case_name, entry));
        return;
      end
      sample = int'(expected[67:44]);
      if (sample >= stream_index[channel]) begin
        fail($sformatf("event %s came before its sample %0d was offered", event_text(event_word), sample));
        return;
      end
      latency = cycle - sample_cycle[channel][sample];
      if (latency < 1 || latency > LATENCY_LIMIT) begin
        fail($sformatf("event %s has trigger latency %0d cycles from sample %0d (limit %0d)",
                       event_text(event_word), latency, sample, LATENCY_LIMIT));
      end
      if (!latency_seen || int'(latency) > max_latency) begin
        max_latency = int'(latency);
      end
      latency_seen = 1'b1;
      if (longint'(expected[31:0]) >= longint'(steady_index)) begin
        if (!steady_seen[channel]) begin
          steady_seen[channel]        = 1'b1;
          steady_first_cycle[channel] = cycle;
          steady_first_index[channel] = longint'(expected[31:0]);
          steady_first_time[channel]  = $realtime;
        end
        steady_last_cycle[channel] = cycle;
        steady_last_index[channel] = longint'(expected[31:0]);
        steady_last_time[channel]  = $realtime;
      end
    endfunction

    // Events of a stream that the bench plays without expected events: the
    // format, the order and the end of events after a disarm are checked.
    static function void match_free(input int channel, input logic [40:0] event_word);
      if (free_deadline[channel] >= 0 && cycle > free_deadline[channel]) begin
        fail($sformatf("event %s at cycle %0d after the channel was disarmed (deadline %0d)",
                       event_text(event_word), cycle, free_deadline[channel]));
      end
      if (event_word[39:32] == 8'h00 || event_word[39:38] != 2'b00) begin
        fail($sformatf("event %s has an impossible cause", event_text(event_word)));
      end
      if (free_seen[channel] && longint'(event_word[31:0]) <= free_last_index[channel]) begin
        fail($sformatf("event %s does not follow index %0d", event_text(event_word), free_last_index[channel]));
      end
      free_seen[channel]       = 1'b1;
      free_last_index[channel] = longint'(event_word[31:0]);
      free_count[channel]++;
    endfunction

    static function void observe_event(input logic [40:0] event_word);
      int channel;
      channel = int'(event_word[40]);
      seen_events.push_back(event_word);
      seen_cycles.push_back(cycle);
      last_event_cycle = cycle;
      cause_union      = cause_union | event_word[39:32];
      if (!events_allowed) begin
        fail($sformatf("event %s at cycle %0d while no event may appear", event_text(event_word), cycle));
        return;
      end
      if (match_mode[channel] == MATCH_LIST) begin
        match_listed(channel, event_word);
      end else if (match_mode[channel] == MATCH_FREE) begin
        match_free(channel, event_word);
      end else begin
        fail($sformatf("event %s at cycle %0d on a channel that may not trigger", event_text(event_word), cycle));
      end
    endfunction

    static function void plan_sample(input int channel);
      logic [39:0] word;
      longint      offered;
      offered = cycle + 1;
      if (stream_on[channel] && offered == stream_next_cycle[channel]) begin
        word                                         = sample_word(channel, stream_index[channel]);
        drive_valid[channel]                         = 1'b1;
        drive_i[channel]                             = word[31:16];
        drive_q[channel]                             = word[15:0];
        sample_cycle[channel][stream_index[channel]] = offered;
        if (!any_accepted[channel] || offered - last_accept_cycle[channel] >= SAMPLE_SPACING) begin
          accepted_count[channel]++;
          last_accept_cycle[channel] = offered;
          any_accepted[channel]      = 1'b1;
        end else begin
          dropped_count[channel]++;
        end
        stream_index[channel]++;
        if (stream_index[channel] >= stream_limit[channel]) begin
          stream_on[channel] = 1'b0;
        end else begin
          word = sample_word(channel, stream_index[channel]);
          if (word[39:32] == 8'd0) begin
            fail($sformatf("case %s: sample %0d of ch%0d has gap 0", case_name, stream_index[channel], channel));
          end
          stream_next_cycle[channel] = stream_next_cycle[channel] + longint'(word[39:32]);
        end
      end else begin
        drive_valid[channel] = 1'b0;
        if (!hold_input_data) begin
          drive_i[channel] = 16'($urandom);
          drive_q[channel] = 16'($urandom);
        end
      end
    endfunction

    static function bit is_transfer(input ahb_request_t request);
      return request.select && request.trans[1];
    endfunction

    static function void ahb_record(input ahb_result_t result, input realtime accepted);
      int slot;
      slot                   = int'(ahb_completed % AHB_RING);
      ahb_results[slot]      = result;
      ahb_accept_times[slot] = accepted;
      ahb_done_times[slot]   = $realtime;
      ahb_completed++;
    endfunction

    static function void ahb_abort_in_flight();
      ahb_result_t result;
      result.rdata   = 32'h0;
      result.error   = 1'b0;
      result.aborted = 1'b1;
      result.waits   = 16'(data_waits);
      if (data_valid) begin
        ahb_record(result, data_accept_time);
      end
      if (address_valid) begin
        ahb_record(result, $realtime);
      end
      data_valid       = 1'b0;
      address_valid    = 1'b0;
      error_first_seen = 1'b0;
      other_phase      = 1'b0;
    endfunction

    static function ahb_request_t word_request(input logic write, input logic [15:0] address, input logic [31:0] data);
      ahb_request_t request;
      request.select      = 1'b1;
      request.trans       = TRANS_NONSEQ;
      request.write       = write;
      request.size        = 3'd2;
      request.burst       = 3'd0;
      request.address     = address;
      request.wdata       = data;
      request.other_waits = 8'd0;
      return request;
    endfunction

    static function longint ahb_issue(input ahb_request_t request);
      longint id;
      id = ahb_pushed;
      ahb_pushed++;
      ahb_queue.push_back(request);
      return id;
    endfunction

    static task ahb_collect(input longint id, output ahb_result_t result);
      wait (ahb_completed > id);
      result = ahb_results[int'(id % AHB_RING)];
    endtask

    static task ahb_transfer(input ahb_request_t request, output ahb_result_t result);
      longint id;
      id = ahb_issue(request);
      ahb_collect(id, result);
    endtask

    static task ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
      ahb_result_t result;
      ahb_transfer(word_request(1'b0, address, 32'h0), result);
      data  = result.rdata;
      error = result.error || result.aborted;
    endtask

    static task ahb_write(input logic [15:0] address, input logic [31:0] data, output logic error);
      ahb_result_t result;
      ahb_transfer(word_request(1'b1, address, data), result);
      error = result.error || result.aborted;
    endtask

    static task read_check(input logic [15:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      logic        error;
      ahb_read(address, data, error);
      if (error) begin
        fail($sformatf("read of %s (%h) got ERROR", what, address));
      end else if (data !== expected) begin
        fail($sformatf("read of %s (%h) gave %h, expected %h", what, address, data, expected));
      end
    endtask

    static task write_check(input logic [15:0] address, input logic [31:0] data, input string what);
      logic error;
      ahb_write(address, data, error);
      if (error) begin
        fail($sformatf("write of %h to %s (%h) got ERROR", data, what, address));
      end
    endtask

    static task read_value(input logic [15:0] address, output logic [31:0] data, input string what);
      logic error;
      ahb_read(address, data, error);
      if (error) begin
        fail($sformatf("read of %s (%h) got ERROR", what, address));
      end
    endtask

    static function void batch_clear();
      batch_count = 0;
    endfunction

    static function void batch_add(input logic write, input logic [15:0] address, input logic [31:0] data);
      if (batch_count >= MAX_BATCH) begin
        fail("bench batch overflow");
        return;
      end
      batch_write[batch_count]   = write;
      batch_address[batch_count] = address;
      batch_data[batch_count]    = data;
      batch_count++;
    endfunction

    static task batch_run();
      int          issued;
      int          collected;
      ahb_result_t result;
      issued    = 0;
      collected = 0;
      while (collected < batch_count) begin
        while (issued < batch_count && issued - collected < 32) begin
          batch_id[issued] = ahb_issue(word_request(batch_write[issued], batch_address[issued], batch_data[issued]));
          issued++;
        end
        ahb_collect(batch_id[collected], result);
        if (!batch_write[collected]) begin
          batch_data[collected] = result.rdata;
        end
        batch_error[collected] = result.error || result.aborted;
        collected++;
      end
    endtask

    static task batch_expect_okay(input string what);
      int reported;
      reported = 0;
      for (int k = 0; k < batch_count; k++) begin
        if (batch_error[k] && reported < 4) begin
          fail($sformatf("%s: %s of %s (%h) got ERROR", what, batch_write[k] ? "write" : "read",
                         address_name(batch_address[k]), batch_address[k]));
          reported++;
        end
      end
    endtask

    // ==========================================================================
    // Address names
    // ==========================================================================

    // Wait states of the interface specification, section 7.2, for every
    // transfer that no reset meets.
    static function int wait_limit(input ahb_request_t request, input logic error, input bit following);
      int taps;
      int limit;
      taps = (eq_taps_seen > 0) ? eq_taps_seen : MAX_TAPS;
      if (request.size != 3'd2 || request.address[1:0] != 2'b00) begin
        return WAIT_REFUSED;
      end
      if (error) begin
        limit = WAIT_UNMAPPED;
      end else if (request.address < 16'h0300) begin
        limit = WAIT_REGISTER;
      end else if (request.address < 16'h8000) begin
        limit = WAIT_EVENT_LOG;
      end else if (int'(request.address[13:11]) == MEMORY_TAPS) begin
        limit = 5 + (64 + 8 * taps) / 20;
      end else begin
        limit = WAIT_MEMORY;
      end
      return limit + (following ? WAIT_FOLLOWING : 0);
    endfunction

    static function void check_waits(input ahb_request_t request, input ahb_result_t result, input realtime accepted);
      bit following;
      int limit;
      if (!request.select) begin
        return;
      end
      if (!request.trans[1]) begin
        if (result.waits != 0 || result.error) begin
          fail($sformatf("IDLE or BUSY transfer got %0d wait states, error %b", result.waits, result.error));
        end
        return;
      end
      following = accepted - last_handshake_done < 5.0 * HCLK_PERIOD_NS;
      if (request.size == 3'd2 && request.address[1:0] == 2'b00) begin
        last_handshake_done = $realtime;
      end
      if (rst_assert_time > rst_release_time || accepted <= rst_release_time + reset_seen_ns() + HCLK_PERIOD_NS) begin
        return;
      end
      if (accepted <= hreset_release_time + HRESET_MIN_NS) begin
        return;
      end
      limit = wait_limit(request, result.error, following);
      if (int'(result.waits) > limit) begin
        fail($sformatf("transfer (write %b) of %s took %0d wait states, the specification's worst is %0d",
                       request.write, address_name(request.address), result.waits, limit));
      end
    endfunction

    static function logic [15:0] channel_register(input int channel, input logic [7:0] offset);
      return 16'h0100 + 16'(channel) * 16'h0100 + {8'h00, offset};
    endfunction

    static function logic [15:0] memory_address(input int channel, input int memory, input int word);
      return 16'h8000 + 16'(channel) * 16'h4000 + 16'(memory) * 16'h0800 + 16'(word) * 16'd4;
    endfunction

    static function logic [15:0] log_address(input int word);
      return EVENT_LOG_BASE + 16'(word) * 16'd4;
    endfunction

    static function int memory_words(input int memory);
      return (memory >= MEMORY_TAPS) ? 256 : 512;
    endfunction

    static function logic [31:0] memory_mask(input int memory);
      return (memory == MEMORY_LIMITS) ? 32'h0000_FFFF : 32'hFFFF_FFFF;
    endfunction

    static function string memory_label(input int memory);
      case (memory)
        MEMORY_RAW0:    return "raw0";
        MEMORY_RAW1:    return "raw1";
        MEMORY_INTERP:  return "sym_interp";
        MEMORY_EQUAL:   return "sym_equalized";
        MEMORY_MEASURE: return "sym_measure";
        MEMORY_TAPS:    return "tap_store";
        default:        return "limit_table";
      endcase
    endfunction

    static function string address_name(input logic [15:0] address);
      int channel;
      int memory;
      if (address < 16'h0100) begin
        return $sformatf("global register %h", address);
      end
      if (address < 16'h0300) begin
        return $sformatf("ch%0d register %h", address[9:8] - 1, address[7:0]);
      end
      if (address >= 16'h4000 && address < 16'h4800) begin
        return $sformatf("event log[%0d]", address[10:2]);
      end
      if (address >= 16'h8000) begin
        channel = address[14] ? 1 : 0;
        memory  = int'(address[13:11]);
        return $sformatf("ch%0d %s[%0d]", channel, memory_label(memory), address[10:2]);
      end
      return $sformatf("address %h", address);
    endfunction

    static function void clear_run_state();
      for (int channel = 0; channel < 2; channel++) begin
        stream_on[channel]         = 1'b0;
        match_mode[channel]        = MATCH_NONE;
        armed_since_reset[channel] = 1'b0;
        control_value[channel]     = 32'h0;
        restore_done[channel]      = 1'b0;
        expected_total[channel]    = 0;
        expected_next[channel]     = 0;
        free_deadline[channel]     = -1;
        free_seen[channel]         = 1'b0;
        free_count[channel]        = 0;
      end
      events_allowed = 1'b0;
      seen_events.delete();
      seen_cycles.delete();
    endfunction

    static task pulse_rst_n(input real length_ns);
      rst_n_drive = 1'b0;
      -> pins_changed;
      rst_assert_time = $realtime;
      if (stream_on[0] || stream_on[1]) begin
        stream_aborted = 1'b1;
      end
      clear_run_state();
      #(length_ns);
      rst_n_drive = 1'b1;
      -> pins_changed;
      rst_release_time = $realtime;
    endtask

    static function real reset_seen_ns();
      return real'(RESET_SEEN_CLK) * clk_period_ns + real'(RESET_SEEN_HCLK) * HCLK_PERIOD_NS;
    endfunction

    // The next transfer is accepted at the first hclk edge after the effect ends.
    static task wait_first_access();
      realtime finish_time;
      finish_time = rst_release_time + reset_seen_ns() - HCLK_PERIOD_NS + 0.5;
      if ($realtime < finish_time) begin
        #(finish_time - $realtime);
      end
    endtask

    static task wait_reset_seen();
      realtime finish_time;
      finish_time = rst_release_time + reset_seen_ns();
      if ($realtime < finish_time) begin
        #(finish_time - $realtime);
      end
    endtask

    // hresetn falls at once and rises through the master, just after an hclk edge
    static task hresetn_assert();
      hresetn_drive = 1'b0;
      -> pins_changed;
      hreset_assert_time = $realtime;
    endtask

    static task hresetn_release_now();
      hresetn_release = 1'b1;
      wait (hresetn === 1'b1);
    endtask

    static task pulse_tap_rst_n(input real length_ns);
      tap_rst_n_drive = 1'b0;
      -> pins_changed;
      #(length_ns);
      tap_rst_n_drive = 1'b1;
      -> pins_changed;
      sib_open  = 3'b000;
      foreach (tdr_shadow[i]) begin
        tdr_shadow[i] = 9'h0;
      end
      #(1.0);
      if (ijtag_so !== 1'b0) begin
        fail("ijtag_so is not low after tap_rst_n");
      end
      repeat (3) @(posedge tck);
    endtask

    // The resets fall before the first clock edge, so that they act on every
    // flip-flop whatever its start state.
    static task power_on_reset(input bit with_tap_reset);
      #(0.5);
      rst_n_drive     = 1'b0;
      hresetn_drive   = 1'b0;
      tap_rst_n_drive = with_tap_reset ? 1'b0 : 1'b1;
      -> pins_changed;
      rst_assert_time    = $realtime;
      hreset_assert_time = $realtime;
      #(HRESET_MIN_NS + 100.0);
      if (with_tap_reset) begin
        tap_rst_n_drive = 1'b1;
        -> pins_changed;
        repeat (3) @(posedge tck);
      end
      rst_n_drive = 1'b1;
      -> pins_changed;
      rst_release_time = $realtime;
      hresetn_release_now();
      wait_reset_seen();
      monitor_on = 1'b1;
    endtask

    // ==========================================================================
    // IJTAG network
    // ==========================================================================

    static function int chain_length(input logic [2:0] open);
      return 3 + 32 * (int'(open[0]) + int'(open[1]) + int'(open[2]));
    endfunction

    // Bit 0 of a scan is the first shifted and the first seen at ijtag_so. From
    // ijtag_so back: SIB 2, segment 2 (bit 31 first), SIB 1, segment 1, SIB 0, segment 0.
    static function logic [127:0] chain_image(input logic [2:0] sibs, input logic [2:0] open,
                                                 input logic [31:0] tdr0, input logic [31:0] tdr1,
                                                 input logic [31:0] tdr2);
      logic [127:0] image;
      logic [31:0]  tdr [3];
      int           position;
      tdr[0]   = tdr0;
      tdr[1]   = tdr1;
      tdr[2]   = tdr2;
      image    = '0;
      position = 0;
      for (int segment = 2; segment >= 0; segment--) begin
        image[position] = sibs[segment];
        position++;
        if (open[segment]) begin
          for (int b = 31; b >= 0; b--) begin
            image[position] = tdr[segment][b];
            position++;
          end
        end
      end
      return image;
    endfunction

    static function logic [31:0] chain_field(input logic [127:0] image, input logic [2:0] open, input int wanted);
      logic [31:0] value;
      int          position;
      value    = '0;
      position = 0;
      for (int segment = 2; segment >= 0; segment--) begin
        position++;
        if (open[segment]) begin
          for (int b = 31; b >= 0; b--) begin
            if (segment == wanted) begin
              value[b] = image[position];
            end
            position++;
          end
        end
      end
      return value;
    endfunction

    static function logic [2:0] chain_sibs(input logic [127:0] image, input logic [2:0] open);
      logic [2:0] sibs;
      int         position;
      position = 0;
      for (int segment = 2; segment >= 0; segment--) begin
        sibs[segment] = image[position];
        position      = position + 1 + (open[segment] ? 32 : 0);
      end
      return sibs;
    endfunction

    static task ijtag_scan(input int length, input logic [127:0] data_in, input bit capture,
                              input bit update, output logic [127:0] data_out);
      data_out = '0;
      @(posedge tck);
      #(TAP_DRIVE_NS);
      ijtag_sel_drive = 1'b1;
      ijtag_ue_drive  = 1'b0;
      ijtag_se_drive  = 1'b0;
      -> pins_changed;
      if (capture) begin
        ijtag_ce_drive = 1'b1;
        -> pins_changed;
        @(posedge tck);
        #(TAP_DRIVE_NS);
        ijtag_ce_drive = 1'b0;
        -> pins_changed;
      end
      ijtag_se_drive = 1'b1;
      -> pins_changed;
      for (int i = 0; i < length; i++) begin
        ijtag_si_drive = data_in[i];
        -> pins_changed;
        #(TCK_PERIOD_NS - TAP_DRIVE_NS - 2.0);
        data_out[i] = ijtag_so;
        @(posedge tck);
        #(TAP_DRIVE_NS);
      end
      ijtag_se_drive = 1'b0;
      ijtag_si_drive = 1'($urandom);
      -> pins_changed;
      if (update) begin
        ijtag_ue_drive = 1'b1;
        -> pins_changed;
        @(negedge tck);
        update_count++;
        update_time = $realtime;
        #(TAP_DRIVE_NS);
        ijtag_ue_drive = 1'b0;
        -> pins_changed;
      end
      @(posedge tck);
      #(TAP_DRIVE_NS);
      ijtag_sel_drive = 1'b0;
      -> pins_changed;
    endtask

    // Length of the active chain: zeros flush it, then a single one comes through.
    static task ijtag_measure(output int length);
      logic [127:0] first;
      logic [127:0] second;
      logic [127:0] pattern;
      logic [127:0] seen;
      pattern = '0;
      ijtag_scan(110, pattern, 1'b0, 1'b0, first);
      pattern[0] = 1'b1;
      ijtag_scan(110, pattern, 1'b0, 1'b0, seen);
      length = -1;
      for (int i = 0; i < 110; i++) begin
        if (length < 0 && seen[i]) begin
          length = i;
        end
      end
    endtask

    static task ijtag_expect_length(input int expected, input string what);
      int length;
      ijtag_measure(length);
      if (length != expected) begin
        fail($sformatf("IJTAG chain %s is %0d bits long, expected %0d", what, length, expected));
      end
    endtask

    static task ijtag_set_sibs(input logic [2:0] sibs);
      logic [127:0] image;
      logic [127:0] seen;
      image = chain_image(sibs, sib_open, {23'h0, tdr_shadow[0]}, {23'h0, tdr_shadow[1]}, {23'h0, tdr_shadow[2]});
      ijtag_scan(chain_length(sib_open), image, 1'b0, 1'b1, seen);
      sib_open = sibs;
    endtask

    static task tdr_write(input int segment, input logic [8:0] value);
      logic [127:0] image;
      logic [127:0] seen;
      tdr_shadow[segment] = value;
      image               = chain_image(sib_open, sib_open, {23'h0, tdr_shadow[0]}, {23'h0, tdr_shadow[1]}, {23'h0, tdr_shadow[2]});
      ijtag_scan(chain_length(sib_open), image, 1'b0, 1'b1, seen);
    endtask

    static task tdr_read(input int segment, output logic [31:0] value);
      logic [127:0] image;
      logic [127:0] seen;
      image = chain_image(sib_open, sib_open, {23'h0, tdr_shadow[0]}, {23'h0, tdr_shadow[1]}, {23'h0, tdr_shadow[2]});
      ijtag_scan(chain_length(sib_open), image, 1'b1, 1'b0, seen);
      value = chain_field(seen, sib_open, segment);
      if (chain_sibs(seen, sib_open) !== sib_open) begin
        fail($sformatf("SIB cells capture %b, their update bits are %b", chain_sibs(seen, sib_open), sib_open));
      end
    endtask

    // ==========================================================================
    // Case playback
    // ==========================================================================

    static function void note_config_write(input logic [15:0] address, input logic [31:0] data);
      int channel;
      int word;
      for (channel = 0; channel < 2; channel++) begin
        if (address == channel_register(channel, CH_CONTROL)) begin
          control_value[channel] = data;
          if (data[0]) begin
            armed_since_reset[channel] = 1'b1;
          end
        end
        if (address == channel_register(channel, CH_TAP_COMMAND) && data[12] && data[9:8] == 2'd1) begin
          restore_done[channel] = 1'b1;
          restore_set[channel]  = int'(data[2:0]);
        end
        if (address >= memory_address(channel, MEMORY_TAPS, 0) && address < memory_address(channel, MEMORY_LIMITS, 0)) begin
          word                      = int'(address[9:2]);
          tap_shadow[channel][word] = data;
          tap_known[channel][word]  = 1'b1;
        end
      end
    endfunction

    static function bit is_tap_go(input logic [15:0] address, input logic [31:0] data);
      return (address == channel_register(0, CH_TAP_COMMAND) || address == channel_register(1, CH_TAP_COMMAND)) && data[12];
    endfunction

    static task wait_tap_idle(input int channel);
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        read_value(channel_register(channel, CH_STATUS), status, "channel STATUS");
        polls++;
      end while (status[2] && polls < 200);
      if (status[2]) begin
        fail($sformatf("ch%0d tap command still busy after %0d polls", channel, polls));
      end
    endtask

    static task apply_config();
      logic [15:0] address;
      logic [31:0] data;
      int          k;
      k = 0;
      while (k < config_count) begin
        batch_clear();
        while (k < config_count && batch_count < 256) begin
          address = case_config[k][47:32];
          data    = case_config[k][31:0];
          batch_add(1'b1, address, data);
          note_config_write(address, data);
          k++;
          if (is_tap_go(address, data)) begin
            break;
          end
        end
        batch_run();
        batch_expect_okay($sformatf("case %s configuration", case_name));
        if (is_tap_go(batch_address[batch_count-1], batch_data[batch_count-1])) begin
          wait_tap_idle(batch_address[batch_count-1] == channel_register(0, CH_TAP_COMMAND) ? 0 : 1);
        end
      end
    endtask

    static function void prepare_expected();
      int          channel;
      logic [71:0] entry;
      expected_total[0] = 0;
      expected_total[1] = 0;
      expected_next[0]  = 0;
      expected_next[1]  = 0;
      for (int k = 0; k < event_total; k++) begin
        entry   = case_events[k];
        channel = int'(entry[71:68]);
        if (channel > 1 || entry[43:41] != 3'b000 || entry[40] != entry[68]) begin
          fail($sformatf("case %s events.hex line %0d is malformed (%h)", case_name, k, entry));
          channel = channel > 1 ? 1 : channel;
        end
        if (int'(entry[67:44]) >= sample_total[channel]) begin
          fail($sformatf("case %s events.hex line %0d names sample %0d of %0d", case_name, k,
                         entry[67:44], sample_total[channel]));
        end
        expected_list[channel][expected_total[channel]] = k;
        expected_total[channel]++;
        matched_cycle[k] = -1;
      end
      for (channel = 0; channel < 2; channel++) begin
        steady_seen[channel] = 1'b0;
        match_mode[channel]  = MATCH_LIST;
      end
    endfunction

    static task start_streams(input int limit0, input int limit1);
      logic [39:0] first_word;
      @(negedge clk);
      stream_aborted     = 1'b0;
      stream_start_cycle = cycle + 2;
      for (int channel = 0; channel < 2; channel++) begin
        stream_index[channel]   = 0;
        accepted_count[channel] = 0;
        dropped_count[channel]  = 0;
        any_accepted[channel]   = 1'b0;
        stream_limit[channel]   = (channel == 0) ? limit0 : limit1;
        first_word              = sample_word(channel, 0);
        if (stream_limit[channel] > 0) begin
          stream_next_cycle[channel] = stream_start_cycle + longint'(first_word[39:32]);
          stream_on[channel]         = 1'b1;
        end
      end
      events_allowed = 1'b1;
    endtask

    static function real stream_ns();
      longint      longest;
      longint      total;
      logic [39:0] word;
      longest = 0;
      for (int channel = 0; channel < 2; channel++) begin
        total = 0;
        for (int k = 0; k < sample_total[channel]; k++) begin
          word  = sample_word(channel, k);
          total = total + longint'(word[39:32]);
        end
        if (total > longest) begin
          longest = total;
        end
      end
      return real'(longest) * clk_period_ns;
    endfunction

    static task wait_streams();
      wait (!stream_on[0] && !stream_on[1]);
    endtask

    static task drain();
      repeat (DRAIN_CYCLES + LATENCY_LIMIT + 8) @(posedge clk);
      while (cycle - last_event_cycle < 40) begin
        @(posedge clk);
      end
    endtask

    static task check_events_complete();
      int          position;
      logic [71:0] expected;
      for (int channel = 0; channel < 2; channel++) begin
        position = expected_next[channel];
        if (!stream_aborted && position < expected_total[channel]) begin
          expected = case_events[expected_list[channel][position]];
          fail($sformatf("case %s: %0d of %0d ch%0d events never came; the first missing is %s",
                         case_name, expected_total[channel] - position, expected_total[channel], channel,
                         event_text(expected[40:0])));
        end
      end
    endtask

    static task check_status_registers();
      logic [31:0] value;
      logic [31:0] count;
      count = 32'(seen_events.size());
      read_check(REG_EVENT_COUNT, count, "EVENT_COUNT");
      read_check(REG_LOG_POINTER, {24'h0, count[7:0]}, "LOG_POINTER");
      read_check(REG_STATUS, 32'h0, "global STATUS");
      for (int channel = 0; channel < 2; channel++) begin
        read_value(channel_register(channel, CH_STATUS), value, "channel STATUS");
        if (value[3]) begin
          fail($sformatf("ch%0d STATUS active is 1 after the drain", channel));
        end
        if (value[2]) begin
          fail($sformatf("ch%0d STATUS tap busy is 1 after the stream", channel));
        end
        if (!control_value[channel][5] && value[0]) begin
          fail($sformatf("ch%0d STATUS frozen is 1 with freeze disabled", channel));
        end
        if (value[31:4] != 28'h0) begin
          fail($sformatf("ch%0d STATUS reserved bits are %h", channel, value));
        end
        if (!stream_aborted && armed_since_reset[channel] && control_value[channel][0]) begin
          if (value[1] != (dropped_count[channel] > 0)) begin
            fail($sformatf("ch%0d STATUS overrun is %b after %0d dropped samples", channel, value[1], dropped_count[channel]));
          end
          read_check(channel_register(channel, CH_SAMPLE_COUNT), 32'(accepted_count[channel]) & 32'h00FF_FFFF,
                     $sformatf("ch%0d SAMPLE_COUNT", channel));
        end
        if (!armed_since_reset[channel]) begin
          read_check(channel_register(channel, CH_SAMPLE_COUNT), 32'h0, $sformatf("ch%0d SAMPLE_COUNT never armed", channel));
          read_check(channel_register(channel, CH_SYMBOL_COUNT), 32'h0, $sformatf("ch%0d SYMBOL_COUNT never armed", channel));
        end
      end
    endtask

    static task compare_memory();
      int reported;
      int mismatches;
      batch_clear();
      for (int k = 0; k < memory_total; k++) begin
        batch_add(1'b0, case_memory[k][47:32], 32'h0);
      end
      batch_run();
      batch_expect_okay($sformatf("case %s memory readback", case_name));
      reported   = 0;
      mismatches = 0;
      for (int k = 0; k < memory_total; k++) begin
        if (!batch_error[k] && batch_data[k] !== case_memory[k][31:0]) begin
          mismatches++;
          if (reported < 8) begin
            fail($sformatf("case %s: %s (%h) reads %h, expected %h", case_name, address_name(batch_address[k]),
                           batch_address[k], batch_data[k], case_memory[k][31:0]));
            reported++;
          end
        end
      end
      if (mismatches > reported) begin
        fail($sformatf("case %s: %0d memory words differ in all", case_name, mismatches));
      end
    endtask

    // The log holds the last 256 events seen at trig_event, two words each.
    static task compare_event_log();
      int          total;
      int          first;
      int          slot;
      int          reported;
      logic [40:0] event_word;
      total = seen_events.size();
      first = (total > LOG_EVENTS) ? total - LOG_EVENTS : 0;
      batch_clear();
      for (int e = first; e < total; e++) begin
        slot = e % LOG_EVENTS;
        batch_add(1'b0, log_address(2 * slot), 32'h0);
        batch_add(1'b0, log_address(2 * slot + 1), 32'h0);
      end
      batch_run();
      batch_expect_okay("event log readback");
      reported = 0;
      for (int e = first; e < total; e++) begin
        event_word = seen_events[e];
        if (batch_data[2 * (e - first)] !== event_word[31:0]
            || batch_data[2 * (e - first) + 1] !== {23'h0, event_word[40:32]}) begin
          if (reported < 6) begin
            fail($sformatf("event log entry %0d holds %h %h, the event seen was %s", e,
                           batch_data[2 * (e - first)], batch_data[2 * (e - first) + 1], event_text(event_word)));
          end
          reported++;
        end
      end
    endtask

    static task check_case_end();
      check_events_complete();
      check_status_registers();
      compare_memory();
      compare_event_log();
    endtask

    static task measure_cycles_per_symbol();
      real value;
      real slowest;
      bit  measured;
      measured = 1'b0;
      slowest  = 0.0;
      for (int channel = 0; channel < 2; channel++) begin
        if (case_flags[channel]) begin
          if (!steady_seen[channel] || steady_last_index[channel] <= steady_first_index[channel]) begin
            fail($sformatf("case %s: no steady-state events on ch%0d to measure throughput", case_name, channel));
          end else begin
            value = real'(steady_last_cycle[channel] - steady_first_cycle[channel])
                  / real'(steady_last_index[channel] - steady_first_index[channel]);
            note($sformatf("ch%0d: %0.4f cycles a symbol over symbols %0d to %0d", channel, value,
                           steady_first_index[channel], steady_last_index[channel]));
            if (!measured || value > slowest) begin
              slowest = value;
            end
            measured = 1'b1;
          end
        end
      end
      if (!measured) begin
        fail($sformatf("case %s marks no channel for the throughput figure", case_name));
        return;
      end
      cycles_per_symbol      = slowest;
      cycles_per_symbol_seen = 1'b1;
    endtask

    // Power window: the steady state of the tracking channels.
    static function void set_power_window_steady();
      bit first;
      first = 1'b1;
      for (int channel = 0; channel < 2; channel++) begin
        if (steady_seen[channel]) begin
          if (first || steady_first_time[channel] > power_from_ns) begin
            power_from_ns = steady_first_time[channel];
          end
          if (first || steady_last_time[channel] < power_to_ns) begin
            power_to_ns = steady_last_time[channel];
          end
          first = 1'b0;
        end
      end
      power_window_seen = !first && power_to_ns > power_from_ns;
    endfunction

    // Channel 1 is disarmed once the sample of meta line 7 has been offered; the
    // case allows the disarm to land up to 24 samples later.
    static task disarm_after_stop();
      logic [31:0] control;
      logic        error;
      wait (stream_index[1] > stop_line || !stream_on[1]);
      control = control_value[1] & ~32'h1;
      ahb_write(channel_register(1, CH_CONTROL), control, error);
      if (error) begin
        fail("disarm of ch1 got ERROR");
      end
      control_value[1] = control;
      if (stream_index[1] > stop_line + 24) begin
        fail($sformatf("ch1 disarm landed after sample %0d, later than the case allows", stream_index[1]));
      end
      note($sformatf("ch1 disarmed after sample %0d (case: after %0d)", stream_index[1] - 1, stop_line));
      read_channel_banks(1, "reads of ch1 just after its disarm in mid-traffic");
    endtask

    static task play_stream_and_check();
      watchdog_set({"stream of case ", case_name}, stream_ns() * 1.5 + 200000.0);
      start_streams(sample_total[0], sample_total[1]);
      if (stop_line > 0) begin
        disarm_after_stop();
      end
      wait_streams();
      drain();
      watchdog_set({"checks of case ", case_name}, 400.0 * real'(memory_total + 2 * LOG_EVENTS + 64) + 100000.0);
      check_case_end();
    endtask

    static task play_case(input string name);
      load_case(name);
      if (!case_loaded) begin
        return;
      end
      watchdog_set({"configuration of case ", name}, 600.0 * real'(config_count) + 100000.0);
      prepare_expected();
      apply_config();
      play_stream_and_check();
    endtask

    // Each case after the first starts from rst_n.
    static task play_cases(input string names, input bit reset_between);
      string name;
      int    start;
      bit    first;
      start = 0;
      first = 1'b1;
      for (int i = 0; i <= names.len(); i++) begin
        if (i == names.len() || names.getc(i) == ",") begin
          name  = names.substr(start, i - 1);
          start = i + 1;
          if (name.len() > 0) begin
            if (!first && reset_between) begin
              pulse_rst_n(RST_MIN_NS);
              wait_reset_seen();
            end
            play_case(name);
            first = 1'b0;
          end
        end
      end
    endtask

    static function string first_case(input string names);
      for (int i = 0; i < names.len(); i++) begin
        if (names.getc(i) == ",") begin
          return names.substr(0, i - 1);
        end
      end
      return names;
    endfunction

    // ==========================================================================
    // Memory and register access checks
    // ==========================================================================

    static function logic [31:0] test_pattern(input int channel, input int memory, input int word, input int round);
      return 32'hA500_0000 ^ (32'(channel) << 28) ^ (32'(memory) << 24) ^ (32'(round) << 20) ^ (32'(word) * 32'h0001_0F3B);
    endfunction

    // Read, write a pattern, read it back and put the original back, at the ends,
    // the middle and a random word of each memory.
    static task check_memory_block(input int channel, input int memory, input int round, input string what);
      int          words [6];
      logic [31:0] original [6];
      logic [15:0] address;
      logic [31:0] pattern;
      int          limit;
      limit    = memory_words(memory);
      words[0] = 0;
      words[1] = 1;
      words[2] = limit / 2;
      words[3] = limit - 2;
      words[4] = limit - 1;
      words[5] = int'($urandom_range(limit - 1, 0));
      batch_clear();
      for (int k = 0; k < 6; k++) begin
        address = (memory < 0) ? log_address(words[k]) : memory_address(channel, memory, words[k]);
        batch_add(1'b0, address, 32'h0);
      end
      for (int k = 0; k < 6; k++) begin
        address = (memory < 0) ? log_address(words[k]) : memory_address(channel, memory, words[k]);
        batch_add(1'b1, address, test_pattern(channel, memory, words[k], round));
      end
      for (int k = 0; k < 6; k++) begin
        address = (memory < 0) ? log_address(words[k]) : memory_address(channel, memory, words[k]);
        batch_add(1'b0, address, 32'h0);
      end
      batch_run();
      batch_expect_okay(what);
      for (int k = 0; k < 6; k++) begin
        original[k] = batch_data[k];
        pattern     = test_pattern(channel, memory, words[k], round) & ((memory < 0) ? 32'hFFFF_FFFF : memory_mask(memory));
        if (batch_data[12 + k] !== pattern) begin
          fail($sformatf("%s: %s reads %h after writing %h", what, address_name(batch_address[12 + k]),
                         batch_data[12 + k], test_pattern(channel, memory, words[k], round)));
        end
      end
      batch_clear();
      for (int k = 5; k >= 0; k--) begin
        address = (memory < 0) ? log_address(words[k]) : memory_address(channel, memory, words[k]);
        batch_add(1'b1, address, original[k]);
      end
      batch_run();
      batch_expect_okay(what);
    endtask

    static task check_channel_memories(input int channel, input int round, input string what);
      for (int memory = 0; memory < 7; memory++) begin
        check_memory_block(channel, memory, round, $sformatf("%s, ch%0d %s", what, channel, memory_label(memory)));
      end
    endtask

    // Memories power up undefined, yet a word reads the same twice. These are
    // the first accesses of each memory after power-up.
    static task check_first_reads();
      batch_clear();
      for (int memory = -1; memory < 14; memory++) begin
        for (int k = 0; k < 2; k++) begin
          batch_add(1'b0, (memory < 0) ? log_address(37) : memory_address(memory / 7, memory % 7, 37), 32'h0);
        end
      end
      batch_run();
      batch_expect_okay("first reads after power-up");
      for (int k = 0; k < batch_count; k += 2) begin
        if (batch_data[k] !== batch_data[k + 1]) begin
          fail($sformatf("%s reads %h and then %h, first reads after power-up", address_name(batch_address[k]),
                         batch_data[k], batch_data[k + 1]));
        end
      end
    endtask

    // One read at the start, middle and end of every bank of a channel.
    static task read_channel_banks(input int channel, input string what);
      int limit;
      batch_clear();
      for (int memory = 0; memory < 7; memory++) begin
        limit = memory_words(memory);
        batch_add(1'b0, memory_address(channel, memory, 0), 32'h0);
        batch_add(1'b0, memory_address(channel, memory, limit / 2), 32'h0);
        batch_add(1'b0, memory_address(channel, memory, limit - 1), 32'h0);
      end
      batch_run();
      batch_expect_okay(what);
      for (int k = 0; k < batch_count; k++) begin
        if (int'(batch_address[k][13:11]) == MEMORY_LIMITS && batch_data[k][31:16] != 16'h0) begin
          fail($sformatf("%s: %s reads %h, upper half not zero", what, address_name(batch_address[k]), batch_data[k]));
        end
      end
    endtask

    static task check_register_defaults();
      logic [15:0] base;
      read_check(REG_ID, ID_VALUE, "ID");
      read_check(REG_STATUS, 32'h0, "global STATUS");
      read_check(REG_EVENT_COUNT, 32'h0, "EVENT_COUNT");
      read_check(REG_LOG_POINTER, 32'h0, "LOG_POINTER");
      read_check(REG_SCRATCH, 32'h0, "SCRATCH");
      for (int channel = 0; channel < 2; channel++) begin
        read_check(channel_register(channel, CH_CONTROL), 32'h0, $sformatf("ch%0d CONTROL", channel));
        read_check(channel_register(channel, CH_TAP_COMMAND), 32'h0, $sformatf("ch%0d TAP_COMMAND", channel));
        read_check(channel_register(channel, CH_TIMING_GAIN), 32'h0000_0C06, $sformatf("ch%0d TIMING_GAIN", channel));
        read_check(channel_register(channel, CH_CARRIER_GAIN), 32'h0000_0C06, $sformatf("ch%0d CARRIER_GAIN", channel));
        read_check(channel_register(channel, CH_EQ_STEP), 32'd16, $sformatf("ch%0d EQ_STEP", channel));
        read_check(channel_register(channel, CH_AVG_LIMIT), 32'h0000_FFFF, $sformatf("ch%0d AVG_LIMIT", channel));
        read_check(channel_register(channel, CH_MAG_LIMIT), 32'h0000_7FFF, $sformatf("ch%0d MAG_LIMIT", channel));
        read_check(channel_register(channel, CH_REGION_MASK), 32'h0, $sformatf("ch%0d REGION_MASK", channel));
        read_check(channel_register(channel, CH_BURST_LENGTH), 32'h0, $sformatf("ch%0d BURST_LENGTH", channel));
        read_check(channel_register(channel, CH_TRIGGER_MASK), 32'h0, $sformatf("ch%0d TRIGGER_MASK", channel));
        read_check(channel_register(channel, CH_HISTORY), 32'd16, $sformatf("ch%0d HISTORY", channel));
        read_check(channel_register(channel, CH_STATUS), 32'h0, $sformatf("ch%0d STATUS", channel));
        read_check(channel_register(channel, CH_SYMBOL_COUNT), 32'h0, $sformatf("ch%0d SYMBOL_COUNT", channel));
        read_check(channel_register(channel, CH_SAMPLE_COUNT), 32'h0, $sformatf("ch%0d SAMPLE_COUNT", channel));
      end
    endtask

    // Every register keeps its value while the others are written, so the
    // fields are first set to values other than their resets.
    static task check_register_fields(input int channel);
      logic [7:0]  offsets [9];
      logic [31:0] masks   [9];
      logic [31:0] saved   [9];
      logic [31:0] start   [9];
      string       label;
      offsets[0] = CH_TIMING_GAIN;  masks[0] = 32'h0000_0F0F;
      offsets[1] = CH_CARRIER_GAIN; masks[1] = 32'h0000_0F0F;
      offsets[2] = CH_EQ_STEP;      masks[2] = 32'h0000_001F;
      offsets[3] = CH_AVG_LIMIT;    masks[3] = 32'h0000_FFFF;
      offsets[4] = CH_MAG_LIMIT;    masks[4] = 32'h0000_7FFF;
      offsets[5] = CH_REGION_MASK;  masks[5] = 32'h0000_FFFF;
      offsets[6] = CH_BURST_LENGTH; masks[6] = 32'h0000_00FF;
      offsets[7] = CH_TRIGGER_MASK; masks[7] = 32'h0000_00FF;
      offsets[8] = CH_CONTROL;      masks[8] = 32'h0000_003E;
      for (int k = 0; k < 9; k++) begin
        label = $sformatf("ch%0d register %h", channel, offsets[k]);
        read_value(channel_register(channel, offsets[k]), saved[k], label);
        start[k] = (k == 8) ? 32'h0000_0036 : (~saved[k] & masks[k] & 32'h0000_A5A5) | (saved[k] & 32'h0000_5A5A);
        write_check(channel_register(channel, offsets[k]), start[k], label);
      end
      for (int k = 0; k < 9; k++) begin
        label = $sformatf("ch%0d register %h", channel, offsets[k]);
        read_check(channel_register(channel, offsets[k]), start[k], {label, " while others are written"});
        write_check(channel_register(channel, offsets[k]), (k == 8) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF, label);
        read_check(channel_register(channel, offsets[k]), masks[k], {label, " written with ones"});
        write_check(channel_register(channel, offsets[k]), 32'h0, label);
        read_check(channel_register(channel, offsets[k]), 32'h0, {label, " written with zeros"});
        write_check(channel_register(channel, offsets[k]), start[k], label);
        read_check(channel_register(channel, offsets[k]), start[k], {label, " restored"});
      end
      for (int k = 0; k < 9; k++) begin
        label = $sformatf("ch%0d register %h", channel, offsets[k]);
        read_check(channel_register(channel, offsets[k]), start[k], {label, " after the others"});
        write_check(channel_register(channel, offsets[k]), saved[k], label);
      end

      // HISTORY reads back clamped to at least 4; bit 16 is a strobe
      label = $sformatf("ch%0d HISTORY", channel);
      write_check(channel_register(channel, CH_HISTORY), 32'hFFFF_FFFF, label);
      read_check(channel_register(channel, CH_HISTORY), 32'h0000_01FF, {label, " written with ones"});
      write_check(channel_register(channel, CH_HISTORY), 32'd2, label);
      read_check(channel_register(channel, CH_HISTORY), 32'd4, {label, " written with 2"});
      write_check(channel_register(channel, CH_HISTORY), 32'd0, label);
      read_check(channel_register(channel, CH_HISTORY), 32'd4, {label, " written with 0"});
      write_check(channel_register(channel, CH_HISTORY), 32'd5, label);
      read_check(channel_register(channel, CH_HISTORY), 32'd5, {label, " written with 5"});
      write_check(channel_register(channel, CH_HISTORY), 32'd16, label);
      read_check(channel_register(channel, CH_HISTORY), 32'd16, {label, " restored"});

      // TAP_COMMAND keeps set and op without go
      label = $sformatf("ch%0d TAP_COMMAND", channel);
      write_check(channel_register(channel, CH_TAP_COMMAND), 32'hFFFF_EFFF, label);
      read_check(channel_register(channel, CH_TAP_COMMAND), 32'h0000_0307, {label, " written without go"});
      write_check(channel_register(channel, CH_TAP_COMMAND), 32'h0, label);
      read_check(channel_register(channel, CH_TAP_COMMAND), 32'h0, {label, " cleared"});

      // read-only counters ignore writes
      write_check(channel_register(channel, CH_SYMBOL_COUNT), 32'h1234_5678, "SYMBOL_COUNT");
      read_check(channel_register(channel, CH_SYMBOL_COUNT), 32'h0, $sformatf("ch%0d SYMBOL_COUNT after a write", channel));
      write_check(channel_register(channel, CH_SAMPLE_COUNT), 32'h0012_3456, "SAMPLE_COUNT");
      read_check(channel_register(channel, CH_SAMPLE_COUNT), 32'h0, $sformatf("ch%0d SAMPLE_COUNT after a write", channel));
      write_check(channel_register(channel, CH_STATUS), 32'hFFFF_FFFF, "channel STATUS");
      read_check(channel_register(channel, CH_STATUS), 32'h0, $sformatf("ch%0d STATUS after a write", channel));
    endtask

    static task expect_error(input ahb_request_t request, input string what);
      ahb_result_t result;
      ahb_transfer(request, result);
      if (!result.error) begin
        fail($sformatf("%s at %h gave OKAY, expected ERROR", what, request.address));
      end
      if ((request.size != 3'd2 || request.address[1:0] != 2'b00) && result.waits != WAIT_REFUSED) begin
        fail($sformatf("%s at %h: ERROR after %0d wait states, expected %0d", what, request.address,
                       result.waits, WAIT_REFUSED));
      end
    endtask

    static task check_bus_rules();
      ahb_request_t request;
      ahb_result_t  result;
      logic [15:0]  unmapped [18];
      logic [31:0]  data;
      longint       id [4];
      ahb_result_t  results [4];

      write_check(REG_SCRATCH, 32'h1357_9BDF, "SCRATCH");

      // Unmapped addresses answer ERROR, reads and writes. Each follows an
      // OKAY transfer, so that no response is left over from the one before.
      unmapped[0]  = 16'h0014;
      unmapped[1]  = 16'h00FC;
      unmapped[2]  = 16'h0138;
      unmapped[3]  = 16'h01FC;
      unmapped[4]  = 16'h0238;
      unmapped[5]  = 16'h0300;
      unmapped[6]  = 16'h3FFC;
      unmapped[7]  = 16'h4800;
      unmapped[8]  = 16'h7FFC;
      unmapped[9]  = 16'h8C00 + 16'h2000;
      unmapped[10] = 16'hB400;
      unmapped[11] = 16'hBFFC;
      unmapped[12] = 16'hEC00;
      unmapped[13] = 16'hF400;
      unmapped[14] = 16'hFFFC;
      unmapped[15] = 16'hAFFC;
      unmapped[16] = 16'hB7FC;
      unmapped[17] = 16'hB800;
      for (int k = 0; k < 18; k++) begin
        read_check(REG_SCRATCH, 32'h1357_9BDF, "SCRATCH before an unmapped read");
        expect_error(word_request(1'b0, unmapped[k], 32'h0), "read of an unmapped address");
        read_value(memory_address(k % 2, MEMORY_TAPS, k), data, "tap store before an unmapped write");
        expect_error(word_request(1'b1, unmapped[k], 32'hDEAD_BEEF), "write of an unmapped address");
      end

      // sizes other than a word answer ERROR and write nothing
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          request      = word_request(1'b1, REG_SCRATCH, 32'h0BAD_0BAD);
          request.size = 3'(size);
          expect_error(request, $sformatf("write of size %0d", size));
          request      = word_request(1'b0, REG_SCRATCH, 32'h0);
          request.size = 3'(size);
          expect_error(request, $sformatf("read of size %0d", size));
        end
      end
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(word_request(1'b1, REG_SCRATCH + 16'(offset), 32'h0BAD_0BAD), "misaligned write");
        expect_error(word_request(1'b0, memory_address(0, MEMORY_TAPS, 3) + 16'(offset), 32'h0), "misaligned read");
      end
      read_check(REG_SCRATCH, 32'h1357_9BDF, "SCRATCH after refused writes");

      // read-only global registers ignore writes
      write_check(REG_ID, 32'h0, "ID");
      write_check(REG_STATUS, 32'hFFFF_FFFF, "global STATUS");
      write_check(REG_EVENT_COUNT, 32'h55, "EVENT_COUNT");
      write_check(REG_LOG_POINTER, 32'hFF, "LOG_POINTER");
      read_check(REG_ID, ID_VALUE, "ID after a write");
      read_check(REG_STATUS, 32'h0, "global STATUS after a write");
      read_check(REG_EVENT_COUNT, 32'h0, "EVENT_COUNT after a write");
      read_check(REG_LOG_POINTER, 32'h0, "LOG_POINTER after a write");

      // a transfer without hsel does nothing
      request        = word_request(1'b1, REG_SCRATCH, 32'hFFFF_0000);
      request.select = 1'b0;
      ahb_transfer(request, result);
      read_check(REG_SCRATCH, 32'h1357_9BDF, "SCRATCH after a write without hsel");

      // IDLE and BUSY: OKAY without wait
      request       = word_request(1'b1, REG_SCRATCH, 32'h0);
      request.trans = TRANS_IDLE;
      ahb_transfer(request, result);
      if (result.error || result.waits != 0) begin
        fail($sformatf("IDLE transfer gave error %b after %0d waits", result.error, result.waits));
      end
      request         = word_request(1'b0, REG_ID, 32'h0);
      request.burst   = 3'd1;
      id[0]           = ahb_issue(request);
      request.trans   = TRANS_BUSY;
      request.address = REG_STATUS;
      id[1]           = ahb_issue(request);
      request.trans   = TRANS_SEQ;
      id[2]           = ahb_issue(request);
      for (int k = 0; k < 3; k++) begin
        ahb_collect(id[k], results[k]);
      end
      if (results[0].error || results[0].rdata !== ID_VALUE) begin
        fail($sformatf("first beat of an INCR burst read %h error %b", results[0].rdata, results[0].error));
      end
      if (results[1].error || results[1].waits != 0) begin
        fail($sformatf("BUSY beat gave error %b after %0d waits", results[1].error, results[1].waits));
      end
      if (results[2].error || results[2].rdata !== 32'h0) begin
        fail($sformatf("SEQ beat read STATUS %h error %b", results[2].rdata, results[2].error));
      end

      // pipelined accesses keep their order
      id[0] = ahb_issue(word_request(1'b1, REG_SCRATCH, 32'h0000_0001));
      id[1] = ahb_issue(word_request(1'b0, REG_SCRATCH, 32'h0));
      id[2] = ahb_issue(word_request(1'b1, REG_SCRATCH, 32'h2468_ACE0));
      id[3] = ahb_issue(word_request(1'b0, REG_SCRATCH, 32'h0));
      for (int k = 0; k < 4; k++) begin
        ahb_collect(id[k], results[k]);
      end
      if (results[1].rdata !== 32'h0000_0001 || results[3].rdata !== 32'h2468_ACE0) begin
        fail($sformatf("pipelined SCRATCH reads gave %h and %h", results[1].rdata, results[3].rdata));
      end

      // another slave's wait states come before an access to this one
      request             = word_request(1'b1, REG_SCRATCH, 32'h7777_7777);
      request.select      = 1'b0;
      request.other_waits = 8'd3;
      id[0]               = ahb_issue(request);
      id[1]               = ahb_issue(word_request(1'b0, REG_SCRATCH, 32'h0));
      id[2]               = ahb_issue(request);
      id[3]               = ahb_issue(word_request(1'b1, REG_SCRATCH, 32'h0));
      for (int k = 0; k < 4; k++) begin
        ahb_collect(id[k], results[k]);
      end
      if (results[1].error || results[1].rdata !== 32'h2468_ACE0) begin
        fail($sformatf("read behind another slave's wait states gave %h error %b", results[1].rdata, results[1].error));
      end
      read_check(REG_SCRATCH, 32'h0, "SCRATCH behind another slave's wait states");

      // SCRATCH holds every pattern
      write_check(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
      read_check(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH ones");
      write_check(REG_SCRATCH, 32'h5A5A_A5A5, "SCRATCH");
      read_check(REG_SCRATCH, 32'h5A5A_A5A5, "SCRATCH pattern");
      write_check(REG_SCRATCH, 32'h0, "SCRATCH");
    endtask

    // ==========================================================================
    // Tap store commands
    // ==========================================================================

    static task tap_command(input int channel, input int op, input int set);
      write_check(channel_register(channel, CH_TAP_COMMAND), 32'h0000_1000 | (32'(op) << 8) | 32'(set), "TAP_COMMAND");
      wait_tap_idle(channel);
    endtask

    // A reset and save into a set prefilled with a pattern shows the tap count:
    // the words past the last tap keep the pattern.
    static task detect_eq_taps(input int channel, output int taps);
      logic [31:0] word;
      int          center;
      batch_clear();
      for (int k = 0; k < 32; k++) begin
        batch_add(1'b1, memory_address(channel, MEMORY_TAPS, 7 * 32 + k), 32'h5A00_0000 | 32'(k));
      end
      batch_run();
      batch_expect_okay("tap store prefill");
      tap_command(channel, 2, 0);
      tap_command(channel, 0, 7);
      batch_clear();
      for (int k = 0; k < 32; k++) begin
        batch_add(1'b0, memory_address(channel, MEMORY_TAPS, 7 * 32 + k), 32'h0);
      end
      batch_run();
      batch_expect_okay("tap store readback");
      taps = 32;
      for (int k = 0; k < 32; k++) begin
        if (taps == 32 && batch_data[k] === (32'h5A00_0000 | 32'(k))) begin
          taps = k;
        end
      end
      if (taps < 10 || taps > 28 || taps % 2 != 0) begin
        fail($sformatf("a saved tap set has %0d taps", taps));
        taps = 24;
        return;
      end
      center = 2 * (taps / 4);
      for (int k = 0; k < 32; k++) begin
        word = (k == center) ? 32'h4000_0000 : ((k < taps) ? 32'h0 : (32'h5A00_0000 | 32'(k)));
        if (batch_data[k] !== word) begin
          fail($sformatf("ch%0d saved initial tap %0d is %h, expected %h", channel, k, batch_data[k], word));
        end
      end
      note($sformatf("ch%0d saves %0d taps", channel, taps));
      eq_taps_seen = taps;
    endtask

    // With adaptation frozen, a save gives back the set that was restored.
    static task check_restored_taps(input int channel, input int taps);
      int spare;
      spare = (restore_set[channel] + 1) % 8;
      batch_clear();
      for (int k = 0; k < 32; k++) begin
        batch_add(1'b1, memory_address(channel, MEMORY_TAPS, spare * 32 + k), 32'h6B00_0000 | 32'(k));
      end
      batch_run();
      tap_command(channel, 0, spare);
      batch_clear();
      for (int k = 0; k < 32; k++) begin
        batch_add(1'b0, memory_address(channel, MEMORY_TAPS, spare * 32 + k), 32'h0);
      end
      batch_run();
      batch_expect_okay("saved taps readback");
      for (int k = 0; k < taps; k++) begin
        if (!tap_known[channel][restore_set[channel] * 32 + k]) begin
          fail($sformatf("case %s restores tap %0d of set %0d without writing it", case_name, k, restore_set[channel]));
        end else if (batch_data[k] !== tap_shadow[channel][restore_set[channel] * 32 + k]) begin
          fail($sformatf("ch%0d tap %0d in use is %h, restored %h", channel, k, batch_data[k],
                         tap_shadow[channel][restore_set[channel] * 32 + k]));
        end
      end
      for (int k = taps; k < 32; k++) begin
        if (batch_data[k] !== (32'h6B00_0000 | 32'(k))) begin
          fail($sformatf("ch%0d save wrote past the last tap, word %0d", channel, k));
        end
      end
    endtask

    // ==========================================================================
    // test=workload, idle, partial, trigger, ppm, spacing, tck_stopped
    // ==========================================================================

    static task test_workload();
      play_cases(case_list, 1'b1);
      if (!case_loaded) begin
        return;
      end
      measure_cycles_per_symbol();
      set_power_window_steady();
    endtask

    static task test_idle();
      play_cases(case_list, 1'b1);
      if (!case_loaded) begin
        return;
      end
      if (sample_total[0] != 0 || sample_total[1] != 0 || event_total != 0) begin
        fail($sformatf("case %s is not idle: it has samples or events", case_name));
      end
      if (!control_value[0][0] || !control_value[1][0]) begin
        fail($sformatf("case %s leaves a channel disarmed", case_name));
      end

      // window with the clock running and nothing to do
      repeat (DRAIN_CYCLES + 16) @(posedge clk);
      power_from_ns = $realtime;
      repeat (2000) @(posedge clk);
      power_to_ns       = $realtime;
      power_window_seen = 1'b1;

      for (int channel = 0; channel < 2; channel++) begin
        read_check(channel_register(channel, CH_STATUS), 32'h0, $sformatf("ch%0d STATUS when idle", channel));
        read_check(channel_register(channel, CH_SYMBOL_COUNT), 32'h0, $sformatf("ch%0d SYMBOL_COUNT when idle", channel));
        read_check(channel_register(channel, CH_SAMPLE_COUNT), 32'h0, $sformatf("ch%0d SAMPLE_COUNT when idle", channel));
      end
      read_check(REG_EVENT_COUNT, 32'h0, "EVENT_COUNT when idle");
      check_channel_memories(0, 1, "idle");
      check_channel_memories(1, 1, "idle");
      check_memory_block(0, -1, 1, "idle, event log");
    endtask

    static task test_partial();
      int taps;
      play_cases(case_list, 1'b1);
      if (!case_loaded) begin
        return;
      end
      if (!control_value[0][0] || control_value[0][1] || control_value[1][0]) begin
        fail($sformatf("case %s is not channel 0 armed with adaptation frozen and channel 1 disarmed", case_name));
      end
      set_power_window_steady();
      if (!restore_done[0]) begin
        fail($sformatf("case %s restores no tap set into channel 0", case_name));
        return;
      end
      detect_eq_taps(1, taps);
      note($sformatf("ch0 restored tap set %0d is checked in use", restore_set[0]));
      check_restored_taps(0, taps);
    endtask

    // History banks of a channel, every word, in memory order
    static task read_history(input int channel, input string what, output logic [31:0] words [$]);
      batch_clear();
      for (int memory = MEMORY_RAW0; memory <= MEMORY_MEASURE; memory++) begin
        for (int word = 0; word < memory_words(memory); word++) begin
          batch_add(1'b0, memory_address(channel, memory, word), 32'h0);
        end
      end
      batch_run();
      batch_expect_okay(what);
      words.delete();
      for (int k = 0; k < batch_count; k++) begin
        words.push_back(batch_data[k]);
      end
    endtask

    // Channel 0 is rearmed with a long post-trigger length and its samples are
    // played again. An arm rise soon after its first event, while the freeze
    // is filling, must hold the history as it stands with STATUS[0] at 1.
    static task check_freeze_held();
      logic [31:0] status;
      logic [31:0] held [$];
      logic [31:0] later [$];
      logic        error;
      int          reported;
      note("arm rise while a freeze is filling");
      watchdog_set("freeze held at an arm rise", stream_ns() * 2.0 + 3000000.0);
      if (!control_value[0][5]) begin
        fail($sformatf("case %s leaves freeze disabled on ch0", case_name));
        return;
      end
      write_check(channel_register(0, CH_HISTORY), 32'h0001_01F4, "ch0 HISTORY rearm");
      read_value(channel_register(0, CH_STATUS), status, "ch0 STATUS after rearm");
      if (status[0]) begin
        fail("ch0 STATUS frozen is 1 after a rearm");
      end
      match_mode[0]    = MATCH_FREE;
      match_mode[1]    = MATCH_NONE;
      free_deadline[0] = -1;
      free_seen[0]     = 1'b0;
      free_count[0]    = 0;
      start_streams(sample_total[0], 0);
      wait (free_count[0] > 0 || !stream_on[0]);
      if (free_count[0] == 0) begin
        fail("ch0 raised no event in the second pass");
        return;
      end
      ahb_write(channel_register(0, CH_CONTROL), control_value[0] & ~32'h1, error);
      free_deadline[0] = cycle;
      if (error) begin
        fail("ch0 disarm got ERROR");
      end
      repeat (LATENCY_LIMIT + 8) @(posedge clk);
      free_deadline[0] = -1;
      free_seen[0]     = 1'b0;
      ahb_write(channel_register(0, CH_CONTROL), control_value[0], error);
      if (error) begin
        fail("ch0 rearm by CONTROL got ERROR");
      end
      read_value(channel_register(0, CH_STATUS), status, "ch0 STATUS after the arm rise");
      if (!status[0]) begin
        fail("ch0 STATUS frozen is 0 after an arm rise while its freeze was filling");
      end
      read_history(0, "ch0 history after the arm rise", held);
      wait_streams();
      drain();
      read_history(0, "ch0 history after the stream", later);
      reported = 0;
      for (int k = 0; k < held.size(); k++) begin
        if (later[k] !== held[k] && reported < 6) begin
          fail($sformatf("%s changed from %h to %h after the freeze was held", address_name(batch_address[k]),
                         held[k], later[k]));
          reported++;
        end
      end
      read_value(channel_register(0, CH_STATUS), status, "ch0 STATUS after the stream");
      if (!status[0]) begin
        fail("ch0 STATUS frozen fell after the stream");
      end
      note($sformatf("%0d events in the second pass", free_count[0]));
    endtask

    // Events whose samples were offered in one cycle on both channels leave
    // channel 0 first and channel 1 in the next cycle.
    static task test_trigger();
      longint      by_sample [longint];
      logic [71:0] entry;
      longint      offered;
      int          pairs;
      play_cases(case_list, 1'b1);
      if (!case_loaded) begin
        return;
      end
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        if (!cause_union[bit_index]) begin
          fail($sformatf("case %s never shows cause bit %0d", case_name, bit_index));
        end
      end
      for (int k = 0; k < event_total; k++) begin
        entry = case_events[k];
        if (entry[68] == 1'b0 && matched_cycle[k] >= 0) begin
          by_sample[sample_cycle[0][int'(entry[67:44])]] = matched_cycle[k];
        end
      end
      pairs = 0;
      for (int k = 0; k < event_total; k++) begin
        entry = case_events[k];
        if (entry[68] == 1'b1 && matched_cycle[k] >= 0) begin
          offered = sample_cycle[1][int'(entry[67:44])];
          if (by_sample.exists(offered)) begin
            if (matched_cycle[k] == by_sample[offered] + 1) begin
              pairs++;
            end else if (matched_cycle[k] + 1 == by_sample[offered]) begin
              fail($sformatf("event %s from a sample shared with channel 0 left before channel 0's",
                             event_text(entry[40:0])));
            end
          end
        end
      end
      note($sformatf("%0d events of both channels raised together", pairs));
      if (pairs == 0) begin
        fail($sformatf("case %s has no events of both channels in one cycle", case_name));
      end
      check_freeze_held();
    endtask

    static task test_plain();
      play_cases(case_list, 1'b1);
    endtask

    static task test_tck_stopped();
      play_cases(case_list, 1'b1);
      read_check(REG_STATUS, 32'h0, "global STATUS with tck stopped");
    endtask

    // ==========================================================================
    // test=ahb_access
    // ==========================================================================

    static task test_ahb_access();
      int taps;

      note("first reads of every memory after power-up");
      watchdog_set("first reads", 400000.0);
      check_first_reads();

      note("register defaults and fields");
      watchdog_set("registers", 400000.0);
      check_register_defaults();
      check_register_fields(0);
      check_register_fields(1);
      check_bus_rules();

      note("every memory of an armed idle channel 0 and a disarmed channel 1");
      watchdog_set("memories", 400000.0);
      write_check(channel_register(0, CH_CONTROL), 32'h1, "ch0 CONTROL");
      check_channel_memories(0, 0, "armed idle");
      check_channel_memories(1, 0, "disarmed");
      check_memory_block(0, -1, 0, "event log");
      write_check(channel_register(0, CH_CONTROL), 32'h0, "ch0 CONTROL");
      detect_eq_taps(1, taps);

      pulse_rst_n(RST_MIN_NS);
      wait_reset_seen();
      play_cases(case_list, 1'b1);
    endtask

    // Channel 1 is disarmed in mid-traffic as the case says; channel 0 is then
    // disarmed halfway through a second pass of its samples.
    static task test_drain();
      int          half;
      logic [31:0] first_count;
      logic [31:0] second_count;
      logic [31:0] status;
      logic        error;
      realtime     disarm_done;
      play_cases(case_list, 1'b1);
      if (!case_loaded) begin
        return;
      end
      if (stop_line == 0) begin
        fail($sformatf("case %s gives no disarm line for channel 1", case_name));
      end

      note("disarm of channel 0 in mid-traffic");
      watchdog_set("disarm in mid-traffic", stream_ns() + 400000.0);
      if (sample_total[0] < 64) begin
        fail($sformatf("case %s has too few channel 0 samples to disarm in mid-traffic", case_name));
        return;
      end
      if (!control_value[0][0]) begin
        write_check(channel_register(0, CH_CONTROL), control_value[0] | 32'h1, "ch0 CONTROL");
        control_value[0] = control_value[0] | 32'h1;
      end
      match_mode[0]    = MATCH_FREE;
      match_mode[1]    = MATCH_NONE;
      free_deadline[0] = -1;
      free_seen[0]     = 1'b0;
      start_streams(sample_total[0], 0);
      half = sample_total[0] / 2;
      wait (stream_index[0] >= half);
      ahb_write(channel_register(0, CH_CONTROL), control_value[0] & ~32'h1, error);
      disarm_done      = $realtime;
      free_deadline[0] = cycle;
      if (error) begin
        fail("disarm write got ERROR");
      end
      read_channel_banks(0, "reads of a channel disarmed in mid-traffic");
      read_value(channel_register(0, CH_SAMPLE_COUNT), first_count, "ch0 SAMPLE_COUNT");
      wait_streams();
      drain();
      read_value(channel_register(0, CH_SAMPLE_COUNT), second_count, "ch0 SAMPLE_COUNT");
      if (first_count !== second_count) begin
        fail($sformatf("ch0 accepted samples after its disarm (%0d then %0d)", first_count, second_count));
      end
      read_value(channel_register(0, CH_STATUS), status, "ch0 STATUS");
      if (status[3]) begin
        fail("ch0 still active after the drain that followed its disarm");
      end
      read_channel_banks(0, "reads of a drained disarmed channel");
      note($sformatf("%0d events after the second pass began; disarm completed at %0.1f ns", free_count[0], disarm_done));
      compare_event_log();
    endtask

    // Reads of logged events that no later event overwrites during the read.
    static task event_log_reader(input int base_waits);
      int          total;
      int          event_number;
      int          word;
      logic [31:0] data;
      logic [40:0] event_word;
      ahb_result_t result;
      reader_done = 1'b0;
      while (reader_on) begin
        total = seen_events.size();
        if (total < 2) begin
          @(posedge hclk);
          continue;
        end
        event_number = total - 1 - int'($urandom_range(total - 1 > 64 ? 64 : total - 1, 0));
        word         = 2 * (event_number % LOG_EVENTS) + int'($urandom_range(1, 0));
        ahb_transfer(word_request(1'b0, log_address(word), 32'h0), result);
        repeat (5) @(posedge hclk);
        reader_reads++;
        if (int'(result.waits) > reader_max_waits) begin
          reader_max_waits = int'(result.waits);
        end
        if (int'(result.waits) > base_waits) begin
          reader_contended++;
        end
        if (result.error) begin
          fail($sformatf("event log read during traffic got ERROR"));
        end else if (seen_events.size() < event_number + LOG_EVENTS - 4) begin
          event_word = seen_events[event_number];
          data       = (word % 2 == 0) ? event_word[31:0] : {23'h0, event_word[40:32]};
          if (result.rdata !== data) begin
            fail($sformatf("event log word %0d read %h during traffic, holds %s", word, result.rdata, event_text(event_word)));
          end
        end
      end
      reader_done = 1'b1;
    endtask

    static task measure_waits(input logic [15:0] address, input int count, output int worst);
      ahb_result_t result;
      worst = 0;
      for (int k = 0; k < count; k++) begin
        repeat (5) @(posedge hclk);
        repeat (k % 3) @(posedge clk);
        ahb_transfer(word_request(1'b0, address, 32'h0), result);
        if (int'(result.waits) > worst) begin
          worst = int'(result.waits);
        end
      end
    endtask


    static task test_ahb_wait();
      int          taps;
      int          base_log;
      int          base_tap;
      int          worst_tap;
      int          bound;
      longint      id_command;
      longint      id_read;
      ahb_result_t result;
      logic [31:0] expected;

      watchdog_set("tap store waits", 600000.0);
      detect_eq_taps(1, taps);
      measure_waits(log_address(3), 12, base_log);
      measure_waits(memory_address(1, MEMORY_TAPS, 100), 12, base_tap);
      note($sformatf("idle read waits: event log %0d, tap store %0d hclk cycles", base_log, base_tap));

      // tap store reads queued behind a restore or save command
      batch_clear();
      for (int k = 0; k < 64; k++) begin
        batch_add(1'b1, memory_address(1, MEMORY_TAPS, 64 + k), 32'h3C00_0000 | 32'(k));
      end
      batch_run();
      batch_expect_okay("tap store prefill");
      worst_tap = 0;
      for (int delay = 0; delay < 12; delay++) begin
        id_command = ahb_issue(word_request(1'b1, channel_register(1, CH_TAP_COMMAND),
                                            32'h0000_1000 | ((delay % 2 == 0) ? 32'h0000_0102 : 32'h0000_0005)));
        repeat (delay) @(posedge hclk);
        id_read  = ahb_issue(word_request(1'b0, memory_address(1, MEMORY_TAPS, 96 + delay), 32'h0));
        expected = 32'h3C00_0000 | 32'(32 + delay);
        ahb_collect(id_command, result);
        if (result.error) begin
          fail("TAP_COMMAND write got ERROR");
        end
        ahb_collect(id_read, result);
        if (result.error || result.rdata !== expected) begin
          fail($sformatf("tap store read during a tap command gave %h error %b, expected %h", result.rdata, result.error, expected));
        end
        if (int'(result.waits) > worst_tap) begin
          worst_tap = int'(result.waits);
        end
        wait_tap_idle(1);
      end
      bound = 5 + (64 + 8 * taps) / 20 + WAIT_FOLLOWING;
      note($sformatf("tap store read during a tap command: worst %0d waits, bound %0d", worst_tap, bound));
      if (worst_tap > bound) begin
        fail($sformatf("tap store read waited %0d hclk cycles during a tap command, bound %0d", worst_tap, bound));
      end
      if (worst_tap <= base_tap) begin
        fail("no tap store read met a running tap command");
      end

      // event log reads during back-to-back events of both channels
      pulse_rst_n(RST_MIN_NS);
      wait_reset_seen();
      load_case(first_case(case_list));
      if (!case_loaded) begin
        return;
      end
      watchdog_set({"configuration of case ", case_name}, 600.0 * real'(config_count) + 100000.0);
      prepare_expected();
      apply_config();
      reader_on        = 1'b1;
      reader_reads     = 0;
      reader_max_waits = 0;
      reader_contended = 0;
      fork
        event_log_reader(base_log);
      join_none
      watchdog_set({"stream of case ", case_name}, stream_ns() * 1.5 + 200000.0);
      start_streams(sample_total[0], sample_total[1]);
      wait_streams();
      reader_on = 1'b0;
      wait (reader_done);
      drain();
      check_case_end();
      bound = WAIT_EVENT_LOG;
      note($sformatf("event log reads during traffic: %0d, %0d waited longer than idle, worst %0d waits, bound %0d",
                     reader_reads, reader_contended, reader_max_waits, bound));
      if (reader_max_waits > bound) begin
        fail($sformatf("event log read waited %0d hclk cycles during events, bound %0d", reader_max_waits, bound));
      end
      if (reader_contended == 0) begin
        fail("no event log read met an event write");
      end
    endtask

    // ==========================================================================
    // test=mbist
    // ==========================================================================

    // Every 37th word and the last hold a pattern that BIST must clear.
    static task fill_for_bist(input int channel, input int memory);
      int limit;
      batch_clear();
      limit = (memory < 0) ? 512 : memory_words(memory);
      for (int word = 0; word < limit; word += 37) begin
        batch_add(1'b1, (memory < 0) ? log_address(word) : memory_address(channel, memory, word), 32'hC3C3_3C3C ^ 32'(word));
      end
      batch_add(1'b1, (memory < 0) ? log_address(limit - 1) : memory_address(channel, memory, limit - 1), 32'hC3C3_3C3C);
      batch_run();
      batch_expect_okay("fill before BIST");
    endtask

    static task expect_zero_after_bist(input int channel, input int memory);
      int limit;
      batch_clear();
      limit = (memory < 0) ? 512 : memory_words(memory);
      for (int word = 0; word < limit; word += 37) begin
        batch_add(1'b0, (memory < 0) ? log_address(word) : memory_address(channel, memory, word), 32'h0);
      end
      batch_add(1'b0, (memory < 0) ? log_address(limit - 1) : memory_address(channel, memory, limit - 1), 32'h0);
      batch_run();
      batch_expect_okay("reads after BIST");
      for (int k = 0; k < batch_count; k++) begin
        if (batch_data[k] !== 32'h0) begin
          fail($sformatf("%s reads %h after March C-, expected 0", address_name(batch_address[k]), batch_data[k]));
          break;
        end
      end
    endtask

    // STATUS[0] follows the bist_mode bits within four clk cycles, which have
    // passed when an update scan returns.
    static task wait_bist_enable(input logic expected);
      read_check(REG_STATUS, {31'h0, expected}, $sformatf("global STATUS with bist_mode %b", expected));
    endtask

    static function int bist_cycles(input int segment, input logic [6:0] select);
      int cycles;
      cycles = BIST_SETUP;
      if (segment == 2) begin
        return cycles + (select[0] ? BIST_512_WORDS : 0);
      end
      for (int memory = 0; memory < 7; memory++) begin
        if (select[memory]) begin
          cycles += (memory >= MEMORY_TAPS) ? BIST_256_WORDS : BIST_512_WORDS;
        end
      end
      return cycles;
    endfunction

    static task wait_until(input realtime moment);
      if ($realtime < moment) begin
        #(moment - $realtime);
      end
    endtask

    static task wait_bist_done(input int segment, input int limit_us, output logic [31:0] value, output realtime took);
      realtime started;
      started = $realtime;
      do begin
        #(2000.0);
        tdr_read(segment, value);
      end while (!value[TDR_DONE] && $realtime - started < real'(limit_us) * 1000.0);
      took = $realtime - started;
      if (!value[TDR_DONE]) begin
        fail($sformatf("MBIST of segment %0d not done after %0d us", segment, limit_us));
      end
    endtask

    static task check_tdr(input int segment, input logic [31:0] value, input logic [8:0] control, input logic done, input string what);
      if (value[8:0] !== control) begin
        fail($sformatf("%s: TDR %0d captures control %h, expected %h", what, segment, value[8:0], control));
      end
      if (value[TDR_DONE] !== done) begin
        fail($sformatf("%s: TDR %0d done is %b, expected %b", what, segment, value[TDR_DONE], done));
      end
      if (value[TDR_FAIL] !== 1'b0 || value[29:18] !== 12'h0) begin
        fail($sformatf("%s: TDR %0d reports a failure or keeps its fields (%h)", what, segment, value));
      end
      if (value[31:30] !== 2'b00 || value[15:9] !== 7'h00) begin
        fail($sformatf("%s: TDR %0d unused bits are not 0 (%h)", what, segment, value));
      end
    endtask

    // One segment alone: select its memories, run, check, and release. done
    // must be low shortly before the stated cycle count and high after it.
    static task run_bist_segment(input int segment, input logic [6:0] select);
      logic [31:0] value;
      logic [8:0]  control;
      logic        error;
      logic [31:0] data;
      logic [15:0] bystander;
      string       what;
      realtime     started;
      int          cycles;
      what      = $sformatf("MBIST through segment %0d", segment);
      bystander = (segment == 2) ? memory_address(0, MEMORY_TAPS, 200) : log_address(300);
      note(what);
      for (int memory = 0; memory < 7; memory++) begin
        if (select[memory]) begin
          fill_for_bist(segment, (segment == 2) ? -1 : memory);
        end
      end
      write_check(bystander, 32'h0B57_A4D0, "memory outside the test");
      ijtag_set_sibs(3'b001 << segment);
      ijtag_expect_length(chain_length(3'b001 << segment), $sformatf("with SIB %0d open", segment));
      tdr_read(segment, value);
      check_tdr(segment, value, 9'h0, 1'b0, {what, ", before"});
      control = {select, 1'b1, 1'b0};
      tdr_write(segment, control);
      wait_bist_enable(1'b1);

      // host accesses complete in bist mode and change nothing
      ahb_read((segment == 2) ? log_address(5) : memory_address(segment, MEMORY_TAPS, 5), data, error);
      if (error) begin
        fail({what, ": host read in bist mode got ERROR"});
      end
      write_check(bystander, 32'hFFFF_0000, "memory outside the test in bist mode");

      tdr_write(segment, control | 9'h1);
      started = update_time;
      cycles  = bist_cycles(segment, select);
      tdr_read(segment, value);
      check_tdr(segment, value, control | 9'h1, 1'b0, {what, ", running"});
      wait_until(started + real'(cycles - 40) * clk_period_ns - 2.0 * TCK_PERIOD_NS);
      tdr_read(segment, value);
      check_tdr(segment, value, control | 9'h1, 1'b0, $sformatf("%s, 40 cycles before its %0d", what, cycles));
      wait_until(started + real'(cycles + 8) * clk_period_ns + 4.0 * TCK_PERIOD_NS);
      tdr_read(segment, value);
      check_tdr(segment, value, control | 9'h1, 1'b1, $sformatf("%s, after %0d cycles", what, cycles));
      tdr_write(segment, control);
      wait_until(update_time + 8.0 * clk_period_ns + 4.0 * TCK_PERIOD_NS);
      tdr_read(segment, value);
      check_tdr(segment, value, control, 1'b0, {what, ", start low"});
      tdr_write(segment, 9'h0);
      wait_bist_enable(1'b0);
      ijtag_set_sibs(3'b000);
      for (int memory = 0; memory < 7; memory++) begin
        if (select[memory]) begin
          expect_zero_after_bist(segment, (segment == 2) ? -1 : memory);
        end
      end
      read_check(bystander, 32'h0B57_A4D0, "memory outside the test after bist mode");
    endtask

    // A test stopped by tap_rst_n during its first element, up (w0), has
    // cleared the words from address 0 up to some word and left every later
    // word as it was. It is stopped at two points, because a wrong address
    // order can still give a run from 0 where the stop falls on an aligned
    // boundary.
    static task bist_interrupted(input int segment, input int memory);
      logic [8:0]  control;
      logic [31:0] mask;
      int          limit;
      int          cleared;
      int          reported;
      real         stop_cycles;
      string       what;
      limit = (memory < 0) ? 512 : memory_words(memory);
      mask  = (memory < 0) ? 32'hFFFF_FFFF : memory_mask(memory);
      what  = $sformatf("MBIST of %s stopped by tap_rst_n", (memory < 0) ? "the event log"
                        : $sformatf("ch%0d %s", segment, memory_label(memory)));
      for (int round = 0; round < 2; round++) begin
        watchdog_set(what, 1000.0 * real'(limit) + 100000.0);
        batch_clear();
        for (int word = 0; word < limit; word++) begin
          batch_add(1'b1, (memory < 0) ? log_address(word) : memory_address(segment, memory, word),
                    32'h9C00_0000 | 32'(word + 1));
        end
        batch_run();
        batch_expect_okay("fill before a stopped BIST");
        control = {(memory < 0) ? 7'h01 : 7'(1 << memory), 1'b1, 1'b0};
        ijtag_set_sibs(3'b001 << segment);
        tdr_write(segment, control);
        wait_bist_enable(1'b1);
        tdr_write(segment, control | 9'h1);
        stop_cycles = 12.0 + real'(limit) * ((round == 0) ? 0.37 : 0.61);
        wait_until(update_time + stop_cycles * clk_period_ns);
        pulse_tap_rst_n(TAP_RESET_MIN_NS);
        wait_bist_enable(1'b0);
        batch_clear();
        for (int word = 0; word < limit; word++) begin
          batch_add(1'b0, (memory < 0) ? log_address(word) : memory_address(segment, memory, word), 32'h0);
        end
        batch_run();
        batch_expect_okay("reads after a stopped BIST");
        cleared = 0;
        while (cleared < limit && batch_data[cleared] === 32'h0) begin
          cleared++;
        end
        if (cleared == 0 || cleared == limit) begin
          fail($sformatf("%s: %0d of %0d words cleared, the stop was not in the first element", what, cleared, limit));
        end
        reported = 0;
        for (int word = cleared; word < limit; word++) begin
          if (batch_data[word] !== ((32'h9C00_0000 | 32'(word + 1)) & mask) && reported < 4) begin
            fail($sformatf("%s: words 0 to %0d are cleared, then word %0d reads %h", what, cleared - 1, word,
                           batch_data[word]));
            reported++;
          end
        end
        note($sformatf("%s: words 0 to %0d cleared", what, cleared - 1));
      end
    endtask

    // tap_rst_n in mid-test clears the network and stops the test without done.
    static task bist_tap_reset();
      logic [31:0] value;
      logic [8:0]  control;
      int          cycles;
      note("tap_rst_n during MBIST");
      control = {7'b1000000, 1'b1, 1'b0};
      cycles  = bist_cycles(0, 7'b1000000);
      ijtag_set_sibs(3'b001);
      tdr_write(0, control);
      tdr_write(0, control | 9'h1);
      #(real'(cycles / 3) * clk_period_ns);
      pulse_tap_rst_n(TAP_RESET_MIN_NS);
      wait_bist_enable(1'b0);
      ijtag_expect_length(3, "after tap_rst_n during MBIST");
      ijtag_set_sibs(3'b001);
      #(real'(cycles) * clk_period_ns);
      tdr_read(0, value);
      check_tdr(0, value, 9'h0, 1'b0, "after tap_rst_n during MBIST");
      ijtag_set_sibs(3'b000);
    endtask

    static task test_mbist();
      watchdog_set("MBIST", 3000000.0);
      ijtag_expect_length(3, "after tap_rst_n");
      run_bist_segment(0, 7'h7F);
      run_bist_segment(1, 7'h7F);
      run_bist_segment(2, 7'h01);
      bist_tap_reset();
      bist_interrupted(0, MEMORY_RAW1);
      bist_interrupted(1, MEMORY_TAPS);
      bist_interrupted(2, -1);
      ijtag_expect_length(3, "after the BIST runs");
      read_check(REG_STATUS, 32'h0, "global STATUS after BIST");
    endtask

    // Host traffic during resets: each answer must fit the reset windows.
    static function void judge_reset_answer(input ahb_result_t result, input realtime accepted,
                                               input realtime finished, input logic [31:0] expected, input string what);
      realtime seen_end;
      realtime seen_start;
      bit      overlaps;
      seen_start = rst_assert_time + real'(RESET_SEEN_HCLK) * HCLK_PERIOD_NS;
      seen_end   = (rst_release_time < rst_assert_time) ? $realtime + 1.0e9 : rst_release_time + reset_seen_ns();
      overlaps   = !(finished < rst_assert_time) && !(accepted > seen_end);
      if (result.aborted) begin
        if (hreset_assert_time < accepted - HCLK_PERIOD_NS || hreset_assert_time > finished) begin
          fail($sformatf("%s aborted with no hresetn during it", what));
        end
      end else if (result.error) begin
        if (accepted >= seen_start && accepted <= rst_release_time && result.waits != WAIT_REFUSED) begin
          fail($sformatf("%s got ERROR during rst_n after %0d wait states", what, result.waits));
        end
        if (!overlaps) begin
          fail($sformatf("%s got ERROR outside rst_n (accepted %0.1f, rst_n %0.1f to %0.1f)", what, accepted,
                         rst_assert_time, rst_release_time));
        end
      end else begin
        if (accepted >= seen_start && accepted <= rst_release_time) begin
          fail($sformatf("%s got OKAY while rst_n was low (accepted %0.1f)", what, accepted));
        end
        if (result.rdata !== expected) begin
          fail($sformatf("%s read %h, expected %h", what, result.rdata, expected));
        end
      end
    endfunction

    static task host_traffic(input logic [31:0] tap_value);
      longint      id;
      ahb_result_t result;
      int          slot;
      logic [15:0] address;
      logic [31:0] expected;
      traffic_done = 1'b0;
      while (traffic_on) begin
        if ($urandom_range(1, 0) == 0) begin
          address  = REG_ID;
          expected = ID_VALUE;
        end else begin
          address  = memory_address(0, MEMORY_TAPS, 250);
          expected = tap_value;
        end
        id = ahb_issue(word_request(1'b0, address, 32'h0));
        ahb_collect(id, result);
        slot = int'(id % AHB_RING);
        judge_reset_answer(result, ahb_accept_times[slot], ahb_done_times[slot], expected,
                           $sformatf("background read of %s", address_name(address)));
        traffic_count++;
        repeat ($urandom_range(2, 0)) @(posedge hclk);
      end
      traffic_done = 1'b1;
    endtask

    static task start_traffic(input logic [31:0] tap_value);
      traffic_on    = 1'b1;
      traffic_count = 0;
      fork
        host_traffic(tap_value);
      join_none
    endtask

    static task stop_traffic();
      traffic_on = 1'b0;
      wait (traffic_done);
    endtask

    static function logic [31:0] sweep_value(input int kind, input int offset);
      return 32'h1100_0000 * 32'(kind + 1) ^ (32'(offset) * 32'h0000_0101) ^ 32'h0080_8000;
    endfunction

    static task wait_clk_offset(input realtime start, input int offset);
      if ($realtime < start) begin
        #(start - $realtime);
      end
      repeat (offset) @(posedge clk);
      #(3.0);
    endtask

    // rst_n at its minimum length, asserted in each clk cycle of a write or read
    // from its issue, so the first offsets fall before its address phase.
    static task reset_sweep(input bit write, input int offsets);
      longint      id;
      ahb_result_t result;
      ahb_result_t first;
      int          slot;
      logic [15:0] target;
      logic [15:0] probe;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] probe_value;
      logic [31:0] data;
      logic [31:0] again;
      logic        error;
      realtime     launched;
      realtime     accepted;
      realtime     asserted;
      for (int offset = 0; offset < offsets; offset++) begin
        target      = memory_address(0, MEMORY_TAPS, offset);
        probe       = memory_address(0, MEMORY_TAPS, 128 + offset);
        old_value   = sweep_value(0, offset);
        new_value   = sweep_value(1, offset);
        probe_value = sweep_value(2, offset);
        write_check(target, old_value, "sweep target");
        write_check(probe, probe_value, "sweep probe");
        @(posedge hclk);
        #(1.0);
        id       = ahb_issue(word_request(write, target, new_value));
        launched = $realtime;
        wait_clk_offset(launched, offset);
        asserted = $realtime;
        pulse_rst_n(RST_MIN_NS);
        ahb_collect(id, result);
        slot     = int'(id % AHB_RING);
        accepted = ahb_accept_times[slot];
        wait_first_access();
        id = ahb_issue(word_request(1'b0, target, 32'h0));
        ahb_collect(id, first);
        data = first.rdata;
        if (first.error) begin
          fail($sformatf("offset %0d: read in the first hclk cycle after rst_n's effect (%0.1f ns) got ERROR",
                         offset, ahb_accept_times[int'(id % AHB_RING)] - rst_release_time));
        end
        ahb_read(probe, again, error);
        if (error || again !== probe_value) begin
          fail($sformatf("offset %0d: next read returned %h error %b, expected %h (stale answer)", offset, again, error, probe_value));
        end
        ahb_read(target, again, error);
        if (again !== data) begin
          fail($sformatf("offset %0d: target changed from %h to %h after the reset (late write)", offset, data, again));
        end
        if (write) begin
          if (!result.error && data !== new_value) begin
            fail($sformatf("offset %0d: write answered OKAY but the word holds %h", offset, data));
          end
          if (data !== old_value && data !== new_value) begin
            fail($sformatf("offset %0d: word holds %h, neither old %h nor new %h", offset, data, old_value, new_value));
          end
          if (asserted < accepted + 2.0 * clk_period_ns && (data !== old_value || !result.error)) begin
            fail($sformatf("offset %0d: rst_n came before the request could be seen, yet the write %s and the word holds %h",
                           offset, result.error ? "got ERROR" : "got OKAY", data));
          end
        end else begin
          if (!result.error && result.rdata !== old_value) begin
            fail($sformatf("offset %0d: read answered OKAY with %h, expected %h", offset, result.rdata, old_value));
          end
          if (data !== old_value) begin
            fail($sformatf("offset %0d: a read changed the word to %h", offset, data));
          end
        end
      end
    endtask

    // hresetn at its minimum length during a write, then a read in the first
    // hclk cycle after its release.
    static task hreset_sweep(input int offsets);
      longint      id_write;
      longint      id_read;
      ahb_result_t result;
      ahb_result_t first;
      logic [15:0] target;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      logic [31:0] neighbour [2];
      realtime     launched;
      write_check(REG_SCRATCH, 32'h5C5C_0001, "SCRATCH");
      write_check(memory_address(0, MEMORY_TAPS, 0), 32'h0F0F_0000, "tap word 0");
      for (int offset = 0; offset < offsets; offset++) begin
        target       = memory_address(0, MEMORY_TAPS, 64 + 2 * offset + 1);
        old_value    = sweep_value(3, offset);
        new_value    = sweep_value(4, offset);
        neighbour[0] = sweep_value(5, offset);
        neighbour[1] = sweep_value(6, offset);
        write_check(target, old_value, "sweep target");
        write_check(target - 16'd4, neighbour[0], "sweep neighbour");
        write_check(target + 16'd4, neighbour[1], "sweep neighbour");
        @(posedge hclk);
        #(1.0);
        id_write = ahb_issue(word_request(1'b1, target, new_value));
        @(posedge hclk);
        launched = $realtime;
        wait_clk_offset(launched, offset);
        hresetn_assert();
        #(HRESET_MIN_NS);
        @(posedge hclk);
        #(1.0);
        id_read = ahb_issue(word_request(1'b0, target, 32'h0));
        hresetn_release_now();
        ahb_collect(id_write, result);
        ahb_collect(id_read, first);
        if (ahb_accept_times[int'(id_read % AHB_RING)] > hreset_release_time + HCLK_PERIOD_NS) begin
          fail($sformatf("offset %0d: the read after hresetn was not in its first hclk cycle", offset));
        end
        if (first.error || first.aborted) begin
          fail($sformatf("offset %0d: read in the first hclk cycle after hresetn got ERROR", offset));
        end
        data = first.rdata;
        if (data !== old_value && data !== new_value) begin
          fail($sformatf("offset %0d: word holds %h after hresetn, neither old %h nor new %h", offset, data, old_value, new_value));
        end
        if (!result.aborted && !result.error && data !== new_value) begin
          fail($sformatf("offset %0d: write completed before hresetn but the word holds %h", offset, data));
        end
        read_check(target, data, "sweep target again");
        read_check(target - 16'd4, neighbour[0], "sweep neighbour below");
        read_check(target + 16'd4, neighbour[1], "sweep neighbour above");
        read_check(memory_address(0, MEMORY_TAPS, 0), 32'h0F0F_0000, "tap word 0 after hresetn");
        read_check(REG_SCRATCH, 32'h5C5C_0001, "SCRATCH after hresetn");
      end
    endtask

    // The MBIST start bit is interrupted by rst_n: no test may start or repeat.
    static task bist_start_sweep();
      logic [31:0] value;
      logic [8:0]  control;
      realtime     took;
      realtime     updated;
      int          updates;
      real         test_ns;
      int          offsets [10];
      note("MBIST start interrupted by rst_n");
      control = {7'b1000000, 1'b1, 1'b0};
      ijtag_set_sibs(3'b001);
      tdr_write(0, control);
      wait_bist_enable(1'b1);
      tdr_write(0, control | 9'h1);
      wait_bist_done(0, 400, value, took);
      check_tdr(0, value, control | 9'h1, 1'b1, "limit table BIST");
      test_ns = took;
      tdr_write(0, control);
      #(200.0);
      offsets[0] = 0;
      offsets[1] = 1;
      offsets[2] = 2;
      offsets[3] = 3;
      offsets[4] = 4;
      offsets[5] = 6;
      offsets[6] = 10;
      offsets[7] = 40;
      offsets[8] = int'(test_ns / clk_period_ns / 2.0);
      offsets[9] = int'(test_ns / clk_period_ns) + 100;
      for (int k = 0; k < 10; k++) begin
        tdr_write(0, 9'h0);
        tdr_write(0, control);
        wait_bist_enable(1'b1);
        updates = update_count;
        fork
          tdr_write(0, control | 9'h1);
          begin
            wait (update_count != updates);
            updated = $realtime;
            wait_clk_offset(updated, offsets[k]);
            pulse_rst_n(RST_MIN_NS);
          end
        join
        wait_reset_seen();
        #(test_ns * 1.3 + 2000.0);
        tdr_read(0, value);
        check_tdr(0, value, control | 9'h1, 1'b0, $sformatf("start high through rst_n at offset %0d", offsets[k]));
        tdr_write(0, control);
        #(300.0);
      end

      // rst_n that ends before start rises does not block the next test, once
      // the mode bit has been seen low again
      pulse_rst_n(RST_MIN_NS);
      #(400.0);
      tdr_write(0, control | 9'h1);
      #(400.0);
      tdr_read(0, value);
      check_tdr(0, value, control | 9'h1, 1'b0, "mode bit not seen low since rst_n");
      tdr_write(0, 9'h0);
      tdr_write(0, control);
      wait_bist_enable(1'b1);
      tdr_write(0, control | 9'h1);
      wait_bist_done(0, 400, value, took);
      check_tdr(0, value, control | 9'h1, 1'b1, "BIST after a reset that ended before start");
      tdr_write(0, control);
      #(300.0);
      tdr_write(0, 9'h0);
      wait_reset_seen();
      wait_bist_enable(1'b0);
    endtask

    static task check_after_clk_reset(input string what);
      read_check(REG_SCRATCH, 32'h0, {"SCRATCH after ", what});
      read_check(REG_EVENT_COUNT, 32'h0, {"EVENT_COUNT after ", what});
      read_check(REG_LOG_POINTER, 32'h0, {"LOG_POINTER after ", what});
      for (int channel = 0; channel < 2; channel++) begin
        read_check(channel_register(channel, CH_CONTROL), 32'h0, $sformatf("ch%0d CONTROL after %s", channel, what));
        read_check(channel_register(channel, CH_STATUS), 32'h0, $sformatf("ch%0d STATUS after %s", channel, what));
        read_check(channel_register(channel, CH_SAMPLE_COUNT), 32'h0, $sformatf("ch%0d SAMPLE_COUNT after %s", channel, what));
      end
    endtask

    // In test mode tck is replaced by clk and the IJTAG network is deselected,
    // so activity at its ports leaves the SIBs and test data registers as they
    // were, and rst_n acts without its synchronizer. scan_out follows the
    // chains of a stitched netlist, so the monitor is off meanwhile.
    static task check_test_mode();
      logic [31:0] value;
      logic [8:0]  control;
      control = 9'h0A8;
      note("test mode");
      ijtag_set_sibs(3'b001);
      tdr_write(0, control);
      @(negedge clk);
      monitor_on      = 1'b0;
      test_mode_drive = 1'b1;
      -> pins_changed;
      repeat (4) @(posedge clk);
      for (int k = 0; k < 48; k++) begin
        @(negedge clk);
        ijtag_sel_drive = 1'b1;
        ijtag_ce_drive  = k[3];
        ijtag_se_drive  = 1'b1;
        ijtag_ue_drive  = k[2];
        ijtag_si_drive  = k[0];
        -> pins_changed;
        if (k == 8) begin
          rst_n_drive = 1'b0;
          -> pins_changed;
        end
        if (k == 24) begin
          rst_n_drive = 1'b1;
          -> pins_changed;
        end
        @(posedge clk);
        #(1.0);
        if (ijtag_so !== 1'b0) begin
          fail($sformatf("ijtag_so is %b in test mode", ijtag_so));
        end
        if (k > 8 && k <= 24 && trig_valid !== 1'b0) begin
          fail("trig_valid is not low during rst_n in test mode");
        end
      end
      @(negedge clk);
      ijtag_sel_drive = 1'b0;
      ijtag_ce_drive  = 1'b0;
      ijtag_se_drive  = 1'b0;
      ijtag_ue_drive  = 1'b0;
      ijtag_si_drive  = 1'b0;
      -> pins_changed;
      repeat (2) @(posedge clk);
      @(negedge clk);
      test_mode_drive = 1'b0;
      -> pins_changed;
      pulse_rst_n(RST_MIN_NS);
      wait_reset_seen();
      monitor_on = 1'b1;
      tdr_read(0, value);
      if (value[8:0] !== control) begin
        fail($sformatf("channel 0 test data register holds %h after test mode, %h before", value[8:0], control));
      end
      read_check(REG_ID, ID_VALUE, "ID after test mode");
      tdr_write(0, 9'h0);
      ijtag_set_sibs(3'b000);
      ijtag_expect_length(3, "after test mode");
    endtask

    static task test_reset();
      logic [31:0] tap_value;
      int          third;
      longint      id;
      ahb_result_t result;
      realtime     released;

      tap_value = 32'h7E57_0250;
      write_check(memory_address(0, MEMORY_TAPS, 250), tap_value, "tap word 250");

      note("rst_n in each cycle of a write and a read");
      watchdog_set("rst_n sweep", 400000.0);
      reset_sweep(1'b1, 39);
      reset_sweep(1'b0, 39);

      note("hresetn in each cycle of a write");
      watchdog_set("hresetn sweep", 400000.0);
      hreset_sweep(30);

      watchdog_set("MBIST start sweep", 2000000.0);
      bist_start_sweep();

      // hresetn and tap_rst_n alone in mid-traffic leave the clk domain running
      note("hresetn and tap_rst_n alone in mid-traffic");
      load_case(first_case(case_list));
      if (!case_loaded) begin
        return;
      end
      ijtag_set_sibs(3'b001);
      prepare_expected();
      apply_config();
      read_value(memory_address(0, MEMORY_TAPS, 250), tap_value, "tap word 250");
      write_check(REG_SCRATCH, 32'h600D_CAFE, "SCRATCH");
      watchdog_set("stream with hresetn and tap_rst_n", stream_ns() * 1.5 + 400000.0);
      start_streams(sample_total[0], sample_total[1]);
      start_traffic(tap_value);
      third = (sample_total[0] > sample_total[1] ? sample_total[0] : sample_total[1]) / 3;
      wait (stream_index[0] >= third || stream_index[1] >= third || (!stream_on[0] && !stream_on[1]));
      hresetn_assert();
      #(HRESET_MIN_NS);
      @(posedge hclk);
      #(1.0);
      id = ahb_issue(word_request(1'b0, REG_SCRATCH, 32'h0));
      hresetn_release_now();
      ahb_collect(id, result);
      if (result.error || result.aborted || result.rdata !== 32'h600D_CAFE) begin
        fail($sformatf("SCRATCH read in the first cycle after hresetn gave %h error %b", result.rdata, result.error));
      end
      wait (stream_index[0] >= 2 * third || stream_index[1] >= 2 * third || (!stream_on[0] && !stream_on[1]));
      pulse_tap_rst_n(TAP_RESET_MIN_NS);
      wait_streams();
      stop_traffic();
      drain();
      check_case_end();
      read_check(REG_SCRATCH, 32'h600D_CAFE, "SCRATCH after hresetn and tap_rst_n");
      ijtag_expect_length(3, "after tap_rst_n in mid-traffic");
      note($sformatf("%0d background reads", traffic_count));

      // rst_n alone in mid-traffic: the clk domain restarts, the others keep state
      note("rst_n alone in mid-traffic");
      pulse_rst_n(RST_MIN_NS);
      wait_reset_seen();
      ijtag_set_sibs(3'b001);
      prepare_expected();
      apply_config();
      watchdog_set("stream with rst_n", stream_ns() * 1.5 + 400000.0);
      start_streams(sample_total[0], sample_total[1]);
      start_traffic(tap_value);
      wait (stream_index[0] >= third || stream_index[1] >= third || (!stream_on[0] && !stream_on[1]));
      pulse_rst_n(RST_MIN_NS);
      released = $realtime;
      wait_reset_seen();
      read_check(REG_ID, ID_VALUE, "ID in the first cycle after rst_n's effect ends");
      repeat (DRAIN_CYCLES + LATENCY_LIMIT) @(posedge clk);
      stop_traffic();
      check_after_clk_reset("rst_n in mid-traffic");
      ijtag_expect_length(35, "after rst_n alone");
      note($sformatf("%0d background reads", traffic_count));

      note("the case again after rst_n");
      prepare_expected();
      apply_config();
      play_stream_and_check();

      // all three together, then an access in the first cycle after hresetn
      note("all resets together");
      watchdog_set("all resets", 200000.0);
      rst_n_drive = 1'b0;
      -> pins_changed;
      rst_assert_time = $realtime;
      clear_run_state();
      hresetn_assert();
      tap_rst_n_drive = 1'b0;
      -> pins_changed;
      #(RST_MIN_NS);
      rst_n_drive = 1'b1;
      -> pins_changed;
      rst_release_time = $realtime;
      #(TAP_RESET_MIN_NS - RST_MIN_NS);
      tap_rst_n_drive = 1'b1;
      -> pins_changed;
      sib_open           = 3'b000;
      foreach (tdr_shadow[i]) begin
        tdr_shadow[i] = 9'h0;
      end
      #(HRESET_MIN_NS - TAP_RESET_MIN_NS);
      @(posedge hclk);
      #(1.0);
      id = ahb_issue(word_request(1'b0, memory_address(0, MEMORY_TAPS, 250), 32'h0));
      hresetn_release_now();
      ahb_collect(id, result);
      if (result.error || result.aborted || result.rdata !== tap_value) begin
        fail($sformatf("read in the first cycle after all resets gave %h error %b", result.rdata, result.error));
      end
      check_after_clk_reset("all resets");
      ijtag_expect_length(3, "after all resets");

      watchdog_set("test mode", 200000.0);
      check_test_mode();
    endtask

    // ==========================================================================
    // Cases of each test
    // ==========================================================================

    static function string default_cases(input string name);
      case (name)
        "workload":    return "workload";
        "idle":        return "idle";
        "partial":     return "partial";
        "trigger":     return "burst,trigger";
        "reset":       return "reset";
        "tck_stopped": return "tck_stopped";
        "ahb_access":  return "ahb_access";
        "drain":       return "drain";
        "ppm":         return "ppm,loops";
        "ahb_wait":    return "ahb_wait";
        "spacing":     return "spacing";
        default:       return "";
      endcase
    endfunction

  endclass


  // Writes from class methods do not wake the design's combinational logic in
  // the simulator, so module processes copy them to the design inputs.
  always @(pins_changed) begin : pin_driver
    rst_n     = rst_n_drive;
    hresetn   = hresetn_drive;
    tap_rst_n = tap_rst_n_drive;
    ijtag_sel = ijtag_sel_drive;
    ijtag_ce  = ijtag_ce_drive;
    ijtag_se  = ijtag_se_drive;
    ijtag_ue  = ijtag_ue_drive;
    ijtag_si  = ijtag_si_drive;
    test_mode = test_mode_drive;
  end

  initial begin : watchdog
    watchdog_phase    = "start";
    watchdog_deadline = 100000.0;
    forever begin
      #(5000.0);
      if ($realtime > watchdog_deadline) begin
        kingbird_steps::fail($sformatf("watchdog expired in phase '%s'", watchdog_phase));
        kingbird_steps::finish_run();
      end
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : clock_main
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 8.0;
    end
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : clock_host
    hclk = 1'b0;
    #(HCLK_PHASE_NS);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  // tck is held low for the whole of test=tck_stopped
  initial begin : clock_test
    tck = 1'b0;
    #(TCK_PHASE_NS);
    forever begin
      if (tck_running) begin
        tck = 1'b1;
      end
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD_NS / 2.0);
    end
  end

  // Outputs are sampled at the edge; inputs change a little after it.
  always @(posedge clk) begin : clock_monitor
    cycle = cycle + 1;
    if (monitor_on) begin
      if (trig_valid) begin
        kingbird_steps::observe_event(trig_event);
      end
      if (scan_out !== 16'h0000) begin
        kingbird_steps::fail($sformatf("scan_out is %h with test_mode low", scan_out));
      end
    end
    kingbird_steps::plan_sample(0);
    kingbird_steps::plan_sample(1);
    #(INPUT_DELAY_NS);
    ch0_in_valid = drive_valid[0];
    ch0_in_i     = drive_i[0];
    ch0_in_q     = drive_q[0];
    ch1_in_valid = drive_valid[1];
    ch1_in_i     = drive_i[1];
    ch1_in_q     = drive_q[1];
  end

  always @(posedge hclk) begin : ahb_master
    logic        ready;
    logic        slave_ready;
    logic        slave_error;
    logic [31:0] slave_data;
    ahb_result_t result;
    bit          data_started;
    ready              = hready;
    slave_ready        = hreadyout;
    slave_error        = hresp;
    slave_data         = hrdata;
    data_started       = 1'b0;
    drive_hresetn_high = 1'b0;
    if (!hresetn && !hresetn_release) begin
      kingbird_steps::ahb_abort_in_flight();
      if (monitor_on && slave_ready !== 1'b1) begin
        kingbird_steps::fail("hreadyout is low during hresetn");
      end
    end else begin
      if (!hresetn) begin
        kingbird_steps::ahb_abort_in_flight();
        hresetn_release    = 1'b0;
        drive_hresetn_high = 1'b1;
        ready              = 1'b1;
      end
      if (data_valid && kingbird_steps::is_transfer(data_request)) begin
        if (error_first_seen && !(slave_ready && slave_error)) begin
          kingbird_steps::fail("the second cycle of an ERROR response is missing");
        end
      end else if (monitor_on && (slave_ready !== 1'b1 || slave_error !== 1'b0)) begin
        kingbird_steps::fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", slave_ready, slave_error));
      end
      if (ready) begin
        if (data_valid) begin
          result.rdata   = slave_data;
          result.error   = kingbird_steps::is_transfer(data_request) ? slave_error : 1'b0;
          result.aborted = 1'b0;
          result.waits   = 16'(data_waits);
          if (kingbird_steps::is_transfer(data_request) && slave_error && !error_first_seen) begin
            kingbird_steps::fail($sformatf("one-cycle ERROR response at %h", data_request.address));
          end
          kingbird_steps::check_waits(data_request, result, data_accept_time);
          kingbird_steps::ahb_record(result, data_accept_time);
        end
        data_valid       = address_valid;
        data_request     = address_request;
        data_accept_time = $realtime;
        data_waits       = 0;
        error_first_seen = 1'b0;
        data_started     = 1'b1;
        if (ahb_queue.size() > 0) begin
          address_request = ahb_queue.pop_front();
          address_valid   = 1'b1;
          address_prot    = 4'($urandom);
          address_lock    = 1'($urandom);
        end else begin
          address_valid = 1'b0;
        end
      end else begin
        data_waits++;
        if (data_valid && kingbird_steps::is_transfer(data_request)) begin
          if (slave_error) begin
            error_first_seen = 1'b1;
          end
        end
        if (data_waits > AHB_TIMEOUT) begin
          kingbird_steps::fail($sformatf("AHB transfer at %h waits more than %0d hclk cycles", data_request.address, AHB_TIMEOUT));
          kingbird_steps::finish_run();
        end
      end
    end
    #(AHB_DRIVE_NS);
    if (drive_hresetn_high) begin
      hresetn_drive = 1'b1;
      -> pins_changed;
      hreset_release_time = $realtime;
    end
    if (address_valid) begin
      hsel      = address_request.select;
      htrans    = address_request.trans;
      haddr     = address_request.address;
      hwrite    = address_request.write;
      hsize     = address_request.size;
      hburst    = address_request.burst;
      hprot     = address_prot;
      hmastlock = address_lock;
    end else begin
      hsel   = 1'b0;
      htrans = TRANS_IDLE;
      haddr  = 16'($urandom);
      hwrite = 1'($urandom);
      hsize  = 3'd2;
      hburst = 3'd0;
    end
    if (data_valid && data_request.write && data_request.trans[1]) begin
      hwdata = data_request.wdata;
    end else if (data_started) begin
      hwdata = $urandom;
    end
    if (data_started) begin
      other_phase = data_valid && !data_request.select && data_request.trans[1];
      other_count = int'(data_request.other_waits);
    end else if (other_phase && other_count > 0) begin
      other_count--;
    end
  end

  initial begin : main
    error_count            = 0;
    cycle                  = 0;
    monitor_on             = 1'b0;
    latency_seen           = 1'b0;
    max_latency            = 0;
    cycles_per_symbol_seen = 1'b0;
    power_window_seen      = 1'b0;
    hold_input_data        = 1'b0;
    ahb_pushed             = 0;
    ahb_completed          = 0;
    hresetn_release        = 1'b0;
    address_valid          = 1'b0;
    data_valid             = 1'b0;
    other_phase            = 1'b0;
    other_count            = 0;
    error_first_seen       = 1'b0;
    data_waits             = 0;
    last_event_cycle       = 0;
    cause_union            = 8'h00;
    stream_aborted         = 1'b0;
    case_loaded            = 1'b0;
    sib_open               = 3'b000;
    reader_on              = 1'b0;
    traffic_on             = 1'b0;
    foreach (tdr_shadow[i]) begin
      tdr_shadow[i] = 9'h0;
    end
    for (int channel = 0; channel < 2; channel++) begin
      drive_valid[channel]  = 1'b0;
      drive_i[channel]      = 16'h0;
      drive_q[channel]      = 16'h0;
      stream_index[channel] = 0;
      for (int k = 0; k < 256; k++) begin
        tap_known[channel][k] = 1'b0;
      end
    end
    kingbird_steps::clear_run_state();

    ch0_in_valid    = 1'b0;
    ch0_in_i        = 16'h0;
    ch0_in_q        = 16'h0;
    ch1_in_valid    = 1'b0;
    ch1_in_i        = 16'h0;
    ch1_in_q        = 16'h0;
    hsel            = 1'b0;
    haddr           = 16'h0;
    htrans          = TRANS_IDLE;
    hwrite          = 1'b0;
    hsize           = 3'd2;
    hburst          = 3'd0;
    hprot           = 4'h0;
    hmastlock       = 1'b0;
    hwdata          = 32'h0;
    rst_n           = 1'b1;
    hresetn         = 1'b1;
    tap_rst_n       = 1'b1;
    ijtag_sel       = 1'b0;
    ijtag_ce        = 1'b0;
    ijtag_se        = 1'b0;
    ijtag_ue        = 1'b0;
    ijtag_si        = 1'b0;
    rst_n_drive     = 1'b1;
    hresetn_drive   = 1'b1;
    tap_rst_n_drive = 1'b1;
    ijtag_sel_drive = 1'b0;
    ijtag_ce_drive  = 1'b0;
    ijtag_se_drive  = 1'b0;
    ijtag_ue_drive  = 1'b0;
    ijtag_si_drive  = 1'b0;
    test_mode_drive = 1'b0;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = 16'h0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_list)) begin
      case_list = kingbird_steps::default_cases(test_name);
    end
    tck_running     = (test_name != "tck_stopped");
    hold_input_data = (test_name == "workload" || test_name == "idle" || test_name == "partial");
    kingbird_steps::note($sformatf("test %s, cases '%s'", test_name, case_list));

    kingbird_steps::power_on_reset(tck_running);
    case (test_name)
      "workload":    kingbird_steps::test_workload();
      "idle":        kingbird_steps::test_idle();
      "partial":     kingbird_steps::test_partial();
      "trigger":     kingbird_steps::test_trigger();
      "reset":       kingbird_steps::test_reset();
      "tck_stopped": kingbird_steps::test_tck_stopped();
      "ahb_access":  kingbird_steps::test_ahb_access();
      "ppm":         kingbird_steps::test_plain();
      "ahb_wait":    kingbird_steps::test_ahb_wait();
      "spacing":     kingbird_steps::test_plain();
      "mbist":       kingbird_steps::test_mbist();
      "drain":       kingbird_steps::test_drain();
      default:       kingbird_steps::fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (case_list != "" && !case_loaded && error_count == 0) begin
      kingbird_steps::fail("no case was played");
    end
    kingbird_steps::finish_run();
  end

endmodule
