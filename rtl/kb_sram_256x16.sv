// ============================================================================
// kb_sram_256x16.sv
// Wrapper of the 256-word by 16-bit single-port SRAM
// ============================================================================

module kb_sram_256x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fn_en,
  input  logic        fn_we,
  input  logic [7:0]  fn_addr,
  input  logic [15:0] fn_wdata,
  output logic [15:0] fn_rdata,

  input  logic        host_req,
  input  logic        host_we,
  input  logic [7:0]  host_addr,
  input  logic [15:0] host_wdata,
  output logic        host_done,
  output logic [15:0] host_rdata,

  input  logic        bist_enable,
  input  logic        bist_sel,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic [15:0] bist_wdata,
  input  logic [15:0] bist_expect,
  input  logic        bist_clear,
  output logic        bist_error,
  output logic [7:0]  bist_error_addr,
  output logic        bist_fail
);

  logic        gated_clk;
  logic        clock_enable;
  logic        reset_hold;
  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [7:0]  address;
  logic [15:0] write_data;
  logic        bist_memory_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [7:0]  bist_address;
  logic [15:0] bist_write_data;
  logic [15:0] read_data;

  // Reset opening
  // The gate is held open while rst_n is low. Simulation evaluates an
  // asynchronous reset only on its own edge or on a clock edge, so every flop
  // behind the gate then starts from its reset value whatever its power-up
  // state; in silicon the reset acts without the clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  // Memory clock gate
  kb_clock_gate u_cg (
    .clk         (clk),
    .enable      (clock_enable | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Access control
  kb_sram_port #(
    .ADDRESS_BITS (8),
    .DATA_BITS    (16)
  ) u_port (
    .gated_clk                (gated_clk),
    .rst_n                    (rst_n),
    .fn_en                    (fn_en),
    .fn_we                    (fn_we),
    .fn_addr                  (fn_addr),
    .fn_wdata                 (fn_wdata),
    .fn_rdata                 (fn_rdata),
    .host_req                 (host_req),
    .host_we                  (host_we),
    .host_addr                (host_addr),
    .host_wdata               (host_wdata),
    .host_done                (host_done),
    .host_rdata               (host_rdata),
    .bist_enable              (bist_enable),
    .bist_sel                 (bist_sel),
    .bist_we                  (bist_we),
    .bist_re                  (bist_re),
    .bist_addr                (bist_addr),
    .bist_wdata               (bist_wdata),
    .bist_expect              (bist_expect),
    .bist_clear               (bist_clear),
    .bist_error               (bist_error),
    .bist_error_addr          (bist_error_addr),
    .bist_fail                (bist_fail),
    .clock_enable             (clock_enable),
    .macro_memory_enable      (memory_enable),
    .macro_write_enable       (write_enable),
    .macro_read_enable        (read_enable),
    .macro_address            (address),
    .macro_write_data         (write_data),
    .macro_bist_memory_enable (bist_memory_enable),
    .macro_bist_write_enable  (bist_write_enable),
    .macro_bist_read_enable   (bist_read_enable),
    .macro_bist_address       (bist_address),
    .macro_bist_write_data    (bist_write_data),
    .macro_read_data          (read_data)
  );

  // Macro
  // Both clock pins take the gated clock, because the Liberty model times
  // A_DOUT from A_CLK alone and BIST reads must stay timed.
  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (gated_clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (gated_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({16{1'b1}})
  );

endmodule
