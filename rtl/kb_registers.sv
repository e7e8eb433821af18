// ============================================================================
// kb_registers.sv
// Global registers and the BIST enable flip-flop
// ============================================================================

module kb_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic [31:0] rb_rdata,
  output logic        rb_hit,

  input  logic [31:0] event_count,
  input  logic [7:0]  log_pointer,

  input  logic [2:0]  bist_mode,
  output logic        bist_enable
);

  localparam logic [31:0] ID_VALUE = 32'h4B42_0100;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h04;
  localparam logic [7:0] ADDR_EVENT_COUNT = 8'h08;
  localparam logic [7:0] ADDR_LOG_POINTER = 8'h0C;
  localparam logic [7:0] ADDR_SCRATCH     = 8'h10;

  logic [2:0]  bist_mode_sync;
  logic        mode_seen_low;
  logic [31:0] scratch;

  logic        block_selected;
  logic        register_hit;
  logic [31:0] read_value;

  // ==========================================================================
  // BIST enable
  // ==========================================================================

  // The mode bits come from tck registers and are synchronized one by one
  // before they are combined. The synchronizer resets to ones, so that only a
  // low mode bit from the network counts as seen low.
  kb_sync #(.WIDTH(3), .RESET_VALUE(3'b111)) u_bist_mode_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_mode),
    .q     (bist_mode_sync)
  );

  // The mode bits are taken only after they have been seen low since rst_n
  // ended. With tck stopped and tap_rst_n never asserted, update registers
  // that power up at 1 would otherwise switch every SRAM to its BIST port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_seen_low <= 1'b0;
    end else if (~|bist_mode_sync) begin
      mode_seen_low <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
    end else begin
      bist_enable <= mode_seen_low & (|bist_mode_sync);
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  assign block_selected = (rb_addr[15:8] == 8'h00);

  always_comb begin
    register_hit = block_selected;
    read_value   = 32'h0000_0000;

    case (rb_addr[7:0])
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_STATUS:      read_value = {31'b0, bist_enable};
      ADDR_EVENT_COUNT: read_value = event_count;
      ADDR_LOG_POINTER: read_value = {24'b0, log_pointer};
      ADDR_SCRATCH:     read_value = scratch;
      default:          register_hit = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= 32'h0000_0000;
    end else if (rb_req && rb_we && block_selected && (rb_addr[7:0] == ADDR_SCRATCH)) begin
      scratch <= rb_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rdata <= 32'h0000_0000;
      rb_hit   <= 1'b0;
    end else begin
      rb_rdata <= (rb_req && register_hit) ? read_value : 32'h0000_0000;
      rb_hit   <= rb_req & register_hit;
    end
  end

endmodule
