// ============================================================================
// tb_ijtag_mbist.sv
// IJTAG network driving the event log MBIST
// ============================================================================

module tb_ijtag_mbist;

  localparam int CHAIN_CLOSED = 3;
  localparam int CHAIN_OPEN   = 3 + 3 * 32;

  logic       clk;
  logic       tck;
  logic       tck_tree;
  logic       rst_n;
  logic       rst_n_raw;
  logic       tap_rst_n;
  logic       tck_rst_n;
  logic       test_mode;
  logic       ijtag_sel;
  logic       ijtag_ce;
  logic       ijtag_se;
  logic       ijtag_ue;
  logic       ijtag_si;
  logic       ijtag_so;
  logic [2:0] start;
  logic [2:0] bist_mode;
  logic [6:0] select       [3];
  logic [2:0] done;
  logic [2:0] fail;
  logic [2:0] fail_memory  [3];
  logic [8:0] fail_address [3];
  logic [2:0] bist_mode_synchronized;
  logic       bist_enable;

  logic       log_bist_sel;
  logic       log_bist_we;
  logic       log_bist_re;
  logic [8:0] log_bist_addr;
  logic [31:0] log_bist_wdata;
  logic [31:0] log_bist_expect;
  logic       log_bist_clear;
  logic       log_bist_error;
  logic [8:0] log_bist_error_addr;
  logic       log_bist_fail;
  logic       log_host_done;

  int         errors;
  int         checks;
  int         bist_accesses;
  int         gated_edges;

  // Clocks and resets
  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    forever #25 tck = ~tck;
  end

  kb_clock_mux u_tck_mux (
    .clk_functional (tck),
    .clk_test       (clk),
    .select         (test_mode),
    .clk_out        (tck_tree)
  );

  kb_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  kb_reset_sync u_tap_rst_sync (
    .clk       (tck_tree),
    .rst_n_in  (tap_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tck_rst_n)
  );

  // Network
  kb_ijtag_network u_ijtag (
    .tck          (tck_tree),
    .tck_rst_n    (tck_rst_n),
    .test_mode    (test_mode),
    .ijtag_sel    (ijtag_sel),
    .ijtag_ce     (ijtag_ce),
    .ijtag_se     (ijtag_se),
    .ijtag_ue     (ijtag_ue),
    .ijtag_si     (ijtag_si),
    .ijtag_so     (ijtag_so),
    .start        (start),
    .bist_mode    (bist_mode),
    .select       (select),
    .done         (done),
    .fail         (fail),
    .fail_memory  (fail_memory),
    .fail_address (fail_address)
  );

  // BIST enable as the global registers make it
  kb_sync #(
    .WIDTH (3)
  ) u_bist_mode_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_mode),
    .q     (bist_mode_synchronized)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
    end else begin
      bist_enable <= |bist_mode_synchronized;
    end
  end

  // Event log segment
  kb_mbist #(
    .MEMORIES (1)
  ) u_log_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .bist_enable     (bist_enable),
    .start           (start[2]),
    .select          (select[2][0]),
    .done            (done[2]),
    .fail            (fail[2]),
    .fail_memory     (fail_memory[2]),
    .fail_address    (fail_address[2]),
    .bist_sel        (log_bist_sel),
    .bist_we         (log_bist_we),
    .bist_re         (log_bist_re),
    .bist_addr       (log_bist_addr),
    .bist_wdata      (log_bist_wdata),
    .bist_expect     (log_bist_expect),
    .bist_clear      (log_bist_clear),
    .bist_error      (log_bist_error),
    .bist_error_addr ('{log_bist_error_addr}),
    .bist_fail       (log_bist_fail)
  );

  kb_sram_512x32 u_event_log (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .fn_en (1'b0), .fn_sel (1'b0), .fn_we (1'b0), .fn_addr (9'd0), .fn_wdata (32'd0), .fn_rdata (),
    .host_req (1'b0), .host_we (1'b0), .host_addr (9'd0), .host_wdata (32'd0),
    .host_done (log_host_done), .host_rdata (),
    .bist_enable (bist_enable), .bist_sel (log_bist_sel), .bist_we (log_bist_we), .bist_re (log_bist_re),
    .bist_addr (log_bist_addr), .bist_wdata (log_bist_wdata), .bist_expect (log_bist_expect),
    .bist_clear (log_bist_clear), .bist_error (log_bist_error), .bist_error_addr (log_bist_error_addr),
    .bist_fail (log_bist_fail)
  );

  always @(posedge clk) begin
    if (log_bist_sel && (log_bist_we || log_bist_re)) begin
      bist_accesses++;
    end
  end

  always @(posedge u_event_log.gated_clk) begin
    gated_edges++;
  end

  // Channel segments carry fixed status to check the capture layout
  assign done[0]         = 1'b1;
  assign fail[0]         = 1'b1;
  assign fail_memory[0]  = 3'd5;
  assign fail_address[0] = 9'h1A3;
  assign done[1]         = 1'b0;
  assign fail[1]         = 1'b1;
  assign fail_memory[1]  = 3'd3;
  assign fail_address[1] = 9'h007;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // IJTAG access
  // Controls change one nanosecond after the rising tck edge, as a TAP
  // controller's state outputs do; so is read at the same time.
  task automatic tck_cycle();
    @(posedge tck_tree);
    #1;
  endtask

  task automatic scan(input int length, input bit shift_in [128], output bit shift_out [128]);
    ijtag_sel = 1'b1;
    ijtag_ce  = 1'b1;
    tck_cycle();
    ijtag_ce  = 1'b0;
    for (int k = 0; k < length; k++) begin
      shift_out[k] = ijtag_so;
      ijtag_si     = shift_in[k];
      ijtag_se     = 1'b1;
      tck_cycle();
    end
    ijtag_se  = 1'b0;
    ijtag_ue  = 1'b1;
    tck_cycle();
    ijtag_ue  = 1'b0;
    ijtag_sel = 1'b0;
    tck_cycle();
  endtask

  // Full chain, first bit in and out first: SIB 2, segment 2 bits 31 to 0,
  // SIB 1, segment 1 bits 31 to 0, SIB 0, segment 0 bits 31 to 0
  task automatic scan_open(input logic [31:0] write_word [3], output logic [31:0] read_word [3]);
    bit shift_in [128];
    bit shift_out [128];
    int k;
    k = 0;
    for (int s = 2; s >= 0; s--) begin
      shift_in[k] = 1'b1;
      k++;
      for (int b = 31; b >= 0; b--) begin
        shift_in[k] = write_word[s][b];
        k++;
      end
    end
    scan(CHAIN_OPEN, shift_in, shift_out);
    k = 0;
    for (int s = 2; s >= 0; s--) begin
      check(shift_out[k] == 1'b1, $sformatf("SIB %0d captured closed", s));
      k++;
      for (int b = 31; b >= 0; b--) begin
        read_word[s][b] = shift_out[k];
        k++;
      end
    end
  endtask

  function automatic logic [31:0] control_word(input bit start_bit, input bit mode_bit, input logic [6:0] select_bits);
    return {23'd0, select_bits, mode_bit, start_bit};
  endfunction

  initial begin
    bit          shift_in [128];
    bit          shift_out [128];
    logic [31:0] write_word [3];
    logic [31:0] read_word [3];
    int          polls;
    int          begin_time;
    int          accesses_before;
    int          edges_before;

    errors        = 0;
    checks        = 0;
    bist_accesses = 0;
    gated_edges   = 0;
    test_mode     = 1'b0;
    ijtag_sel     = 1'b0;
    ijtag_ce      = 1'b0;
    ijtag_se      = 1'b0;
    ijtag_ue      = 1'b0;
    ijtag_si      = 1'b0;
    rst_n_raw     = 1'b0;
    tap_rst_n     = 1'b0;
    #200;
    rst_n_raw     = 1'b1;
    tap_rst_n     = 1'b1;
    repeat (4) tck_cycle();

    // Closed network is three bits long; the last three bits keep it closed
    foreach (shift_in[k]) begin
      shift_in[k] = (k == 0) || (k == 1) || (k == 3);
    end
    scan(8, shift_in, shift_out);
    for (int k = 0; k < 8; k++) begin
      check(shift_out[k] == ((k < CHAIN_CLOSED) ? 1'b0 : shift_in[k - CHAIN_CLOSED]),
            $sformatf("closed chain bit %0d", k));
    end

    // Open all three SIBs, then write the event log segment
    shift_in[0] = 1'b1;
    shift_in[1] = 1'b1;
    shift_in[2] = 1'b1;
    scan(CHAIN_CLOSED, shift_in, shift_out);
    write_word[0] = control_word(1'b0, 1'b0, 7'h00);
    write_word[1] = control_word(1'b0, 1'b0, 7'h00);
    write_word[2] = control_word(1'b0, 1'b1, 7'h01);
    scan_open(write_word, read_word);
    check(read_word[0] == {2'b00, 9'h1A3, 3'd5, 1'b1, 1'b1, 7'd0, 9'd0},
          $sformatf("segment 0 capture %h", read_word[0]));
    check(read_word[1] == 32'd0, $sformatf("segment 1 capture %h shows status without done", read_word[1]));
    check(read_word[2] == 32'd0, $sformatf("segment 2 capture %h", read_word[2]));
    check(bist_mode == 3'b100 && start == 3'b000 && select[2] == 7'h01, "update registers after the write");

    // Start and poll until done
    repeat (10) @(posedge clk);
    check(bist_enable, "bist_enable did not follow the mode bit");
    write_word[2] = control_word(1'b1, 1'b1, 7'h01);
    scan_open(write_word, read_word);
    check(read_word[2] == control_word(1'b0, 1'b1, 7'h01), $sformatf("segment 2 capture %h before start", read_word[2]));
    begin_time = $time;
    polls = 0;
    do begin
      scan_open(write_word, read_word);
      polls++;
    end while (!read_word[2][16] && polls < 60);
    $display("event log test seen done after %0d ns, %0d scans", $time - begin_time, polls);
    check(read_word[2] == {2'b00, 9'd0, 3'd0, 1'b0, 1'b1, 7'd0, control_word(1'b1, 1'b1, 7'h01)[8:0]},
          $sformatf("segment 2 capture %h at done", read_word[2]));
    check(bist_accesses == 10 * 512, $sformatf("%0d BIST accesses, expected 5120", bist_accesses));

    // A clk-domain reset with start still high starts no test
    @(posedge clk);
    rst_n_raw = 1'b0;
    repeat (4) @(posedge clk);
    rst_n_raw = 1'b1;
    accesses_before = bist_accesses;
    repeat (2000) @(posedge clk);
    check(bist_accesses == accesses_before, "a test began after reset without start seen low");
    check(!done[2], "done survived the reset");

    // Start low then high runs the test again
    write_word[2] = control_word(1'b0, 1'b1, 7'h01);
    scan_open(write_word, read_word);
    write_word[2] = control_word(1'b1, 1'b1, 7'h01);
    scan_open(write_word, read_word);
    repeat (6000) @(posedge clk);
    check(done[2] && !fail[2], "second test did not pass");
    check(bist_accesses == accesses_before + 5120, "second test access count");

    // Mode dropped in mid-test stops the controller and the wrapper clock
    write_word[2] = control_word(1'b0, 1'b1, 7'h01);
    scan_open(write_word, read_word);
    write_word[2] = control_word(1'b1, 1'b1, 7'h01);
    scan_open(write_word, read_word);
    repeat (1000) @(posedge clk);
    check(log_bist_sel, "test not running before the mode drop");
    write_word[2] = control_word(1'b1, 1'b0, 7'h01);
    scan_open(write_word, read_word);
    repeat (20) @(posedge clk);
    check(!log_bist_sel && !u_log_mbist.running && !done[2], "controller still running after the mode drop");
    edges_before = gated_edges;
    repeat (50) @(posedge clk);
    check(gated_edges == edges_before, "wrapper clock still running after the mode drop");

    // Test mode deselects the network
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    foreach (shift_in[k]) begin
      shift_in[k] = 1'b1;
    end
    scan(CHAIN_OPEN, shift_in, shift_out);
    check(bist_mode == 3'b000 && start == 3'b100, "network updated in test mode");
    tap_rst_n = 1'b0;
    #1;
    check(!tck_rst_n, "tap reset not bypassed in test mode");
    tap_rst_n = 1'b1;
    #1;
    check(tck_rst_n, "tap reset release not bypassed in test mode");

    $display("%0d checks, %0d failures", checks, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
