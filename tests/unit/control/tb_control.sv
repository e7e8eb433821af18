// ============================================================================
// tb_control.sv
// Unit testbench of the host path and channel registers
// ============================================================================

`timescale 1ns/1ps

module tb_control;

  // ==========================================================================
  // Figures of the specification
  // ==========================================================================

  localparam realtime HCLK_HALF    = 10.0;
  localparam realtime CLK_HALF     = 4.003;
  localparam realtime RST_MINIMUM  = 100.0;
  localparam realtime HRST_MINIMUM = 400.0;
  localparam int      DRAIN_CYCLES = 64;

  // worst wait states, synchronizer resolution included
  localparam int WAIT_REGISTER     = 7;
  localparam int WAIT_BACK_TO_BACK = 10;

  localparam logic [31:0] ID_VALUE = 32'h4B42_0102;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic hclk      = 1'b0;
  logic clk       = 1'b0;
  logic hresetn   = 1'b0;
  logic rst_n     = 1'b0;
  logic clk_rst_n;

  // clk runs slightly slow of 125 MHz so that its phase to hclk drifts
  always #(HCLK_HALF) hclk = ~hclk;

  initial begin
    #(1.7);
    forever #(CLK_HALF) clk = ~clk;
  end

  kb_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (clk_rst_n)
  );

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic        hsel      = 1'b0;
  logic [15:0] haddr     = 16'h0;
  logic [1:0]  htrans    = 2'b00;
  logic        hwrite    = 1'b0;
  logic [2:0]  hsize     = 3'b010;
  logic [31:0] hwdata    = 32'h0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        bridge_req;
  logic        bridge_we;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        bridge_error;

  logic        rb_req;
  logic        rb_we;
  logic [15:0] rb_addr;
  logic [31:0] rb_wdata;
  logic [31:0] regs_rdata;
  logic        regs_hit;
  logic [31:0] ch0_rdata;
  logic        ch0_hit;

  logic [6:0]  ch0_host_req;
  logic [6:0]  ch1_host_req;
  logic        log_host_req;
  logic        host_we;
  logic [8:0]  host_addr;
  logic [31:0] host_wdata;
  logic        ch0_host_done;
  logic [31:0] ch0_host_rdata;
  logic        ch1_host_done;
  logic [31:0] ch1_host_rdata;
  logic        log_host_done;
  logic [31:0] log_host_rdata;

  logic [31:0] event_count = 32'h0000_1234;
  logic [7:0]  log_pointer = 8'h34;
  logic [2:0]  bist_mode   = 3'b000;
  logic        bist_enable;

  logic        in_valid    = 1'b0;
  logic        frozen      = 1'b0;
  logic        smp_dropped = 1'b0;
  logic        meas_valid  = 1'b0;
  logic        smp_valid   = 1'b0;
  logic        hist_event  = 1'b0;
  logic        tap_busy;
  logic        event_hold;

  logic        en_input;
  logic        en_timing;
  logic        en_eq_filter;
  logic        en_eq_update;
  logic        en_carrier;
  logic        en_measure;
  logic        en_history;
  logic        cfg_arm;
  logic        arm_rise;
  logic        cfg_adapt;
  logic [1:0]  cfg_mod;
  logic        cfg_hist_enable;
  logic        cfg_freeze_enable;
  logic [8:0]  cfg_hist_post;
  logic        hist_rearm;
  logic [3:0]  cfg_tim_kp;
  logic [3:0]  cfg_tim_ki;
  logic [3:0]  cfg_car_kp;
  logic [3:0]  cfg_car_ki;
  logic [4:0]  cfg_mu_shift;
  logic [15:0] cfg_avg_limit;
  logic [14:0] cfg_mag_limit;
  logic [15:0] cfg_region_mask;
  logic [7:0]  cfg_burst_len;
  logic [7:0]  cfg_trig_mask;
  logic        tap_req;
  logic [1:0]  tap_op;
  logic [2:0]  tap_set;

  kb_ahb_slave u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (3'b000),
    .hprot        (4'b0011),
    .hmastlock    (1'b0),
    .hready       (hreadyout),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .clk_rst_n    (clk_rst_n),
    .bridge_req   (bridge_req),
    .bridge_we    (bridge_we),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .bridge_error (bridge_error)
  );

  kb_bus_bridge u_bridge (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .bridge_req     (bridge_req),
    .bridge_we      (bridge_we),
    .bridge_addr    (bridge_addr),
    .bridge_wdata   (bridge_wdata),
    .bridge_ack     (bridge_ack),
    .bridge_rdata   (bridge_rdata),
    .bridge_error   (bridge_error),
    .rb_req         (rb_req),
    .rb_we          (rb_we),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_rdata       (regs_rdata | ch0_rdata),
    .rb_hit         (regs_hit | ch0_hit),
    .ch0_host_req   (ch0_host_req),
    .ch1_host_req   (ch1_host_req),
    .log_host_req   (log_host_req),
    .host_we        (host_we),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .ch0_host_done  (ch0_host_done),
    .ch0_host_rdata (ch0_host_rdata),
    .ch1_host_done  (ch1_host_done),
    .ch1_host_rdata (ch1_host_rdata),
    .log_host_done  (log_host_done),
    .log_host_rdata (log_host_rdata)
  );

  kb_registers u_regs (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .rb_req      (rb_req),
    .rb_we       (rb_we),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_rdata    (regs_rdata),
    .rb_hit      (regs_hit),
    .event_count (event_count),
    .log_pointer (log_pointer),
    .bist_mode   (bist_mode),
    .bist_enable (bist_enable)
  );

  kb_channel_regs #(.CHANNEL(0)) u_config (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .rb_req            (rb_req),
    .rb_we             (rb_we),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_rdata          (ch0_rdata),
    .rb_hit            (ch0_hit),
    .in_valid          (in_valid),
    .en_input          (en_input),
    .en_timing         (en_timing),
    .en_eq_filter      (en_eq_filter),
    .en_eq_update      (en_eq_update),
    .en_carrier        (en_carrier),
    .en_measure        (en_measure),
    .en_history        (en_history),
    .cfg_arm           (cfg_arm),
    .arm_rise          (arm_rise),
    .event_hold        (event_hold),
    .cfg_adapt         (cfg_adapt),
    .cfg_mod           (cfg_mod),
    .cfg_hist_enable   (cfg_hist_enable),
    .cfg_freeze_enable (cfg_freeze_enable),
    .cfg_hist_post     (cfg_hist_post),
    .hist_rearm        (hist_rearm),
    .hist_event        (hist_event),
    .cfg_tim_kp        (cfg_tim_kp),
    .cfg_tim_ki        (cfg_tim_ki),
    .cfg_car_kp        (cfg_car_kp),
    .cfg_car_ki        (cfg_car_ki),
    .cfg_mu_shift      (cfg_mu_shift),
    .cfg_avg_limit     (cfg_avg_limit),
    .cfg_mag_limit     (cfg_mag_limit),
    .cfg_region_mask   (cfg_region_mask),
    .cfg_burst_len     (cfg_burst_len),
    .cfg_trig_mask     (cfg_trig_mask),
    .tap_req           (tap_req),
    .tap_op            (tap_op),
    .tap_set           (tap_set),
    .tap_busy          (tap_busy),
    .frozen            (frozen),
    .smp_dropped       (smp_dropped),
    .meas_valid        (meas_valid),
    .smp_valid         (smp_valid)
  );

  tb_memory #(.MEMORIES(7), .GROUP(0)) u_ch0_memory (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .host_req   (ch0_host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_done  (ch0_host_done),
    .host_rdata (ch0_host_rdata)
  );

  tb_memory #(.MEMORIES(7), .GROUP(1)) u_ch1_memory (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .host_req   (ch1_host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_done  (ch1_host_done),
    .host_rdata (ch1_host_rdata)
  );

  tb_memory #(.MEMORIES(1), .GROUP(2)) u_log_memory (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .host_req   (log_host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_done  (log_host_done),
    .host_rdata (log_host_rdata)
  );

  // ==========================================================================
  // Equalizer stand-in for the tap handshake
  // ==========================================================================

  int tap_busy_cycles = 12;
  int tap_busy_left;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      tap_busy_left <= 0;
    end else if (tap_busy_left > 0) begin
      tap_busy_left <= tap_busy_left - 1;
    end else if (tap_req) begin
      tap_busy_left <= tap_busy_cycles;
    end
  end

  assign tap_busy = (tap_busy_left > 0);

  // ==========================================================================
  // Monitors
  // ==========================================================================

  typedef struct {
    realtime     time_ns;
    logic [15:0] addr;
    logic [31:0] data;
  } register_write_t;

  register_write_t register_writes [$];
  int              request_rises = 0;
  int              ready_low_in_reset = 0;

  always @(posedge clk) begin
    if (clk_rst_n && rb_req && rb_we) begin
      register_writes.push_back('{$realtime, rb_addr, rb_wdata});
    end
  end

  always @(posedge bridge_req) begin
    request_rises++;
  end

  always @(negedge hclk) begin
    if (!hresetn && !hreadyout) begin
      ready_low_in_reset++;
    end
  end

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int    tests_passed = 0;
  int    tests_failed = 0;
  int    error_count  = 0;
  string test_name;

  task automatic begin_test(input string name);
    test_name   = name;
    error_count = 0;
  endtask

  task automatic end_test();
    if (error_count == 0) begin
      tests_passed++;
      $display("PASS %s", test_name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d errors)", test_name, error_count);
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      error_count++;
      if (error_count <= 8) begin
        $display("  error in %s at %0t: %s", test_name, $realtime, message);
      end
    end
  endtask

  // ==========================================================================
  // AHB master
  // ==========================================================================

  localparam int SEQUENCE_LENGTH = 8;
  localparam int TIMEOUT_CYCLES  = 200;

  logic [15:0] seq_addr       [SEQUENCE_LENGTH];
  logic        seq_write      [SEQUENCE_LENGTH];
  logic [31:0] seq_wdata      [SEQUENCE_LENGTH];
  logic [2:0]  seq_size       [SEQUENCE_LENGTH];
  logic [31:0] seq_rdata      [SEQUENCE_LENGTH];
  logic        seq_resp       [SEQUENCE_LENGTH];
  int          seq_waits      [SEQUENCE_LENGTH];
  bit          seq_shape_ok   [SEQUENCE_LENGTH];
  realtime     seq_start_time [SEQUENCE_LENGTH];
  realtime     seq_done_time  [SEQUENCE_LENGTH];
  bit          seq_aborted;

  task automatic drive_address(input int index, input int count);
    if (index < count) begin
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = seq_addr[index];
      hwrite = seq_write[index];
      hsize  = seq_size[index];
      seq_start_time[index] = $realtime;
    end else begin
      hsel   = 1'b0;
      htrans = 2'b00;
    end
  endtask

  // Runs count transfers back to back and stops early when hresetn is
  // asserted. The first address phase starts at the next hclk edge, or at
  // once when the caller stands just after an edge.
  task automatic ahb_run(input int count, input bit immediate = 0);
    int  next_index = 0;
    int  data_index = -1;
    int  completed  = 0;
    int  cycles     = 0;
    bit  ready;
    bit  error_cycle;

    seq_aborted = 0;
    for (int k = 0; k < count; k++) begin
      seq_waits[k]    = 0;
      seq_resp[k]     = 1'b0;
      seq_shape_ok[k] = 1'b1;
      seq_rdata[k]    = 32'hDEAD_BEEF;
    end

    if (!immediate) begin
      @(posedge hclk);
      #1;
    end
    drive_address(next_index, count);
    error_cycle = 0;

    while (completed < count) begin
      @(negedge hclk);
      if (!hresetn) begin
        seq_aborted = 1;
        break;
      end

      ready = hreadyout;
      if (data_index >= 0) begin
        if (ready) begin
          seq_rdata[data_index]     = hrdata;
          seq_resp[data_index]      = hresp;
          seq_done_time[data_index] = $realtime;
          if (hresp && !error_cycle) begin
            seq_shape_ok[data_index] = 0;
          end
          completed++;
          error_cycle = 0;
        end else begin
          seq_waits[data_index]++;
          if (error_cycle) begin
            seq_shape_ok[data_index] = 0;
          end
          error_cycle = hresp;
        end
      end else if (!ready) begin
        check(0, "hreadyout low with no transfer in its data phase");
      end

      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        check(0, "transfer timed out");
        seq_aborted = 1;
        break;
      end

      @(posedge hclk);
      #1;
      if (ready) begin
        if (next_index < count) begin
          data_index = next_index;
          next_index++;
          hwdata = seq_write[data_index] ? seq_wdata[data_index] : 32'hBAD0_BAD0;
        end else begin
          data_index = -1;
        end
        drive_address(next_index, count);
      end
    end

    hsel   = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic ahb_transfer(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output logic resp);
    seq_addr[0]  = addr;
    seq_write[0] = write;
    seq_wdata[0] = wdata;
    seq_size[0]  = size;
    ahb_run(1);
    rdata = seq_rdata[0];
    resp  = seq_resp[0];
    check(seq_shape_ok[0], $sformatf("response shape at %h", addr));
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] wdata, output logic resp);
    logic [31:0] unused;
    ahb_transfer(addr, 1'b1, wdata, 3'b010, unused, resp);
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] rdata, output logic resp);
    ahb_transfer(addr, 1'b0, 32'h0, 3'b010, rdata, resp);
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic resp;
    ahb_write(addr, wdata, resp);
    check(resp == 1'b0, $sformatf("write %h answered ERROR", addr));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        resp;
    ahb_read(addr, rdata, resp);
    check(resp == 1'b0, $sformatf("read %h answered ERROR", addr));
    check(rdata == expected, $sformatf("read %h gave %h, expected %h", addr, rdata, expected));
  endtask

  task automatic expect_error(input logic [15:0] addr, input logic write, input logic [2:0] size);
    logic [31:0] rdata;
    logic        resp;
    ahb_transfer(addr, write, 32'h5555_AAAA, size, rdata, resp);
    check(resp == 1'b1, $sformatf("%s %h size %0d answered OKAY", write ? "write" : "read", addr, size));
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #1;
  endtask

  function automatic int memory_writes();
    return u_ch0_memory.writes.size() + u_ch1_memory.writes.size() + u_log_memory.writes.size();
  endfunction

  function automatic logic [15:0] memory_address(input int group, input int memory, input int word);
    if (group == 2) begin
      return 16'h4000 + 16'(word * 4);
    end
    return 16'h8000 + 16'(group * 16'h4000) + 16'(memory * 16'h0800) + 16'(word * 4);
  endfunction

  function automatic logic [31:0] memory_word(input int group, input int memory, input int word);
    case (group)
      0:       return u_ch0_memory.contents[memory][word];
      1:       return u_ch1_memory.contents[memory][word];
      default: return u_log_memory.contents[0][word];
    endcase
  endfunction

  task automatic set_block(input int cycles);
    u_ch0_memory.block_cycles = cycles;
    u_ch1_memory.block_cycles = cycles;
    u_log_memory.block_cycles = cycles;
  endtask

  // After a clk-domain reset the hclk side answers ERROR until it has seen the
  // reset end, so the next access is retried until then and must be correct.
  task automatic next_access_correct(input realtime release_time, input logic [31:0] value);
    logic [31:0] rdata;
    logic        resp;
    int          tries = 0;
    realtime     limit;

    limit = release_time + 2 * (2 * CLK_HALF) + 4 * (2 * HCLK_HALF);
    resp  = 1'b1;
    while (resp && tries < 20) begin
      ahb_write(16'h0010, value, resp);
      if (resp) begin
        check(seq_start_time[0] < limit, "ERROR after the clk reset had ended");
      end
      tries++;
    end
    expect_read(16'h0010, value);
    expect_write(memory_address(0, 4, 77), ~value);
    expect_read(memory_address(0, 4, 77), ~value);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic test_reset_values();
    begin_test("register reset values");
    expect_read(16'h0000, ID_VALUE);
    expect_read(16'h0004, 32'h0);
    expect_read(16'h0008, 32'h0000_1234);
    expect_read(16'h000C, 32'h0000_0034);
    expect_read(16'h0010, 32'h0);
    expect_read(16'h0100, 32'h0);
    expect_read(16'h0104, 32'h0);
    expect_read(16'h0108, 32'h0000_0C06);
    expect_read(16'h010C, 32'h0000_0C06);
    expect_read(16'h0110, 32'd16);
    expect_read(16'h0114, 32'h0000_FFFF);
    expect_read(16'h0118, 32'h0000_7FFF);
    expect_read(16'h011C, 32'h0);
    expect_read(16'h0120, 32'h0);
    expect_read(16'h0124, 32'h0);
    expect_read(16'h0128, 32'd16);
    expect_read(16'h012C, 32'h0);
    expect_read(16'h0130, 32'h0);
    expect_read(16'h0134, 32'h0);
    end_test();
  endtask

  task automatic test_register_write_read();
    logic [31:0] value;

    begin_test("register write and read");
    expect_write(16'h0010, 32'hCAFE_F00D);
    expect_read(16'h0010, 32'hCAFE_F00D);

    expect_write(16'h0100, 32'hFFFF_FFFE);
    expect_read(16'h0100, 32'h0000_007E);
    check(cfg_adapt && cfg_mod == 2'd3 && cfg_hist_enable && cfg_freeze_enable && !cfg_arm, "CONTROL fields");
    check(!event_hold, "event_hold set with fired clear");
    expect_write(16'h0100, 32'h0000_0000);

    expect_write(16'h0108, 32'hFFFF_F3F5);
    expect_read(16'h0108, 32'h0000_0305);
    check(cfg_tim_kp == 4'd5 && cfg_tim_ki == 4'd3, "TIMING_GAIN fields");
    expect_write(16'h010C, 32'h0000_0A09);
    expect_read(16'h010C, 32'h0000_0A09);
    check(cfg_car_kp == 4'd9 && cfg_car_ki == 4'd10, "CARRIER_GAIN fields");
    expect_write(16'h0110, 32'hFFFF_FFEB);
    expect_read(16'h0110, 32'h0000_000B);
    check(cfg_mu_shift == 5'd11, "EQ_STEP field");
    expect_write(16'h0114, 32'h1234_5678);
    expect_read(16'h0114, 32'h0000_5678);
    expect_write(16'h0118, 32'hFFFF_ABCD);
    expect_read(16'h0118, 32'h0000_2BCD);
    check(cfg_mag_limit == 15'h2BCD, "MAG_LIMIT field");
    expect_write(16'h011C, 32'h0001_8421);
    expect_read(16'h011C, 32'h0000_8421);
    check(cfg_region_mask == 16'h8421, "REGION_MASK field");
    expect_write(16'h0120, 32'h0000_01A5);
    expect_read(16'h0120, 32'h0000_00A5);
    check(cfg_burst_len == 8'hA5, "BURST_LENGTH field");
    expect_write(16'h0124, 32'h0000_013F);
    expect_read(16'h0124, 32'h0000_003F);
    check(cfg_trig_mask == 8'h3F, "TRIGGER_MASK field");

    // post-trigger length reads back clamped to four
    expect_write(16'h0128, 32'h0000_0002);
    expect_read(16'h0128, 32'd4);
    expect_write(16'h0128, 32'h0000_01FF);
    expect_read(16'h0128, 32'h0000_01FF);
    check(cfg_hist_post == 9'h1FF, "HISTORY field");

    // read-only registers ignore writes
    expect_write(16'h0000, 32'h0);
    expect_read(16'h0000, ID_VALUE);
    expect_write(16'h0008, 32'h0);
    expect_read(16'h0008, 32'h0000_1234);
    expect_write(16'h0130, 32'hFFFF_FFFF);
    expect_read(16'h0130, 32'h0);
    expect_write(16'h0134, 32'hFFFF_FFFF);
    expect_read(16'h0134, 32'h0);
    end_test();
  endtask

  task automatic test_error_responses();
    int          writes_before;
    int          registers_before;
    int          requests_before;
    logic [15:0] unmapped [12] = '{16'h0014, 16'h00FC, 16'h0138, 16'h01FC, 16'h0300, 16'h0400,
                                   16'h3FFC, 16'h4800, 16'h7FFC, 16'hAC00, 16'hB800, 16'hF400};

    begin_test("ERROR on unmapped address and size");
    writes_before    = memory_writes();
    registers_before = register_writes.size();
    foreach (unmapped[k]) begin
      expect_error(unmapped[k], 1'b0, 3'b010);
      expect_error(unmapped[k], 1'b1, 3'b010);
    end
    check(memory_writes() == writes_before, "a write to an unmapped address reached a memory");

    // a size or alignment error never reaches the clk side
    requests_before = request_rises;
    expect_error(16'h0010, 1'b1, 3'b000);
    expect_error(16'h0010, 1'b1, 3'b001);
    expect_error(16'h0010, 1'b0, 3'b011);
    expect_error(16'h0012, 1'b1, 3'b010);
    expect_error(16'h8000, 1'b1, 3'b001);
    check(request_rises == requests_before, "a size error raised a request");
    check(memory_writes() == writes_before, "a size error wrote a memory");
    expect_read(16'h0010, 32'hCAFE_F00D);

    // IDLE and BUSY transfers get OKAY without wait states
    @(posedge hclk);
    #1;
    hsel   = 1'b1;
    haddr  = 16'h0010;
    hwrite = 1'b1;
    htrans = 2'b00;
    @(posedge hclk);
    #1;
    htrans = 2'b01;
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    repeat (3) begin
      @(negedge hclk);
      check(hreadyout && !hresp, "IDLE or BUSY transfer was not answered OKAY at once");
    end
    check(request_rises == requests_before + 1, "IDLE or BUSY transfer raised a request");
    end_test();
  endtask

  // ==========================================================================
  // Memory windows
  // ==========================================================================

  task automatic test_memory_windows();
    int          words;
    int          count_before;

    begin_test("memory windows");
    for (int group = 0; group < 3; group++) begin
      for (int memory = 0; memory < ((group == 2) ? 1 : 7); memory++) begin
        words = (memory >= 5) ? 256 : 512;
        for (int k = 0; k < 3; k++) begin
          int word;
          word = (k == 0) ? 0 : ((k == 1) ? 5 + memory : words - 1);
          expect_read(memory_address(group, memory, word), memory_word(group, memory, word));
          count_before = memory_writes();
          expect_write(memory_address(group, memory, word), 32'h0F00_0000 ^ {8'(group), 8'(memory), 16'(word)});
          check(memory_writes() == count_before + 1, "memory write not performed once");
          expect_read(memory_address(group, memory, word), 32'h0F00_0000 ^ {8'(group), 8'(memory), 16'(word)});
        end
      end
    end

    // upper halves of the 256-word windows
    expect_error(16'h8000 + 16'h2800 + 16'h0400, 1'b0, 3'b010);
    expect_error(16'hC000 + 16'h3000 + 16'h07FC, 1'b1, 3'b010);
    end_test();
  endtask

  // ==========================================================================
  // Wait states
  // ==========================================================================

  task automatic measure_waits(input string label, input logic [15:0] addr, input int block,
                               input int bound, input int trials, input logic expected = 1'b0);
    int          worst = 0;
    int          least = 1000;
    logic [31:0] rdata;
    logic        resp;

    set_block(block);
    for (int t = 0; t < trials; t++) begin
      ahb_read(addr, rdata, resp);
      check(resp == expected, {label, " gave the wrong response"});
      worst = (seq_waits[0] > worst) ? seq_waits[0] : worst;
      least = (seq_waits[0] < least) ? seq_waits[0] : least;
    end
    set_block(0);
    $display("  waits %-36s %0d to %0d hclk cycles (bound %0d)", label, least, worst, bound);
    check(worst <= bound, $sformatf("%s waited %0d cycles, bound %0d", label, worst, bound));
  endtask

  task automatic test_wait_states();
    int worst;

    begin_test("wait states");
    measure_waits("register read", 16'h0000, 0, WAIT_REGISTER, 60);
    measure_waits("history read", memory_address(0, 2, 9), 0, 7, 60);
    measure_waits("history read, one functional write", memory_address(0, 2, 9), 1, 8, 60);
    measure_waits("event log read, four log writes", memory_address(2, 0, 9), 4, 9, 60);
    measure_waits("tap store read, restore of 24 taps", memory_address(1, 5, 9), 24, 17, 30);
    measure_waits("tap store read, restore of 28 taps", memory_address(1, 5, 9), 28, 19, 30);
    measure_waits("ERROR for an unmapped address", 16'h0138, 0, WAIT_REGISTER + 1, 30, 1'b1);

    worst = 0;
    for (int t = 0; t < 40; t++) begin
      seq_addr[0]  = 16'h0000;
      seq_write[0] = 1'b0;
      seq_size[0]  = 3'b010;
      seq_addr[1]  = 16'h0100;
      seq_write[1] = 1'b0;
      seq_size[1]  = 3'b010;
      ahb_run(2);
      check(seq_resp[0] == 1'b0 && seq_rdata[0] == ID_VALUE, "first of two reads");
      check(seq_resp[1] == 1'b0 && seq_rdata[1] == 32'h0, "second of two reads");
      worst = (seq_waits[1] > worst) ? seq_waits[1] : worst;
    end
    $display("  waits %-36s %0d hclk cycles (bound %0d)", "register read after a read", worst, WAIT_BACK_TO_BACK);
    check(worst <= WAIT_BACK_TO_BACK, "back-to-back read waited too long");
    end_test();
  endtask

  // ==========================================================================
  // clk-domain reset
  // ==========================================================================

  task automatic test_clk_reset_error();
    realtime release_time;
    int      requests_before;

    begin_test("ERROR while the clk domain is in reset");
    @(posedge clk);
    #(0.5);
    rst_n = 1'b0;
    hclk_cycles(4);
    requests_before = request_rises;
    expect_error(16'h0010, 1'b1, 3'b010);
    check(seq_waits[0] == 1, "ERROR in reset took wait states");
    expect_error(16'h0000, 1'b0, 3'b010);
    expect_error(memory_address(0, 0, 3), 1'b1, 3'b010);
    check(request_rises == requests_before, "request raised while the clk domain was in reset");
    rst_n        = 1'b1;
    release_time = $realtime;
    next_access_correct(release_time, 32'h1357_9BDF);
    end_test();
  endtask

  // rst_n is asserted for a given length at a given offset from the start of
  // a transfer. kind 0 register write, 1 register read, 2 memory write,
  // 3 memory read.
  task automatic clk_reset_trial(input int kind, input realtime offset, input realtime length,
                                 input int trial, output bit ended_with_error);
    logic [15:0] addr;
    logic        write;
    logic [31:0] wdata;
    logic [31:0] expected;
    int          memory_before;
    int          group_before;
    int          register_before;
    int          target_writes;
    int          other_writes;
    realtime     release_time;
    realtime     error_time;

    case (kind)
      0: begin addr = 16'h0010;                       write = 1'b1; end
      1: begin addr = 16'h0000;                       write = 1'b0; end
      2: begin addr = memory_address(1, 3, trial % 512); write = 1'b1; end
      default: begin addr = memory_address(0, 1, trial % 512); write = 1'b0; end
    endcase
    wdata    = 32'h7000_0000 + 32'(trial * 16 + kind);
    expected = (kind == 1) ? ID_VALUE : memory_word(0, 1, trial % 512);

    memory_before   = memory_writes();
    group_before    = u_ch1_memory.writes.size();
    register_before = register_writes.size();
    seq_addr[0]  = addr;
    seq_write[0] = write;
    seq_wdata[0] = wdata;
    seq_size[0]  = 3'b010;

    // the address phase starts 221 ns after this edge
    @(posedge hclk);
    fork
      begin
        hclk_cycles(10);
        ahb_run(1, 1);
      end
      begin
        #(221.0 + offset);
        rst_n = 1'b0;
        #(length);
        rst_n        = 1'b1;
        release_time = $realtime;
      end
    join

    check(!seq_aborted, "transfer did not complete");
    ended_with_error = seq_resp[0];
    error_time = seq_done_time[0] - 3 * HCLK_HALF;
    check(seq_shape_ok[0], "response shape");

    // let anything left over in the clk domain happen now
    #(1000.0);

    target_writes = 0;
    other_writes  = 0;
    if (kind == 0) begin
      for (int k = register_before; k < register_writes.size(); k++) begin
        if (register_writes[k].addr == addr && register_writes[k].data == wdata) begin
          target_writes++;
          if (seq_resp[0]) begin
            check(register_writes[k].time_ns < error_time, "register write landed after ERROR");
          end
        end else begin
          other_writes++;
        end
      end
    end else if (kind == 2) begin
      for (int k = group_before; k < u_ch1_memory.writes.size(); k++) begin
        if (u_ch1_memory.writes[k].memory == 3 && u_ch1_memory.writes[k].addr == trial % 512
            && u_ch1_memory.writes[k].data == wdata) begin
          target_writes++;
          if (seq_resp[0]) begin
            check(u_ch1_memory.writes[k].time_ns < error_time, "memory write landed after ERROR");
          end
        end else begin
          other_writes++;
        end
      end
      check(u_ch0_memory.writes.size() + u_log_memory.writes.size() + u_ch1_memory.writes.size()
            == memory_before + target_writes + other_writes, "write in another memory group");
    end else begin
      other_writes = (memory_writes() - memory_before) + (register_writes.size() - register_before);
    end

    check(other_writes == 0, $sformatf("kind %0d offset %0.1f: %0d unexpected writes", kind, offset, other_writes));
    check(target_writes <= 1, $sformatf("kind %0d offset %0.1f: write performed %0d times", kind, offset, target_writes));
    if (!seq_resp[0]) begin
      if (write) begin
        check(target_writes == 1, $sformatf("kind %0d offset %0.1f: OKAY write not performed", kind, offset));
      end else begin
        check(seq_rdata[0] == expected, $sformatf("kind %0d offset %0.1f: OKAY read gave %h", kind, offset, seq_rdata[0]));
      end
    end

    next_access_correct(release_time, 32'h2000_0000 + 32'(trial));
  endtask

  task automatic clk_reset_sweep(input realtime length, input realtime first, input realtime last,
                                 inout int trial);
    int errors_seen = 0;
    int trials      = 0;
    bit ended_with_error;

    for (int kind = 0; kind < 4; kind++) begin
      for (realtime offset = first; offset < last; offset += 3.7) begin
        clk_reset_trial(kind, offset, length, trial, ended_with_error);
        errors_seen += ended_with_error;
        trial++;
        trials++;
      end
    end
    $display("  rst_n of %0.0f ns: %0d trials, %0d ended with ERROR", length, trials, errors_seen);
    check(errors_seen > 0 && errors_seen < trials, "trials did not cover both outcomes");
  endtask

  task automatic test_clk_reset_in_handshake();
    int trial = 0;

    begin_test("rst_n at minimum length in each cycle of a handshake");
    clk_reset_sweep(RST_MINIMUM, -150.0, 260.0, trial);
    end_test();
  endtask

  // A pulse of three clk cycles is below the minimum but longer than an hclk
  // period, so the hclk side still sees it. The clk side can then leave reset
  // while the request of the failed transfer is still high (design review
  // case DR-1).
  task automatic test_short_clk_reset();
    int trial = 1000;

    begin_test("rst_n of three clk cycles in each cycle of a handshake");
    clk_reset_sweep(24.0, -40.0, 260.0, trial);
    end_test();
  endtask

  // ==========================================================================
  // hclk-domain reset
  // ==========================================================================

  // hresetn is asserted at a given offset from the start of a write to
  // address A and released synchronously for its minimum length. A write to
  // address B is presented in the first cycle after the release.
  task automatic ahb_reset_trial(input int kind, input realtime offset, input int trial);
    logic [15:0] addr_a;
    logic [15:0] addr_b;
    logic [31:0] data_a;
    logic [31:0] data_b;
    logic [31:0] old_a;
    logic [31:0] rdata;
    logic        resp;
    int          memory_before;
    int          group_before;
    int          register_before;
    int          writes_a;
    int          writes_b;
    int          writes_other;

    data_a = 32'hA000_0000 + 32'(trial);
    data_b = 32'hB000_0000 + 32'(trial);
    if (kind == 0) begin
      addr_a = memory_address(0, 0, (2 * trial) % 512);
      addr_b = memory_address(0, 0, (2 * trial + 1) % 512);
      old_a  = memory_word(0, 0, (2 * trial) % 512);
    end else begin
      addr_a = 16'h0010;
      addr_b = 16'h0124;
      old_a  = 32'h0;
      data_b = 32'h0000_00FF & data_b;
      expect_write(addr_a, old_a);
    end

    memory_before   = memory_writes();
    group_before    = u_ch0_memory.writes.size();
    register_before = register_writes.size();
    seq_addr[0]  = addr_a;
    seq_write[0] = 1'b1;
    seq_wdata[0] = data_a;
    seq_size[0]  = 3'b010;
    set_block((kind == 0) ? (trial % 30) : 0);

    @(posedge hclk);
    fork
      ahb_run(1);
      begin
        #(20.0 + 1.0 + offset);
        hresetn = 1'b0;
        #(HRST_MINIMUM);
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
      end
    join

    // the release came just after an edge, so B starts in the first cycle
    seq_addr[0]  = addr_b;
    seq_write[0] = 1'b1;
    seq_wdata[0] = data_b;
    seq_size[0]  = 3'b010;
    ahb_run(1, 1);
    check(!seq_resp[0] && !seq_aborted, "write in the first cycle after hresetn failed");
    set_block(0);

    expect_read(addr_b, data_b);
    ahb_read(addr_a, rdata, resp);
    check(!resp, "read of address A failed");

    #(500.0);
    writes_a     = 0;
    writes_b     = 0;
    writes_other = 0;
    if (kind == 0) begin
      for (int k = group_before; k < u_ch0_memory.writes.size(); k++) begin
        if (u_ch0_memory.writes[k].memory == 0 && u_ch0_memory.writes[k].addr == int'(addr_a[10:2])
            && u_ch0_memory.writes[k].data == data_a) begin
          writes_a++;
        end else if (u_ch0_memory.writes[k].memory == 0 && u_ch0_memory.writes[k].addr == int'(addr_b[10:2])
                     && u_ch0_memory.writes[k].data == data_b) begin
          writes_b++;
        end else begin
          writes_other++;
        end
      end
      check(writes_other == 0 && memory_writes() == memory_before + writes_a + writes_b,
            $sformatf("offset %0.1f: wrong-address or wrong-data memory write", offset));
      check(register_writes.size() == register_before, $sformatf("offset %0.1f: register write in a memory trial", offset));
      check(rdata == old_a || rdata == data_a, $sformatf("offset %0.1f: address A holds %h", offset, rdata));
    end else begin
      for (int k = register_before; k < register_writes.size(); k++) begin
        if (register_writes[k].addr == addr_a && register_writes[k].data == data_a) begin
          writes_a++;
        end else if (register_writes[k].addr == addr_b && register_writes[k].data == data_b) begin
          writes_b++;
        end else begin
          writes_other++;
        end
      end
      check(writes_other == 0, $sformatf("offset %0.1f: wrong-address or wrong-data register write", offset));
      check(memory_writes() == memory_before, $sformatf("offset %0.1f: memory write in a register trial", offset));
      check(rdata == old_a || rdata == data_a, $sformatf("offset %0.1f: SCRATCH holds %h", offset, rdata));
      expect_write(16'h0010, 32'h0);
    end
    check(writes_a <= 1, $sformatf("offset %0.1f: write A performed %0d times", offset, writes_a));
    check(writes_b == 1, $sformatf("offset %0.1f: write B performed %0d times", offset, writes_b));
  endtask

  task automatic test_ahb_reset_in_transfer();
    int trial = 0;

    begin_test("hresetn at minimum length in mid-transfer");
    ready_low_in_reset = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (realtime offset = -20.0; offset < 420.0; offset += 6.3) begin
        ahb_reset_trial(kind, offset, trial);
        trial++;
      end
    end
    check(ready_low_in_reset == 0, "hreadyout low during hresetn");
    $display("  hresetn of %0.0f ns: %0d trials", HRST_MINIMUM, trial);
    end_test();
  endtask

  task automatic test_first_cycle_after_hresetn();
    begin_test("transfer in the first hclk cycle after hresetn");
    for (int t = 0; t < 8; t++) begin
      @(posedge hclk);
      #(3.0 + t);
      hresetn = 1'b0;
      #(HRST_MINIMUM);
      @(posedge hclk);
      #1;
      hresetn = 1'b1;

      // address phase in the cycle that starts at the release edge
      seq_addr[0]  = (t % 2) ? 16'h0000 : memory_address(1, 2, t);
      seq_write[0] = 1'b0;
      seq_size[0]  = 3'b010;
      ahb_run(1, 1);
      check(seq_waits[0] > 0, "first-cycle transfer not accepted");
      check(!seq_resp[0], "first-cycle transfer answered ERROR");
      check(seq_rdata[0] == ((t % 2) ? ID_VALUE : memory_word(1, 2, t)), "first-cycle transfer read wrong data");
      hclk_cycles(2);
    end
    end_test();
  endtask

  task automatic test_both_resets();
    realtime release_time;

    begin_test("rst_n and hresetn together at minimum length");
    for (int t = 0; t < 12; t++) begin
      seq_addr[0]  = memory_address(0, 3, 100 + t);
      seq_write[0] = 1'b1;
      seq_wdata[0] = 32'hC000_0000 + 32'(t);
      seq_size[0]  = 3'b010;
      @(posedge hclk);
      fork
        ahb_run(1);
        begin
          #(21.0 + 13.1 * t);
          rst_n   = 1'b0;
          hresetn = 1'b0;
          #(RST_MINIMUM);
          rst_n        = 1'b1;
          release_time = $realtime;
          #(HRST_MINIMUM - RST_MINIMUM);
          @(posedge hclk);
          #1;
          hresetn = 1'b1;
        end
      join
      wait (hresetn);
      next_access_correct(release_time, 32'h3000_0000 + 32'(t));
    end
    end_test();
  endtask

  // ==========================================================================
  // First clk cycle after rst_n
  // ==========================================================================

  task automatic test_first_clk_cycle();
    begin_test("first clk cycle after rst_n");
    expect_write(16'h0100, 32'h0000_0033);
    expect_write(16'h0124, 32'h0000_00FF);
    bist_mode = 3'b010;
    clk_cycles(8);
    check(bist_enable, "bist_enable did not follow bist_mode");

    // in_valid high throughout the reset and the first cycle after it
    @(posedge clk);
    #1;
    rst_n    = 1'b0;
    in_valid = 1'b1;
    #(RST_MINIMUM);
    rst_n = 1'b1;
    @(posedge clk_rst_n);
    #1;
    check(!cfg_arm && en_input && en_history && !rb_req && !bridge_ack, "reset values not held into the first cycle");
    @(posedge clk);
    #1;
    check(!cfg_arm && !cfg_adapt && cfg_trig_mask == 8'h00 && cfg_mu_shift == 5'd16, "configuration not at reset values");
    check(!en_input && !en_timing && !en_eq_filter && !en_eq_update && !en_carrier && !en_measure && !en_history,
          "gate enable open in the first cycle");
    check(!rb_req && ch0_host_req == 0 && ch1_host_req == 0 && !log_host_req && !bridge_ack, "bridge active in the first cycle");
    check(!bist_enable, "bist_enable set in the first cycle");
    check(u_bridge.state == 3'd0, "bridge left its reset state in the first cycle");
    check(!tap_req && !arm_rise && !hist_rearm, "strobe in the first cycle");
    clk_cycles(2);
    in_valid = 1'b0;
    check(u_config.drain_count == 0, "disarmed samples loaded the drain counter");
    clk_cycles(4);
    check(!bist_enable, "bist_enable returned before bist_mode was seen low");
    bist_mode = 3'b000;
    clk_cycles(4);
    bist_mode = 3'b010;
    clk_cycles(4);
    check(bist_enable, "bist_enable did not return");
    bist_mode = 3'b000;
    clk_cycles(4);
    check(!bist_enable, "bist_enable did not clear");
    hclk_cycles(6);
    expect_read(16'h0100, 32'h0);
    end_test();
  endtask

  // ==========================================================================
  // Channel control
  // ==========================================================================

  task automatic test_gate_enables();
    int open_cycles;

    begin_test("gate enables and drain counter");

    // arm: the strobe cycle sees the gates of its receivers open
    fork
      expect_write(16'h0100, 32'h0000_0001);
      begin
        @(posedge arm_rise);
        @(negedge clk);
        check(arm_rise && cfg_arm, "arm_rise not with arm");
        check(en_input && en_measure && en_history, "receivers of arm_rise closed in its cycle");
        @(negedge clk);
        check(!arm_rise, "arm_rise longer than a cycle");
      end
    join
    clk_cycles(3);
    check(en_input && !en_timing && !en_measure, "armed idle channel opened more than the input gate");

    // samples every four cycles
    for (int k = 0; k < 10; k++) begin
      @(posedge clk);
      #1;
      in_valid = 1'b1;
      @(posedge clk);
      #1;
      in_valid = 1'b0;
      check(en_timing && en_eq_filter && en_carrier && en_measure && en_history, "unit gate closed with a sample");
      check(!en_eq_update, "update gate open with adaptation off");
      clk_cycles(2);
    end

    // disarm and drain
    expect_write(16'h0100, 32'h0000_0000);
    @(posedge clk);
    #1;
    in_valid = 1'b1;
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    check(u_config.drain_count != 7'(DRAIN_CYCLES), "disarmed sample reloaded the counter");
    expect_write(16'h0100, 32'h0000_0003);
    @(posedge clk);
    #1;
    in_valid = 1'b1;
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    check(en_eq_update, "update gate closed with adaptation on");
    expect_write(16'h0100, 32'h0000_0002);
    open_cycles = 0;
    while (en_timing && open_cycles < 200) begin
      @(posedge clk);
      #1;
      open_cycles++;
    end
    check(!en_timing && !en_input && !en_eq_update && !en_history, "gates did not close after draining");
    expect_read(16'h012C, 32'h0);
    end_test();
  endtask

  task automatic test_drain_length();
    int cycles;

    begin_test("gates close DRAIN_CYCLES after the last sample");
    expect_write(16'h0100, 32'h0000_0001);
    @(posedge clk);
    #1;
    in_valid = 1'b1;
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    cycles = 0;
    while (en_timing && cycles < 200) begin
      cycles++;
      @(posedge clk);
      #1;
    end
    check(cycles == DRAIN_CYCLES + 1, $sformatf("timing gate open for %0d cycles after a sample", cycles));
    check(en_input, "input gate closed while armed");
    expect_write(16'h0100, 32'h0000_0000);
    end_test();
  endtask

  task automatic test_tap_command();
    logic [31:0] rdata;
    logic        resp;

    begin_test("tap command handshake");
    tap_busy_cycles = 300;
    expect_write(16'h0104, 32'h0000_1105);
    ahb_read(16'h0104, rdata, resp);
    check(!resp && rdata == 32'h0001_0105, $sformatf("TAP_COMMAND while busy reads %h", rdata));
    check(!tap_req && tap_busy && tap_op == 2'd1 && tap_set == 3'd5, "tap_req held after tap_busy");
    check(en_eq_filter && en_eq_update, "equalizer gates closed during a tap command");

    // a command written while busy is ignored
    expect_write(16'h0104, 32'h0000_1003);
    check(tap_op == 2'd1 && tap_set == 3'd5 && !tap_req, "command taken while busy");
    wait (!tap_busy);
    clk_cycles(2);
    expect_read(16'h0104, 32'h0000_0105);

    // operation 3 never starts, and go = 0 only sets the fields
    tap_busy_cycles = 12;
    expect_write(16'h0104, 32'h0000_1302);
    hclk_cycles(2);
    check(!tap_req && !tap_busy, "reserved operation started");
    expect_write(16'h0104, 32'h0000_0206);
    check(!tap_req && tap_op == 2'd2 && tap_set == 3'd6, "go = 0 started or lost the fields");
    expect_write(16'h0104, 32'h0000_1200);
    wait (!tap_busy);
    clk_cycles(4);
    check(!en_eq_filter, "equalizer gate left open after the command");
    end_test();
  endtask

  task automatic test_status_and_counters();
    begin_test("status, overrun and counters");
    frozen = 1'b1;
    expect_read(16'h012C, 32'h0000_0001);
    frozen = 1'b0;

    @(posedge clk);
    #1;
    smp_dropped = 1'b1;
    @(posedge clk);
    #1;
    smp_dropped = 1'b0;
    expect_read(16'h012C, 32'h0000_0002);
    expect_write(16'h012C, 32'h0000_0001);
    expect_read(16'h012C, 32'h0000_0002);
    expect_write(16'h012C, 32'h0000_0002);
    expect_read(16'h012C, 32'h0000_0000);
    @(posedge clk);
    #1;
    smp_dropped = 1'b1;
    @(posedge clk);
    #1;
    smp_dropped = 1'b0;
    expect_read(16'h012C, 32'h0000_0002);

    expect_write(16'h0100, 32'h0000_0001);
    check(!u_config.overrun_flag, "arm rise did not clear the overrun flag");
    repeat (5) begin
      @(posedge clk);
      #1;
      smp_valid = 1'b1;
      @(posedge clk);
      #1;
      smp_valid  = 1'b0;
      meas_valid = 1'b1;
      @(posedge clk);
      #1;
      meas_valid = 1'b0;
    end
    expect_read(16'h0130, 32'd5);
    expect_read(16'h0134, 32'd5);
    expect_write(16'h0100, 32'h0000_0000);
    expect_read(16'h0130, 32'd5);
    expect_write(16'h0100, 32'h0000_0001);
    expect_read(16'h0130, 32'd0);
    expect_read(16'h0134, 32'd0);
    expect_write(16'h0100, 32'h0000_0000);

    // history rearm is a single cycle with the history gate open
    fork
      expect_write(16'h0128, 32'h0001_0010);
      begin
        @(posedge hist_rearm);
        @(negedge clk);
        check(hist_rearm && en_history, "history gate closed in the rearm cycle");
        @(negedge clk);
        check(!hist_rearm, "rearm longer than a cycle");
      end
    join
    expect_read(16'h0128, 32'd16);
    end_test();
  endtask

  task automatic history_event();
    @(posedge clk);
    #1;
    hist_event = 1'b1;
    @(posedge clk);
    #1;
    hist_event = 1'b0;
  endtask

  task automatic test_single_acquisition();
    begin_test("single acquisition, fired and hold");

    // without single an event sets nothing
    history_event();
    expect_read(16'h012C, 32'h0000_0000);
    check(!event_hold, "hold without single");

    // an event with single set fires and holds the channel
    expect_write(16'h0100, 32'h0000_0040);
    expect_read(16'h0100, 32'h0000_0040);
    check(!event_hold, "hold before an event");
    history_event();
    check(event_hold, "no hold after the event");
    expect_read(16'h012C, 32'h0000_0010);

    // fired keeps its value with single off and holds again with single on
    expect_write(16'h0100, 32'h0000_0000);
    check(!event_hold, "hold with single off");
    expect_read(16'h012C, 32'h0000_0010);
    expect_write(16'h0100, 32'h0000_0040);
    check(event_hold, "no hold when single returned with fired set");

    // a rearm clears fired
    expect_write(16'h0128, 32'h0001_0010);
    clk_cycles(2);
    check(!event_hold, "hold after a rearm");
    expect_read(16'h012C, 32'h0000_0000);

    // an arm rise clears fired
    history_event();
    expect_read(16'h012C, 32'h0000_0010);
    expect_write(16'h0100, 32'h0000_0041);
    clk_cycles(2);
    check(!event_hold, "hold after an arm rise");
    expect_read(16'h012C, 32'h0000_0000);

    // an arm rise in the cycle of an event wins
    expect_write(16'h0100, 32'h0000_0040);
    fork
      expect_write(16'h0100, 32'h0000_0041);
      begin
        @(posedge arm_rise);
        hist_event = 1'b1;
        @(posedge clk);
        #1;
        hist_event = 1'b0;
      end
    join
    check(!event_hold, "event beat the arm rise of its cycle");

    // a rearm in the cycle of an event wins
    fork
      expect_write(16'h0128, 32'h0001_0010);
      begin
        @(posedge hist_rearm);
        hist_event = 1'b1;
        @(posedge clk);
        #1;
        hist_event = 1'b0;
      end
    join
    check(!event_hold, "event beat the rearm of its cycle");
    expect_read(16'h012C, 32'h0000_0000);
    expect_write(16'h0100, 32'h0000_0000);
    end_test();
  endtask

  task automatic test_bist_enable();
    begin_test("BIST enable");
    for (int k = 0; k < 3; k++) begin
      bist_mode = 3'(1 << k);
      clk_cycles(4);
      check(bist_enable, "bist_enable not set");
      expect_read(16'h0004, 32'h1);
      bist_mode = 3'b000;
      clk_cycles(4);
      check(!bist_enable, "bist_enable not cleared");
    end
    expect_read(16'h0004, 32'h0);
    end_test();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    hclk_cycles(3);
    rst_n = 1'b1;
    hclk_cycles(25);
    hresetn = 1'b1;
    hclk_cycles(4);

    test_reset_values();
    test_register_write_read();
    test_error_responses();
    test_memory_windows();
    test_wait_states();
    test_clk_reset_error();
    test_clk_reset_in_handshake();
    test_short_clk_reset();
    test_ahb_reset_in_transfer();
    test_first_cycle_after_hresetn();
    test_both_resets();
    test_first_clk_cycle();
    test_gate_enables();
    test_drain_length();
    test_tap_command();
    test_status_and_counters();
    test_single_acquisition();
    test_bist_enable();

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

endmodule
