// ============================================================================
// kb_measure.sv : per-symbol error power, limit check and cause flags
// ============================================================================

module kb_measure (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               sym_valid,
  input  logic signed [15:0] sym_i,
  input  logic signed [15:0] sym_q,
  input  logic signed [15:0] dec_i,
  input  logic signed [15:0] dec_q,
  input  logic        [7:0]  sym_point,
  input  logic               sym_overrun,
  input  logic               arm_rise,

  input  logic        [15:0] cfg_avg_limit,
  input  logic        [14:0] cfg_mag_limit,
  input  logic        [15:0] cfg_region_mask,
  input  logic        [7:0]  cfg_burst_len,

  output logic               lt_en,
  output logic        [7:0]  lt_addr,
  input  logic        [15:0] lt_rdata,

  output logic               meas_valid,
  output logic        [7:0]  meas_cause,
  output logic        [31:0] meas_index,
  output logic        [31:0] meas_word
);

  // --------------------------------------------------------------------------
  // Limit table read
  // --------------------------------------------------------------------------

  // The carrier's output flops drive the table port directly, so the entry
  // arrives two cycles after the strobe, in the compare cycle.
  assign lt_en   = sym_valid;
  assign lt_addr = sym_point;

  // --------------------------------------------------------------------------
  // Symbol index
  // --------------------------------------------------------------------------

  logic [31:0] symbol_count;
  logic [31:0] symbol_index;

  assign symbol_index = arm_rise ? 32'd0 : symbol_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= 32'd0;
    end else if (sym_valid) begin
      symbol_count <= symbol_index + 32'd1;
    end else if (arm_rise) begin
      symbol_count <= 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Distances and magnitude check
  // --------------------------------------------------------------------------

  logic signed [16:0] distance_i;
  logic signed [16:0] distance_q;
  logic        [15:0] absolute_i;
  logic        [15:0] absolute_q;
  logic        [15:0] magnitude_i;
  logic        [15:0] magnitude_q;

  // distance to the decision
  assign distance_i = sym_i - dec_i;
  assign distance_q = sym_q - dec_q;
  assign absolute_i = distance_i[16] ? 16'(-distance_i) : distance_i[15:0];
  assign absolute_q = distance_q[16] ? 16'(-distance_q) : distance_q[15:0];

  // magnitude of z
  assign magnitude_i = sym_i[15] ? 16'(-17'(sym_i)) : sym_i;
  assign magnitude_q = sym_q[15] ? 16'(-17'(sym_q)) : sym_q;

  // Symbols are at least 4 cycles apart and a measurement takes 3, so the
  // fields captured with the strobe hold until the compare.
  logic        stage1_valid;
  logic [15:0] stage1_absolute_i;
  logic [15:0] stage1_absolute_q;
  logic [7:0]  stage1_point;
  logic        stage1_magnitude;
  logic        stage1_overrun;
  logic [31:0] stage1_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid      <= 1'b0;
      stage1_absolute_i <= 16'd0;
      stage1_absolute_q <= 16'd0;
      stage1_point      <= 8'd0;
      stage1_magnitude  <= 1'b0;
      stage1_overrun    <= 1'b0;
      stage1_index      <= 32'd0;
    end else begin
      stage1_valid <= sym_valid;
      if (sym_valid) begin
        stage1_absolute_i <= absolute_i;
        stage1_absolute_q <= absolute_q;
        stage1_point      <= sym_point;
        stage1_magnitude  <= (magnitude_i > {1'b0, cfg_mag_limit}) || (magnitude_q > {1'b0, cfg_mag_limit});
        stage1_overrun    <= sym_overrun;
        stage1_index      <= symbol_index;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error power
  // --------------------------------------------------------------------------

  logic [31:0] square_i;
  logic [31:0] square_q;
  logic [32:0] error_power;
  logic [22:0] error_scaled;
  logic [15:0] error16;

  assign square_i    = stage1_absolute_i * stage1_absolute_i;
  assign square_q    = stage1_absolute_q * stage1_absolute_q;
  assign error_power = square_i + square_q;

  // scaling to 16 bits
  assign error_scaled = error_power[32:10];
  assign error16      = (error_scaled > 23'd65535) ? 16'hFFFF : error_scaled[15:0];

  logic        stage2_valid;
  logic [15:0] stage2_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_error <= 16'd0;
    end else begin
      stage2_valid <= stage1_valid;
      if (stage1_valid) begin
        stage2_error <= error16;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Limit compare and cause flags
  // --------------------------------------------------------------------------

  logic        [11:0] limit;
  logic        [3:0]  region;
  logic               evm_point;
  logic               evm_average;
  logic               region_hit;
  logic               burst;
  logic        [15:0] average;
  logic signed [16:0] average_difference;
  logic signed [16:0] average_step;
  logic        [15:0] average_next;
  logic        [7:0]  run_length;
  logic        [7:0]  run_next;
  logic        [7:0]  cause;

  // point limit
  assign limit     = lt_rdata[11:0];
  assign region    = lt_rdata[15:12];
  assign evm_point = stage2_error > {limit, 4'b0000};

  // running average
  assign average_difference = {1'b0, stage2_error} - {1'b0, average};
  assign average_step       = average_difference >>> 4;
  assign average_next       = average + 16'(average_step);
  assign evm_average        = average_next > cfg_avg_limit;

  // region
  assign region_hit = cfg_region_mask[region];

  // A run longer than 255 symbols holds the count at 255, so it fires once.
  always_comb begin
    if (!evm_point) begin
      run_next = 8'd0;
    end else if (run_length == 8'd255) begin
      run_next = 8'd255;
    end else begin
      run_next = run_length + 8'd1;
    end
  end

  assign burst = evm_point && (cfg_burst_len != 8'd0) && (run_length != 8'd255) && (run_next == cfg_burst_len);

  // cause byte
  assign cause = {2'b00, stage1_overrun, burst, stage1_magnitude, region_hit, evm_average, evm_point};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average    <= 16'd0;
      run_length <= 8'd0;
      meas_valid <= 1'b0;
      meas_cause <= 8'd0;
      meas_index <= 32'd0;
      meas_word  <= 32'd0;
    end else begin
      meas_valid <= stage2_valid;
      if (stage2_valid) begin
        average    <= average_next;
        run_length <= run_next;
        meas_cause <= cause;
        meas_index <= stage1_index;
        meas_word  <= {stage2_error, stage1_point, region, cause[3:0]};
      end
    end
  end

endmodule
