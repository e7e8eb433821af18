// ============================================================================
// tb_sram_wrapper.sv
// Self-check of the SRAM wrappers on kit models
// ============================================================================

module tb_sram_wrapper;

  logic clk;
  logic rst_n;
  int   failures [3];
  int   checks [3];
  logic finished [3];

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  initial begin
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
  end

  sram_wrapper_checker #(.AW(9), .DW(32), .SEED(11)) u_check_512x32 (
    .clk (clk), .rst_n (rst_n), .failures (failures[0]), .checks (checks[0]), .finished (finished[0])
  );

  sram_wrapper_checker #(.AW(8), .DW(32), .SEED(22)) u_check_256x32 (
    .clk (clk), .rst_n (rst_n), .failures (failures[1]), .checks (checks[1]), .finished (finished[1])
  );

  sram_wrapper_checker #(.AW(8), .DW(16), .SEED(33)) u_check_256x16 (
    .clk (clk), .rst_n (rst_n), .failures (failures[2]), .checks (checks[2]), .finished (finished[2])
  );

  initial begin
    int passed;
    int failed;
    wait (finished[0] && finished[1] && finished[2]);
    passed = 0;
    failed = 0;
    foreach (failures[i]) begin
      $display("wrapper %0d: %0d checks, %0d failures", i, checks[i], failures[i]);
      if (failures[i] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
