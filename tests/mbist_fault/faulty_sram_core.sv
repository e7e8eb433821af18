// ============================================================================
// faulty_sram_core.sv
// Single-port SRAM model with one stuck-at cell
// ============================================================================

module faulty_sram_core #(
  parameter int AW = 9,
  parameter int DW = 32
) (
  input  logic          A_CLK,
  input  logic          A_MEN,
  input  logic          A_WEN,
  input  logic          A_REN,
  input  logic [AW-1:0] A_ADDR,
  input  logic [DW-1:0] A_DIN,
  input  logic          A_DLY,
  output logic [DW-1:0] A_DOUT,
  input  logic [DW-1:0] A_BM,
  input  logic          A_BIST_CLK,
  input  logic          A_BIST_EN,
  input  logic          A_BIST_MEN,
  input  logic          A_BIST_WEN,
  input  logic          A_BIST_REN,
  input  logic [AW-1:0] A_BIST_ADDR,
  input  logic [DW-1:0] A_BIST_DIN,
  input  logic [DW-1:0] A_BIST_BM
);

  logic [DW-1:0] storage [1 << AW];
  logic          clock;
  logic          enable;
  logic          write;
  logic          read;
  logic [AW-1:0] address;
  logic [DW-1:0] data;
  logic [DW-1:0] mask;
  logic [DW-1:0] stored;
  bit            fault_active;
  int            fault_address;
  int            fault_bit;
  int            fault_value;
  string         fault_instance;

  // Fault selection by plusargs, matched against this instance's parent
  initial begin
    fault_active  = 1'b0;
    fault_address = 0;
    fault_bit     = 0;
    fault_value   = 0;
    if ($value$plusargs("fault_instance=%s", fault_instance)) begin
      fault_active = ($sformatf("%m") == {fault_instance, ".u_core"});
      void'($value$plusargs("fault_address=%d", fault_address));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
    end
    if (fault_active) begin
      $display("fault: %m address %0d bit %0d stuck at %0d", fault_address, fault_bit, fault_value);
    end
  end

  // Port selection
  assign clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // Array with the stuck cell applied on every write
  always @(posedge clock) begin
    if (enable && write) begin
      stored = (storage[address] & ~mask) | (data & mask);
      if (fault_active && int'(address) == fault_address) begin
        stored[fault_bit] = fault_value[0];
      end
      storage[address] <= stored;
    end else if (enable && read) begin
      A_DOUT <= storage[address];
    end
  end

endmodule
