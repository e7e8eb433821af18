// ============================================================================
// tb_mbist_fault.sv
// MBIST of one channel's seven wrappers, clean and faulty
// ============================================================================

module tb_mbist_fault;

  localparam int MEMORIES = 7;
  localparam int TIMEOUT  = 40000;

  logic                clk;
  logic                tck;
  logic                rst_n;
  logic                bist_enable;
  logic                start;
  logic [MEMORIES-1:0] select;
  logic                done;
  logic                fail;
  logic [2:0]          fail_memory;
  logic [8:0]          fail_address;
  logic [MEMORIES-1:0] bist_sel;
  logic                bist_we;
  logic                bist_re;
  logic [8:0]          bist_addr;
  logic [31:0]         bist_wdata;
  logic [31:0]         bist_expect;
  logic                bist_clear;
  logic [MEMORIES-1:0] bist_error;
  logic [8:0]          bist_error_addr [MEMORIES];
  logic [MEMORIES-1:0] bist_fail;
  logic [MEMORIES-1:0] host_done;
  logic [MEMORIES-1:0] accessed;

  int                  cycle;
  int                  begin_cycle;
  int                  done_cycle;
  int                  expected_cycles;
  int                  expect_fail;
  int                  expect_memory;
  int                  expect_address;
  int                  select_value;
  int                  errors;

  // Clocks
  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    forever #25 tck = ~tck;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Memories of one channel
  for (genvar m = 0; m < 5; m++) begin : g_bank
    kb_sram_512x32 u_sram (
      .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
      .fn_en (1'b0), .fn_sel (1'b0), .fn_we (1'b0), .fn_addr (9'd0), .fn_wdata (32'd0), .fn_rdata (),
      .host_req (1'b0), .host_we (1'b0), .host_addr (9'd0), .host_wdata (32'd0),
      .host_done (host_done[m]), .host_rdata (),
      .bist_enable (bist_enable), .bist_sel (bist_sel[m]), .bist_we (bist_we), .bist_re (bist_re),
      .bist_addr (bist_addr), .bist_wdata (bist_wdata), .bist_expect (bist_expect), .bist_clear (bist_clear),
      .bist_error (bist_error[m]), .bist_error_addr (bist_error_addr[m]), .bist_fail (bist_fail[m])
    );
  end

  kb_sram_256x32 u_tap_store (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .fn_en (1'b0), .fn_sel (1'b0), .fn_we (1'b0), .fn_addr (8'd0), .fn_wdata (32'd0), .fn_rdata (),
    .host_req (1'b0), .host_we (1'b0), .host_addr (8'd0), .host_wdata (32'd0),
    .host_done (host_done[5]), .host_rdata (),
    .bist_enable (bist_enable), .bist_sel (bist_sel[5]), .bist_we (bist_we), .bist_re (bist_re),
    .bist_addr (bist_addr[7:0]), .bist_wdata (bist_wdata), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_error (bist_error[5]), .bist_error_addr (bist_error_addr[5][7:0]), .bist_fail (bist_fail[5])
  );

  kb_sram_256x16 u_limit_table (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .fn_en (1'b0), .fn_sel (1'b0), .fn_we (1'b0), .fn_addr (8'd0), .fn_wdata (16'd0), .fn_rdata (),
    .host_req (1'b0), .host_we (1'b0), .host_addr (8'd0), .host_wdata (16'd0),
    .host_done (host_done[6]), .host_rdata (),
    .bist_enable (bist_enable), .bist_sel (bist_sel[6]), .bist_we (bist_we), .bist_re (bist_re),
    .bist_addr (bist_addr[7:0]), .bist_wdata (bist_wdata[15:0]), .bist_expect (bist_expect[15:0]), .bist_clear (bist_clear),
    .bist_error (bist_error[6]), .bist_error_addr (bist_error_addr[6][7:0]), .bist_fail (bist_fail[6])
  );

  assign bist_error_addr[5][8] = 1'b0;
  assign bist_error_addr[6][8] = 1'b0;

  kb_mbist #(.MEMORIES(MEMORIES)) u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .bist_enable     (bist_enable),
    .start           (start),
    .select          (select),
    .done            (done),
    .fail            (fail),
    .fail_memory     (fail_memory),
    .fail_address    (fail_address),
    .bist_sel        (bist_sel),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error),
    .bist_error_addr (bist_error_addr),
    .bist_fail       (bist_fail)
  );

  // Memories reached by the test
  always @(posedge clk) begin
    if (!rst_n) begin
      accessed <= '0;
    end else if (bist_we || bist_re) begin
      accessed <= accessed | bist_sel;
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL: %s", message);
    end
  endtask

  initial begin
    cycle       = 0;
    errors      = 0;
    rst_n       = 1'b0;
    bist_enable = 1'b0;
    start       = 1'b0;
    select      = '0;

    if (!$value$plusargs("select=%h", select_value)) begin
      select_value = 7'h7F;
    end
    if (!$value$plusargs("expect_fail=%d", expect_fail)) begin
      expect_fail = 0;
    end
    if (!$value$plusargs("expect_memory=%d", expect_memory)) begin
      expect_memory = 0;
    end
    if (!$value$plusargs("expect_address=%d", expect_address)) begin
      expect_address = 0;
    end

    // Cycles from the start seen to done: clear, one select and 10N march
    // cycles a memory, the final select and the drain
    expected_cycles = 4 + 1 + 8;
    for (int m = 0; m < MEMORIES; m++) begin
      if (select_value[m]) begin
        expected_cycles += 1 + 10 * ((m < 5) ? 512 : 256);
      end
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    bist_enable <= 1'b1;

    // TDR update on the falling tck edge
    @(negedge tck);
    select <= MEMORIES'(select_value);
    start  <= 1'b1;

    wait (u_mbist.state != u_mbist.STATE_IDLE);
    begin_cycle = cycle;
    fork
      wait (done);
      repeat (TIMEOUT) @(posedge clk);
    join_any
    disable fork;
    done_cycle = cycle;

    check(done, "done did not rise");
    check(done_cycle - begin_cycle == expected_cycles,
          $sformatf("test took %0d cycles, expected %0d", done_cycle - begin_cycle, expected_cycles));
    check(accessed == MEMORIES'(select_value),
          $sformatf("memories accessed %b, selected %b", accessed, MEMORIES'(select_value)));
    check(fail == expect_fail[0], $sformatf("fail %0d, expected %0d", fail, expect_fail));
    if (expect_fail != 0) begin
      check(fail_memory == 3'(expect_memory), $sformatf("fail_memory %0d, expected %0d", fail_memory, expect_memory));
      check(fail_address == 9'(expect_address), $sformatf("fail_address %0d, expected %0d", fail_address, expect_address));
    end else begin
      check(fail_memory == 3'd0 && fail_address == 9'd0, "failure fields set on a passing test");
    end

    // done holds until start is seen low
    repeat (200) @(posedge clk);
    check(done, "done fell while start was high");
    @(negedge tck);
    start <= 1'b0;
    repeat (10) @(posedge clk);
    check(!done, "done still high after start fell");

    $display("select %h: %0d cycles, fail %0d, memory %0d, address %0d", select_value,
             done_cycle - begin_cycle, fail, fail_memory, fail_address);
    $display("RESULT %s", (errors == 0) ? "pass" : "fail");
    $finish;
  end

endmodule
