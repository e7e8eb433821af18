// =============================================================================
// tb_equalizer.sv - unit testbench of the LMS equalizer
// =============================================================================

module tb_equalizer #(
  parameter int EQ_TAPS = 24
);

  localparam int LATENCY      = 6;
  localparam int MAX_STIMULUS = 65536;
  localparam int MAX_SYMBOLS  = 32768;
  localparam int MAX_WORDS    = 4096;
  localparam int TAP_TIMEOUT  = 200;

  localparam logic [3:0] KIND_END    = 4'd0;
  localparam logic [3:0] KIND_INTERP = 4'd1;
  localparam logic [3:0] KIND_TAP    = 4'd2;
  localparam logic [3:0] KIND_CHECK  = 4'd3;

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------

  logic [63:0] stimulus     [MAX_STIMULUS];
  logic [35:0] expected     [MAX_SYMBOLS];
  logic [31:0] errors       [MAX_SYMBOLS];
  logic [31:0] store_init   [256];
  logic [31:0] store_expect [MAX_WORDS];
  logic [31:0] meta         [16];

  string case_dir;
  int    taps_wanted;
  bit    selected;

  // -------------------------------------------------------------------------
  // Clocks and device
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic update_enable = 1'b0;
  logic update_latched;
  logic clk_update;

  // Only the bench whose tap count is asked for runs its clock.
  initial begin
    selected = $value$plusargs("taps=%d", taps_wanted) && taps_wanted == EQ_TAPS;
    if (selected) begin
      forever #4 clk = ~clk;
    end
  end

  // Update clock gated like the channel's, so frozen adaptation stops it.
  always_latch begin
    if (!clk) begin
      update_latched = update_enable;
    end
  end

  assign clk_update = clk & update_latched;

  logic               int_valid = 1'b0;
  logic signed [15:0] int_i = '0;
  logic signed [15:0] int_q = '0;
  logic               int_ontime = 1'b0;
  logic               int_next_stuffed = 1'b0;
  logic               int_overrun = 1'b0;
  logic               err_valid = 1'b0;
  logic signed [15:0] err_i = '0;
  logic signed [15:0] err_q = '0;
  logic               cfg_adapt = 1'b0;
  logic        [4:0]  cfg_mu_shift = 5'd16;
  logic               tap_req = 1'b0;
  logic        [1:0]  tap_op = '0;
  logic        [2:0]  tap_set = '0;
  logic        [31:0] ts_rdata;

  logic               eq_valid;
  logic signed [15:0] eq_i;
  logic signed [15:0] eq_q;
  logic               eq_overrun;
  logic               tap_busy;
  logic               ts_en;
  logic               ts_sel;
  logic               ts_we;
  logic        [7:0]  ts_addr;
  logic        [31:0] ts_wdata;

  kb_equalizer #(.EQ_TAPS(EQ_TAPS)) dut (
    .clk_filter       (clk),
    .clk_update       (clk_update),
    .rst_n            (rst_n),
    .int_valid        (int_valid),
    .int_i            (int_i),
    .int_q            (int_q),
    .int_ontime       (int_ontime),
    .int_next_stuffed (int_next_stuffed),
    .int_overrun      (int_overrun),
    .err_valid        (err_valid),
    .err_i            (err_i),
    .err_q            (err_q),
    .cfg_adapt        (cfg_adapt),
    .cfg_mu_shift     (cfg_mu_shift),
    .tap_req          (tap_req),
    .tap_op           (tap_op),
    .tap_set          (tap_set),
    .ts_rdata         (ts_rdata),
    .eq_valid         (eq_valid),
    .eq_i             (eq_i),
    .eq_q             (eq_q),
    .eq_overrun       (eq_overrun),
    .tap_busy         (tap_busy),
    .ts_en            (ts_en),
    .ts_sel           (ts_sel),
    .ts_we            (ts_we),
    .ts_addr          (ts_addr),
    .ts_wdata         (ts_wdata)
  );

  always @(posedge clk) begin
    update_enable <= cfg_adapt | tap_req | tap_busy;
  end

  // -------------------------------------------------------------------------
  // Tap store with the wrapper's two-cycle read
  // -------------------------------------------------------------------------

  // As in the wrapper, ts_sel selects the functional side and ts_en enables
  // the access.
  logic [31:0] store [256];
  logic [31:0] store_output;
  logic [31:0] store_read;

  always @(posedge clk) begin
    if (ts_sel && ts_en && ts_we) begin
      store[ts_addr] <= ts_wdata;
    end
    if (ts_sel && ts_en && !ts_we) begin
      store_output <= store[ts_addr];
    end
    store_read <= store_output;
  end

  assign ts_rdata = store_read;

  // -------------------------------------------------------------------------
  // Output checks
  // -------------------------------------------------------------------------

  longint cycle = 0;
  int     symbols_seen = 0;
  int     symbols_bad = 0;
  int     latency_bad = 0;
  int     errors_sent = 0;
  int     store_bad = 0;
  int     store_checked = 0;
  int     hold_bad = 0;
  int     tap_timeouts = 0;
  int     select_bad = 0;
  int     reset_access = 0;
  int     error_delay;
  bit     check_hold;

  longint ontime_cycles [$];
  longint error_cycles [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && int_valid && int_ontime) begin
      ontime_cycles.push_back(cycle);
    end
    if (rst_n && eq_valid) begin
      if (ontime_cycles.size() == 0 || cycle - ontime_cycles[0] != LATENCY) begin
        latency_bad++;
      end
      if (ontime_cycles.size() != 0) begin
        void'(ontime_cycles.pop_front());
      end
      if (symbols_seen >= meta[1] || {3'b000, eq_overrun, eq_i, eq_q} != expected[symbols_seen]) begin
        if (symbols_bad < 10) begin
          $display("symbol %0d: got i=%0d q=%0d overrun=%0d, expected i=%0d q=%0d overrun=%0d",
                   symbols_seen, eq_i, eq_q, eq_overrun,
                   $signed(expected[symbols_seen][31:16]), $signed(expected[symbols_seen][15:0]),
                   expected[symbols_seen][32]);
        end
        symbols_bad++;
      end
      symbols_seen++;
      error_cycles.push_back(cycle + error_delay);
    end
  end

  // ts_sel copies ts_en. ts_addr and ts_wdata have no reset, so the rule
  // after reset is that the tap store is not accessed in the reset or in the
  // first cycle after it.
  logic rst_n_last = 1'b0;

  always @(posedge clk) begin
    rst_n_last <= rst_n;
    if (rst_n && rst_n_last && ts_sel != ts_en) begin
      select_bad++;
    end
    if ((!rst_n || !rst_n_last) && (ts_en || ts_sel)) begin
      reset_access++;
    end
  end

  // errors back from the slicer at a fixed delay
  always @(negedge clk) begin
    err_valid <= 1'b0;
    if (error_cycles.size() != 0 && error_cycles[0] == cycle) begin
      void'(error_cycles.pop_front());
      err_valid <= 1'b1;
      err_i     <= errors[errors_sent][31:16];
      err_q     <= errors[errors_sent][15:0];
      errors_sent++;
    end
  end

  // With adaptation frozen, the multiplier operands must not move outside
  // filter cycles. A restore moves them when it writes the taps, so the check
  // rests while a tap operation is busy and for the cycle after.
  logic signed [15:0] last_a [2];
  logic signed [17:0] last_b [2];
  logic               busy_last;

  always @(posedge clk) begin
    busy_last <= tap_busy;
    if (rst_n && check_hold && !dut.filter_busy && !tap_busy && !busy_last) begin
      if (dut.g_tap[0].operand_a != last_a[0] || dut.g_tap[0].operand_b != last_b[0]) begin
        hold_bad++;
      end
      if (dut.g_tap[EQ_TAPS-1].operand_a != last_a[1] || dut.g_tap[EQ_TAPS-1].operand_b != last_b[1]) begin
        hold_bad++;
      end
    end
    last_a[0] <= dut.g_tap[0].operand_a;
    last_b[0] <= dut.g_tap[0].operand_b;
    last_a[1] <= dut.g_tap[EQ_TAPS-1].operand_a;
    last_b[1] <= dut.g_tap[EQ_TAPS-1].operand_b;
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic run_tap_operation(input logic [1:0] operation, input logic [2:0] bank);
    int waited;
    tap_op  <= operation;
    tap_set <= bank;
    tap_req <= 1'b1;
    waited = 0;
    while (!tap_busy && waited < TAP_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    tap_req <= 1'b0;
    while (tap_busy && waited < TAP_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= TAP_TIMEOUT) begin
      tap_timeouts++;
    end
  endtask

  task automatic check_store(input logic [2:0] bank);
    for (int k = 0; k < EQ_TAPS; k++) begin
      if (store[{bank, 5'(k)}] !== store_expect[store_checked]) begin
        if (store_bad < 10) begin
          $display("store set %0d tap %0d: got %08h, expected %08h", bank, k,
                   store[{bank, 5'(k)}], store_expect[store_checked]);
        end
        store_bad++;
      end
      store_checked++;
    end
  endtask

  task automatic run_case();
    logic [63:0] command;
    logic [3:0]  kind;
    int          gap;
    bit          pass;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("no +case given");
      $finish;
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/stimulus.hex"}, stimulus);
    $readmemh({case_dir, "/expected.hex"}, expected);
    $readmemh({case_dir, "/errors.hex"}, errors);
    $readmemh({case_dir, "/store_init.hex"}, store_init);
    if (meta[3] != 0) begin
      $readmemh({case_dir, "/store_expect.hex"}, store_expect);
    end
    for (int j = 0; j < 256; j++) begin
      store[j] = store_init[j];
    end
    error_delay  = int'(meta[4]);
    cfg_adapt    = meta[5][0];
    cfg_mu_shift = meta[6][4:0];
    check_hold   = meta[7][0];

    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(3);

    for (int n = 0; n < int'(meta[0]); n++) begin
      command = stimulus[n];
      kind    = command[63:60];
      gap     = int'(command[59:44]);
      if (kind == KIND_END) begin
        break;
      end
      wait_cycles(gap - 1);
      case (kind)
        KIND_INTERP: begin
          int_valid        <= 1'b1;
          int_ontime       <= command[40];
          int_next_stuffed <= command[41];
          int_overrun      <= command[42];
          int_i            <= command[31:16];
          int_q            <= command[15:0];
          @(negedge clk);
          int_valid        <= 1'b0;
          int_ontime       <= 1'b0;
          int_next_stuffed <= 1'b0;
          int_overrun      <= 1'b0;
        end
        KIND_TAP: begin
          @(negedge clk);
          run_tap_operation(command[41:40], command[34:32]);
        end
        KIND_CHECK: begin
          @(negedge clk);
          check_store(command[34:32]);
        end
        default: begin
          @(negedge clk);
        end
      endcase
    end

    wait_cycles(LATENCY + error_delay + 40);

    pass = symbols_bad == 0 && latency_bad == 0 && store_bad == 0 && hold_bad == 0 && tap_timeouts == 0
           && select_bad == 0 && reset_access == 0
           && symbols_seen == int'(meta[1]) && store_checked == int'(meta[3]);
    $display("RESULT %s symbols=%0d/%0d bad=%0d latency_bad=%0d store=%0d bad=%0d hold_bad=%0d timeouts=%0d select_bad=%0d reset_access=%0d",
             pass ? "PASS" : "FAIL", symbols_seen, meta[1], symbols_bad, latency_bad,
             store_checked, store_bad, hold_bad, tap_timeouts, select_bad, reset_access);
    $finish;
  endtask

  initial begin
    #1;
    if (selected) begin
      run_case();
    end
  end

endmodule
