// ============================================================================
// kb_sram_port.sv
// SRAM access control, read register and BIST compare
// ============================================================================

module kb_sram_port #(
  parameter int ADDRESS_BITS = 9,
  parameter int DATA_BITS    = 32
) (
  input  logic                    gated_clk,
  input  logic                    rst_n,

  // Functional port
  input  logic                    fn_en,
  input  logic                    fn_we,
  input  logic [ADDRESS_BITS-1:0] fn_addr,
  input  logic [DATA_BITS-1:0]    fn_wdata,
  output logic [DATA_BITS-1:0]    fn_rdata,

  // Host port
  input  logic                    host_req,
  input  logic                    host_we,
  input  logic [ADDRESS_BITS-1:0] host_addr,
  input  logic [DATA_BITS-1:0]    host_wdata,
  output logic                    host_done,
  output logic [DATA_BITS-1:0]    host_rdata,

  // BIST port
  input  logic                    bist_enable,
  input  logic                    bist_sel,
  input  logic                    bist_we,
  input  logic                    bist_re,
  input  logic [ADDRESS_BITS-1:0] bist_addr,
  input  logic [DATA_BITS-1:0]    bist_wdata,
  input  logic [DATA_BITS-1:0]    bist_expect,
  input  logic                    bist_clear,
  output logic                    bist_error,
  output logic [ADDRESS_BITS-1:0] bist_error_addr,
  output logic                    bist_fail,

  // Clock gate and macro pins
  output logic                    clock_enable,
  output logic                    macro_memory_enable,
  output logic                    macro_write_enable,
  output logic                    macro_read_enable,
  output logic [ADDRESS_BITS-1:0] macro_address,
  output logic [DATA_BITS-1:0]    macro_write_data,
  output logic                    macro_bist_memory_enable,
  output logic                    macro_bist_write_enable,
  output logic                    macro_bist_read_enable,
  output logic [ADDRESS_BITS-1:0] macro_bist_address,
  output logic [DATA_BITS-1:0]    macro_bist_write_data,
  input  logic [DATA_BITS-1:0]    macro_read_data
);

  logic                    fn_access;
  logic                    host_request;
  logic                    host_write;
  logic [ADDRESS_BITS-1:0] host_address;
  logic [DATA_BITS-1:0]    host_data;
  logic                    host_issue;
  logic                    host_access;
  logic                    host_busy;
  logic                    host_stage;
  logic                    read_pending;
  logic [DATA_BITS-1:0]    read_register;

  logic                    read_issue;
  logic                    read_access;
  logic                    read_compare;
  logic [DATA_BITS-1:0]    expect_issue;
  logic [DATA_BITS-1:0]    expect_access;
  logic [DATA_BITS-1:0]    expect_compare;
  logic [ADDRESS_BITS-1:0] address_access;
  logic [ADDRESS_BITS-1:0] address_compare;
  logic                    mismatch;

  // Host input registers
  // The host port comes from the bridge at the far end of the die, so its
  // inputs are registered at the macro before they meet the access mux.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_request <= 1'b0;
      host_write   <= 1'b0;
      host_address <= '0;
      host_data    <= '0;
    end else begin
      host_request <= host_req;
      host_write   <= host_we;
      host_address <= host_addr;
      host_data    <= host_wdata;
    end
  end

  // Functional and host selection
  assign fn_access   = fn_en & ~bist_enable;
  assign host_issue  = host_request & ~host_busy & ~fn_access;
  assign host_access = host_issue & ~bist_enable;

  assign macro_memory_enable = fn_access | host_access;
  assign macro_write_enable  = fn_access ? fn_we    : host_access & host_write;
  assign macro_read_enable   = fn_access ? ~fn_we   : host_access & ~host_write;
  assign macro_address       = fn_access ? fn_addr  : host_address;
  assign macro_write_data    = fn_access ? fn_wdata : host_data;

  // Host handshake
  // A new host access needs host_req low after the previous one, so a request
  // held over host_done is never issued twice.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy  <= 1'b0;
      host_stage <= 1'b0;
      host_done  <= 1'b0;
    end else begin
      host_busy  <= host_issue | (host_busy & host_request);
      host_stage <= host_issue;
      host_done  <= host_stage;
    end
  end

  // Read register
  // The register has no load enable, which would sit in the block's tightest
  // path. The macro holds A_DOUT from one read to the next, so every gated
  // edge loads the data of the last read.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      read_register <= '0;
    end else begin
      read_pending  <= macro_memory_enable & macro_read_enable;
      read_register <= macro_read_data;
    end
  end

  assign fn_rdata   = read_register;
  assign host_rdata = read_register;

  // BIST input registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_memory_enable <= 1'b0;
      macro_bist_write_enable  <= 1'b0;
      macro_bist_read_enable   <= 1'b0;
      macro_bist_address       <= '0;
      macro_bist_write_data    <= '0;
      expect_issue             <= '0;
    end else begin
      macro_bist_memory_enable <= bist_sel & (bist_we | bist_re);
      macro_bist_write_enable  <= bist_sel & bist_we;
      macro_bist_read_enable   <= bist_sel & bist_re & ~bist_we;
      macro_bist_address       <= bist_addr;
      macro_bist_write_data    <= bist_wdata;
      expect_issue             <= bist_expect;
    end
  end

  assign read_issue = macro_bist_read_enable;

  // BIST compare pipeline
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_access     <= 1'b0;
      read_compare    <= 1'b0;
      expect_access   <= '0;
      expect_compare  <= '0;
      address_access  <= '0;
      address_compare <= '0;
    end else begin
      read_access     <= read_issue;
      read_compare    <= read_access;
      expect_access   <= expect_issue;
      expect_compare  <= expect_access;
      address_access  <= macro_bist_address;
      address_compare <= address_access;
    end
  end

  assign mismatch = read_compare & (read_register != expect_compare);

  // BIST result
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_error      <= 1'b0;
      bist_error_addr <= '0;
      bist_fail       <= 1'b0;
    end else begin
      bist_error      <= mismatch;
      bist_error_addr <= address_compare;
      bist_fail       <= ~bist_clear & (bist_fail | mismatch);
    end
  end

  // Clock enable
  // Every term is a flip-flop, and every flip-flop that leaves its idle value
  // keeps the gate open for the edge that returns it.
  assign clock_enable = fn_en
                      | host_req
                      | host_request
                      | host_busy
                      | read_pending
                      | bist_sel
                      | bist_clear
                      | macro_bist_memory_enable
                      | read_access
                      | read_compare
                      | bist_error;

endmodule
