// ============================================================================
// sram_wrapper_checker.sv
// Random traffic and cycle checks for one SRAM wrapper
// ============================================================================

module sram_wrapper_checker #(
  parameter int AW   = 9,
  parameter int DW   = 32,
  parameter int SEED = 1
) (
  input  logic clk,
  input  logic rst_n,
  output int   failures,
  output int   checks,
  output logic finished
);

  localparam int WORDS         = 1 << AW;
  localparam int TRAFFIC_END   = 6000;
  localparam int IDLE_END      = TRAFFIC_END + 40;
  localparam int BIST_WRITE    = IDLE_END;
  localparam int BIST_READ     = BIST_WRITE + WORDS;
  localparam int BIST_CLEAR    = BIST_READ + 2 * WORDS + 8;
  localparam int READBACK      = BIST_CLEAR + 8;
  localparam int FINISH        = READBACK + WORDS + 8;

  logic          fn_en;
  logic          fn_sel;
  logic          fn_we;
  logic [AW-1:0] fn_addr;
  logic [DW-1:0] fn_wdata;
  logic [DW-1:0] fn_rdata;
  logic          host_req;
  logic          host_we;
  logic [AW-1:0] host_addr;
  logic [DW-1:0] host_wdata;
  logic          host_done;
  logic [DW-1:0] host_rdata;
  logic          bist_enable;
  logic          bist_sel;
  logic          bist_we;
  logic          bist_re;
  logic [AW-1:0] bist_addr;
  logic [DW-1:0] bist_wdata;
  logic [DW-1:0] bist_expect;
  logic          bist_clear;
  logic          bist_error;
  logic [AW-1:0] bist_error_addr;
  logic          bist_fail;
  logic          gated_clk;
  logic          macro_men;
  logic          macro_wen;
  logic          macro_ren;
  logic          macro_bist_men;
  logic          scan_en;

  assign scan_en = 1'b0;

  // fn_sel is a register in the functional unit that copies fn_en
  assign fn_sel = fn_en;

  if (AW == 9) begin : g_dut
    kb_sram_512x32 u_dut (.*);
    assign gated_clk      = u_dut.gated_clk;
    assign macro_men      = u_dut.u_macro.A_MEN;
    assign macro_wen      = u_dut.u_macro.A_WEN;
    assign macro_ren      = u_dut.u_macro.A_REN;
    assign macro_bist_men = u_dut.u_macro.A_BIST_MEN;
  end else if (DW == 32) begin : g_dut
    kb_sram_256x32 u_dut (.*);
    assign gated_clk      = u_dut.gated_clk;
    assign macro_men      = u_dut.u_macro.A_MEN;
    assign macro_wen      = u_dut.u_macro.A_WEN;
    assign macro_ren      = u_dut.u_macro.A_REN;
    assign macro_bist_men = u_dut.u_macro.A_BIST_MEN;
  end else begin : g_dut
    kb_sram_256x16 u_dut (.*);
    assign gated_clk      = u_dut.gated_clk;
    assign macro_men      = u_dut.u_macro.A_MEN;
    assign macro_wen      = u_dut.u_macro.A_WEN;
    assign macro_ren      = u_dut.u_macro.A_REN;
    assign macro_bist_men = u_dut.u_macro.A_BIST_MEN;
  end

  // Reference state
  logic [DW-1:0] model [WORDS];
  bit            known [WORDS];
  logic [DW-1:0] fn_expect [int];
  logic [DW-1:0] host_expect;
  bit            host_expect_valid;
  int            host_due;
  bit            host_busy;
  bit            host_req_held;
  bit            host_we_held;
  logic [AW-1:0] host_addr_held;
  logic [DW-1:0] host_wdata_held;
  bit            error_expect [int];
  logic [AW-1:0] error_address [int];
  bit            fail_model;
  int            cycle;
  int            gated_edges;
  int            idle_edges;
  int            host_wait;
  int            host_waits_seen;
  int            bist_errors_seen;
  int            bist_step;
  logic [DW-1:0] data_word;

  function automatic logic [DW-1:0] pattern_of(input int address);
    return DW'(32'h9E37_79B9 * (address + 1) ^ 32'h5A5A_0F0F);
  endfunction

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures < 10) begin
        $display("FAIL %m cycle %0d: %s", cycle, message);
      end
    end
  endtask

  always @(posedge gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  initial begin
    failures          = 0;
    checks            = 0;
    finished          = 1'b0;
    cycle             = 0;
    gated_edges       = 0;
    host_due          = -1;
    host_busy         = 1'b0;
    host_req_held     = 1'b0;
    host_we_held      = 1'b0;
    host_addr_held    = '0;
    host_wdata_held   = '0;
    fail_model        = 1'b0;
    host_waits_seen   = 0;
    bist_errors_seen  = 0;
    fn_en             = 1'b0;
    fn_we             = 1'b0;
    fn_addr           = '0;
    fn_wdata          = '0;
    host_req          = 1'b0;
    host_we           = 1'b0;
    host_addr         = '0;
    host_wdata        = '0;
    bist_enable       = 1'b0;
    bist_sel          = 1'b0;
    bist_we           = 1'b0;
    bist_re           = 1'b0;
    bist_addr         = '0;
    bist_wdata        = '0;
    bist_expect       = '0;
    bist_clear        = 1'b0;
    void'($urandom(SEED));
  end

  always @(posedge clk) begin
    bit fn_access;
    bit fn_route;
    bit host_issue;
    bit new_host;
    bit read_now;

    if (rst_n) begin
      // Observe the cycle that ends at this edge
      fn_access  = fn_en && !bist_enable;
      fn_route   = fn_sel && !bist_enable;
      // the wrapper registers the host inputs before it uses them
      host_issue = host_req_held && !host_busy && !fn_route;

      if (fn_access && fn_we) begin
        model[fn_addr] = fn_wdata;
        known[fn_addr] = 1'b1;
      end else if (fn_access && known[fn_addr]) begin
        fn_expect[cycle + 2] = model[fn_addr];
      end

      if (host_issue) begin
        host_due          = cycle + 2;
        host_expect_valid = 1'b0;
        if (!bist_enable && host_we_held) begin
          model[host_addr_held] = host_wdata_held;
          known[host_addr_held] = 1'b1;
        end else if (!bist_enable && known[host_addr_held]) begin
          host_expect       = model[host_addr_held];
          host_expect_valid = 1'b1;
        end
        if (host_wait > 0) begin
          host_waits_seen++;
        end
      end else if (host_req_held && !host_busy) begin
        host_wait++;
      end
      host_busy       = host_issue || (host_busy && host_req_held);
      host_req_held   = host_req;
      host_we_held    = host_we;
      host_addr_held  = host_addr;
      host_wdata_held = host_wdata;

      check(macro_men == (fn_sel ? fn_access : host_issue && !bist_enable), "macro enable differs from the expected access");

      check(host_done == (cycle == host_due), "host_done not two cycles after the host access was issued");
      if (host_done && host_expect_valid) begin
        check(host_rdata == host_expect, $sformatf("host read data %h, expected %h", host_rdata, host_expect));
      end

      if (fn_expect.exists(cycle)) begin
        check(fn_rdata == fn_expect[cycle], $sformatf("fn_rdata %h, expected %h", fn_rdata, fn_expect[cycle]));
        fn_expect.delete(cycle);
      end

      // BIST port
      if (bist_sel && bist_we) begin
        model[bist_addr] = bist_wdata;
        known[bist_addr] = 1'b1;
      end else if (bist_sel && bist_re) begin
        error_expect[cycle + 4]  = (model[bist_addr] != bist_expect);
        error_address[cycle + 4] = bist_addr;
      end

      if (error_expect.exists(cycle)) begin
        check(bist_error == error_expect[cycle], "bist_error not four cycles after the compared read");
        if (error_expect[cycle]) begin
          check(bist_error_addr == error_address[cycle], "bist_error_addr differs from the failing read");
          fail_model = 1'b1;
          bist_errors_seen++;
        end
        error_expect.delete(cycle);
        error_address.delete(cycle);
      end else begin
        check(!bist_error, "bist_error without a compared read");
      end
      check(bist_fail == fail_model, "bist_fail differs from the sticky model");
      if (bist_clear) begin
        fail_model = 1'b0;
      end

      // Stimulus for the next cycle
      cycle <= cycle + 1;

      if (cycle < TRAFFIC_END) begin
        fn_en    <= ($urandom_range(99) < 45);
        fn_we    <= $urandom_range(1);
        fn_addr  <= AW'($urandom_range(WORDS - 1) & ((cycle < TRAFFIC_END / 2) ? 15 : WORDS - 1));
        fn_wdata <= DW'($urandom);
        new_host  = ($urandom_range(9) < 3);
        if (host_done) begin
          host_req <= 1'b0;
        end else if (!host_req && !host_busy && new_host) begin
          host_req   <= 1'b1;
          host_we    <= $urandom_range(1);
          host_addr  <= AW'($urandom_range(WORDS - 1) & ((cycle < TRAFFIC_END / 2) ? 15 : WORDS - 1));
          host_wdata <= DW'($urandom);
          host_wait   = 0;
        end
      end else if (cycle < IDLE_END) begin
        fn_en    <= 1'b0;
        if (host_done) begin
          host_req <= 1'b0;
        end
      end else if (cycle < BIST_CLEAR) begin
        bist_enable <= 1'b1;
        bist_sel    <= 1'b1;
        fn_en       <= ($urandom_range(3) == 0);
        fn_we       <= 1'b1;
        fn_addr     <= AW'($urandom);
        if (host_done) begin
          host_req <= 1'b0;
        end else if (!host_req && !host_busy && $urandom_range(7) == 0) begin
          host_req <= 1'b1;
          host_we  <= $urandom_range(1);
        end
        if (cycle < BIST_READ) begin
          bist_step = cycle - BIST_WRITE;
          bist_we     <= 1'b1;
          bist_re     <= 1'b0;
          bist_addr   <= AW'(bist_step);
          bist_wdata  <= pattern_of(bist_step);
        end else if (cycle < BIST_READ + 2 * WORDS) begin
          bist_step    = $urandom_range(WORDS - 1);
          read_now     = ($urandom_range(1) == 0);
          data_word    = pattern_of(bist_step);
          bist_sel    <= read_now;
          bist_re     <= read_now;
          bist_we     <= 1'b0;
          bist_addr   <= AW'(bist_step);
          bist_expect <= ($urandom_range(7) == 0) ? data_word ^ DW'(1 << (cycle % DW)) : data_word;
        end else begin
          bist_we    <= 1'b0;
          bist_re    <= 1'b0;
          bist_clear <= (cycle == BIST_CLEAR - 4);
        end
      end else if (cycle < READBACK) begin
        bist_enable <= 1'b0;
        bist_sel    <= 1'b0;
        bist_clear  <= 1'b0;
        fn_en       <= 1'b0;
        if (host_done) begin
          host_req <= 1'b0;
        end
      end else if (cycle < FINISH) begin
        fn_en   <= (cycle - READBACK < WORDS);
        fn_we   <= 1'b0;
        fn_addr <= AW'(cycle - READBACK);
      end else begin
        fn_en    <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  // No access in reset
  // The address, data and select registers of the port have no reset, so
  // the rule is that every macro enable is low through the reset and in the
  // first cycle after it, and the host port reports nothing.
  logic rst_n_last = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || !rst_n_last) begin
      check(!macro_men && !macro_wen && !macro_ren && !macro_bist_men, "macro enabled in reset or in the first cycle after it");
      check(!host_done && !bist_error && !bist_fail, "host or BIST result in reset or in the first cycle after it");
    end
    rst_n_last <= rst_n;
  end

  // Gate closes when idle
  always @(posedge clk) begin
    if (cycle == TRAFFIC_END + 8) begin
      idle_edges = gated_edges;
    end
    if (cycle == IDLE_END - 1) begin
      check(gated_edges == idle_edges, $sformatf("%0d gated edges while idle", gated_edges - idle_edges));
    end
    if (cycle == FINISH) begin
      check(host_waits_seen > 0, "no host access waited for functional traffic");
      check(bist_errors_seen > 0, "no BIST mismatch was injected");
    end
  end

endmodule
