// ============================================================================
// kb_sample_in.sv : sample port registers, spacing check and arm gate
// ============================================================================

module kb_sample_in (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               arm,
  input  logic               arm_rise,

  output logic               smp_valid,
  output logic signed [15:0] smp_i,
  output logic signed [15:0] smp_q,
  output logic               smp_overrun,
  output logic        [23:0] smp_index,
  output logic               overrun_sticky
);

  localparam logic [1:0] SPACING_WAIT = 2'd3;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic               port_valid;
  logic signed [15:0] port_i;
  logic signed [15:0] port_q;
  logic               port_armed;

  // port_armed holds arm from the pin cycle. The last edge before the gate
  // closes always sees arm low, so a stale port_valid is never taken when the
  // gate opens again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_i     <= 16'sd0;
      port_q     <= 16'sd0;
      port_armed <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_i     <= in_i;
      port_q     <= in_q;
      port_armed <= arm;
    end
  end

  // --------------------------------------------------------------------------
  // Spacing check
  // --------------------------------------------------------------------------

  logic       candidate;
  logic       accept;
  logic       drop;
  logic [1:0] spacing_count;
  logic       index_restart;
  logic       overrun_pending;

  assign candidate = port_valid & port_armed;
  assign accept    = candidate & (spacing_count == 2'd0);
  assign drop      = candidate & (spacing_count != 2'd0);

  // arm_rise never meets a candidate, because port_armed is still low in
  // the strobe's cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_count   <= 2'd0;
      index_restart   <= 1'b1;
      overrun_pending <= 1'b0;
      overrun_sticky  <= 1'b0;
    end else if (arm_rise) begin
      spacing_count   <= 2'd0;
      index_restart   <= 1'b1;
      overrun_pending <= 1'b0;
      overrun_sticky  <= 1'b0;
    end else begin
      if (accept) begin
        spacing_count <= SPACING_WAIT;
      end else if (spacing_count != 2'd0) begin
        spacing_count <= spacing_count - 2'd1;
      end

      if (accept) begin
        index_restart   <= 1'b0;
        overrun_pending <= 1'b0;
      end else if (drop) begin
        overrun_pending <= 1'b1;
        overrun_sticky  <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accepted sample
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid   <= 1'b0;
      smp_i       <= 16'sd0;
      smp_q       <= 16'sd0;
      smp_overrun <= 1'b0;
      smp_index   <= 24'd0;
    end else begin
      smp_valid <= accept;
      if (accept) begin
        smp_i       <= port_i;
        smp_q       <= port_q;
        smp_overrun <= overrun_pending;
        smp_index   <= index_restart ? 24'd0 : smp_index + 24'd1;
      end
    end
  end

endmodule
