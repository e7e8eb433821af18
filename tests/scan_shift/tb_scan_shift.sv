`timescale 1ns/1ps
// ============================================================================
// tb_scan_shift.sv : pattern shifted through every scan chain
// ============================================================================

module tb_scan_shift;

  localparam int  CHAINS        = 16;
  localparam int  MAX_DEPTH     = 4096;
  localparam int  EXTRA_CYCLES  = 16;
  localparam real PERIOD_NS     = 40.0;
  localparam real SAMPLE_NS     = 1.0;
  localparam real DRIVE_NS      = 2.0;
  localparam int  MAX_REPORTS   = 4;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic        clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        trig_valid;
  logic [40:0] trig_event;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        ijtag_so;

  kingbird dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .ch0_in_valid (1'b0),
    .ch0_in_i     (16'h0000),
    .ch0_in_q     (16'h0000),
    .ch1_in_valid (1'b0),
    .ch1_in_i     (16'h0000),
    .ch1_in_q     (16'h0000),
    .trig_valid   (trig_valid),
    .trig_event   (trig_event),
    .hclk         (1'b0),
    .hresetn      (1'b1),
    .hsel         (1'b0),
    .haddr        (16'h0000),
    .htrans       (2'b00),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hburst       (3'd0),
    .hprot        (4'b0011),
    .hmastlock    (1'b0),
    .hready       (1'b1),
    .hwdata       (32'h0000_0000),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .tck          (1'b0),
    .tap_rst_n    (1'b1),
    .ijtag_sel    (1'b0),
    .ijtag_ce     (1'b0),
    .ijtag_se     (1'b0),
    .ijtag_ue     (1'b0),
    .ijtag_si     (1'b0),
    .ijtag_so     (ijtag_so),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Chains
  // ==========================================================================

  // depth and inversion of each chain, from the chain tracer
  logic [31:0] chain_table [2 * CHAINS];
  int          depth       [CHAINS];
  logic        inverted    [CHAINS];
  int          cycles;

  // the pattern driven into each chain, one bit a cycle
  logic        pattern     [CHAINS][2 * MAX_DEPTH + EXTRA_CYCLES];
  logic [31:0] lfsr        [CHAINS];

  int          compared    [CHAINS];
  int          mismatches  [CHAINS];

  function automatic logic [31:0] lfsr_next(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    string table_file;
    int    broken;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan shift: no +chains=FILE");
    end
    $readmemh(table_file, chain_table);

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      depth[chain]      = int'(chain_table[2 * chain]);
      inverted[chain]   = chain_table[2 * chain + 1][0];
      lfsr[chain]       = 32'h1234_5679 + 32'(chain) * 32'h0101_0101;
      compared[chain]   = 0;
      mismatches[chain] = 0;
      if (depth[chain] <= 0 || depth[chain] > MAX_DEPTH) begin
        $error("scan shift: chain %0d has no usable depth (%0d)", chain, depth[chain]);
      end
      cycles = (depth[chain] > cycles) ? depth[chain] : cycles;
    end
    cycles = 2 * cycles + EXTRA_CYCLES;

    // Load and unload in one pass: each chain's output must repeat its input
    // exactly its depth later, for a whole chain's length of bits.
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(SAMPLE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int launched;
        launched = cycle - depth[chain];
        if (depth[chain] > 0 && launched >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][launched] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= MAX_REPORTS) begin
              $display("scan shift: chain %0d cycle %0d: out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][launched] ^ inverted[chain]);
            end
          end
        end
      end
      #(DRIVE_NS - SAMPLE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain]            = lfsr_next(lfsr[chain]);
        pattern[chain][cycle]  = lfsr[chain][0];
        scan_in[chain]         = lfsr[chain][0];
      end
    end

    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %2d  depth %4d  %4d bits compared  %4d wrong", chain, depth[chain],
               compared[chain], mismatches[chain]);
      if (depth[chain] <= 0 || mismatches[chain] != 0 || compared[chain] == 0) begin
        broken++;
      end
    end
    if (broken == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", broken, CHAINS);
    end
    $finish;
  end

endmodule
