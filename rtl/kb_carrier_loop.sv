// ============================================================================
// kb_carrier_loop.sv : derotator, slicer and decision-directed carrier loop
// ============================================================================

module kb_carrier_loop (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               eq_valid,
  input  logic signed [15:0] eq_i,
  input  logic signed [15:0] eq_q,
  input  logic               eq_overrun,

  input  logic        [1:0]  cfg_mod,
  input  logic        [3:0]  cfg_car_kp,
  input  logic        [3:0]  cfg_car_ki,

  output logic               sym_valid,
  output logic signed [15:0] sym_i,
  output logic signed [15:0] sym_q,
  output logic signed [15:0] dec_i,
  output logic signed [15:0] dec_q,
  output logic        [7:0]  sym_point,
  output logic               sym_overrun,

  output logic               err_valid,
  output logic signed [15:0] err_i,
  output logic signed [15:0] err_q
);

  localparam int PROPORTIONAL_BASE = 4;
  localparam int INTEGRAL_BASE     = 4;
  localparam int FRACTION_BITS     = 8;
  localparam int INTEGRATOR_BITS   = 24;

  localparam logic signed [INTEGRATOR_BITS-1:0] INTEGRATOR_MAX = {1'b0, {(INTEGRATOR_BITS-1){1'b1}}};
  localparam logic signed [INTEGRATOR_BITS-1:0] INTEGRATOR_MIN = {1'b1, {(INTEGRATOR_BITS-1){1'b0}}};

  // --------------------------------------------------------------------------
  // Phase FIFO
  // --------------------------------------------------------------------------

  // The head holds the cosine and sine for the next symbol to arrive. Each
  // symbol pops one entry and pushes one 10 cycles later, so symbol n is
  // derotated by the phase of symbol n-2 whenever strobes n and n+2 are at
  // least 10 cycles apart.
  logic signed [15:0] phase_head_cos;
  logic signed [15:0] phase_head_sin;
  logic signed [15:0] phase_tail_cos;
  logic signed [15:0] phase_tail_sin;
  logic        [1:0]  phase_count;
  logic signed [15:0] table_cos;
  logic signed [15:0] table_sin;
  logic        [1:0]  table_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_head_cos <= 16'sd32767;
      phase_head_sin <= 16'sd0;
      phase_tail_cos <= 16'sd32767;
      phase_tail_sin <= 16'sd0;
      phase_count    <= 2'd2;
    end else if (eq_valid && table_valid[1]) begin
      if (phase_count == 2'd2) begin
        phase_head_cos <= phase_tail_cos;
        phase_head_sin <= phase_tail_sin;
        phase_tail_cos <= table_cos;
        phase_tail_sin <= table_sin;
      end else begin
        phase_head_cos <= table_cos;
        phase_head_sin <= table_sin;
      end
    end else if (eq_valid) begin
      phase_head_cos <= phase_tail_cos;
      phase_head_sin <= phase_tail_sin;
      phase_count    <= phase_count - 2'd1;
    end else if (table_valid[1]) begin
      if (phase_count == 2'd0) begin
        phase_head_cos <= table_cos;
        phase_head_sin <= table_sin;
      end else begin
        phase_tail_cos <= table_cos;
        phase_tail_sin <= table_sin;
      end
      phase_count <= phase_count + 2'd1;
    end
  end

  // phase of the symbol in the rotator
  logic signed [15:0] symbol_cos;
  logic signed [15:0] symbol_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_cos <= 16'sd0;
      symbol_sin <= 16'sd0;
    end else if (eq_valid) begin
      symbol_cos <= phase_head_cos;
      symbol_sin <= phase_head_sin;
    end
  end

  // --------------------------------------------------------------------------
  // Shared rotator
  // --------------------------------------------------------------------------

  // One complex multiplier serves two passes of each symbol: the derotation
  // of y in the strobe cycle and the back-rotation of d - z three cycles later,
  // with the sine negated. Strobes at least 4 cycles apart never collide.
  // The slicer keeps |d - z| at or below 24576, so the difference fits 16 bits.
  logic signed [15:0] difference_i;
  logic signed [15:0] difference_q;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [15:0] operand_cos;
  logic signed [15:0] operand_sin;
  logic signed [7:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [7:0]  sin_high;
  logic signed [8:0]  sin_low;

  assign difference_i = dec_i - sym_i;
  assign difference_q = dec_q - sym_q;

  assign operand_i   = eq_valid ? eq_i : difference_i;
  assign operand_q   = eq_valid ? eq_q : difference_q;
  assign operand_cos = eq_valid ? phase_head_cos : symbol_cos;
  assign operand_sin = eq_valid ? phase_head_sin : -symbol_sin;

  assign cos_high = operand_cos[15:8];
  assign cos_low  = {1'b0, operand_cos[7:0]};
  assign sin_high = operand_sin[15:8];
  assign sin_low  = {1'b0, operand_sin[7:0]};

  // rotator stage 1, partial products
  logic               rotate1_valid;
  logic               rotate1_error;
  logic               rotate1_overrun;
  logic signed [23:0] i_cos_high;
  logic signed [23:0] i_cos_low;
  logic signed [23:0] q_sin_high;
  logic signed [23:0] q_sin_low;
  logic signed [23:0] q_cos_high;
  logic signed [23:0] q_cos_low;
  logic signed [23:0] i_sin_high;
  logic signed [23:0] i_sin_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate1_valid   <= 1'b0;
      rotate1_error   <= 1'b0;
      rotate1_overrun <= 1'b0;
      i_cos_high      <= 24'sd0;
      i_cos_low       <= 24'sd0;
      q_sin_high      <= 24'sd0;
      q_sin_low       <= 24'sd0;
      q_cos_high      <= 24'sd0;
      q_cos_low       <= 24'sd0;
      i_sin_high      <= 24'sd0;
      i_sin_low       <= 24'sd0;
    end else begin
      rotate1_valid   <= eq_valid || sym_valid;
      rotate1_error   <= !eq_valid;
      rotate1_overrun <= eq_overrun;
      i_cos_high      <= operand_i * cos_high;
      i_cos_low       <= operand_i * cos_low;
      q_sin_high      <= operand_q * sin_high;
      q_sin_low       <= operand_q * sin_low;
      q_cos_high      <= operand_q * cos_high;
      q_cos_low       <= operand_q * cos_low;
      i_sin_high      <= operand_i * sin_high;
      i_sin_low       <= operand_i * sin_low;
    end
  end

  // rotator stage 2, complex sums
  logic signed [32:0] high_sum_i;
  logic signed [32:0] high_sum_q;
  logic signed [32:0] rotate_sum_i;
  logic signed [32:0] rotate_sum_q;
  logic               rotate2_valid;
  logic               rotate2_error;
  logic               rotate2_overrun;
  logic signed [32:0] rotate2_i;
  logic signed [32:0] rotate2_q;

  assign high_sum_i   = i_cos_high + q_sin_high;
  assign high_sum_q   = q_cos_high - i_sin_high;
  assign rotate_sum_i = (high_sum_i <<< 8) + i_cos_low + q_sin_low;
  assign rotate_sum_q = (high_sum_q <<< 8) + q_cos_low - i_sin_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate2_valid   <= 1'b0;
      rotate2_error   <= 1'b0;
      rotate2_overrun <= 1'b0;
      rotate2_i       <= 33'sd0;
      rotate2_q       <= 33'sd0;
    end else begin
      rotate2_valid   <= rotate1_valid;
      rotate2_error   <= rotate1_error;
      rotate2_overrun <= rotate1_overrun;
      rotate2_i       <= rotate_sum_i;
      rotate2_q       <= rotate_sum_q;
    end
  end

  // --------------------------------------------------------------------------
  // Rounding and slicer
  // --------------------------------------------------------------------------

  logic signed [32:0] biased_i;
  logic signed [32:0] biased_q;
  logic signed [18:0] rounded_i;
  logic signed [18:0] rounded_q;
  logic signed [15:0] saturated_i;
  logic signed [15:0] saturated_q;

  // rounding to 16 bits
  assign biased_i  = rotate2_i + 33'sd16384;
  assign biased_q  = rotate2_q + 33'sd16384;
  assign rounded_i = 19'(biased_i >>> 15);
  assign rounded_q = 19'(biased_q >>> 15);

  // saturation
  always_comb begin
    if (rounded_i > 19'sd32767) begin
      saturated_i = 16'sd32767;
    end else if (rounded_i < -19'sd32768) begin
      saturated_i = -16'sd32768;
    end else begin
      saturated_i = rounded_i[15:0];
    end

    if (rounded_q > 19'sd32767) begin
      saturated_q = 16'sd32767;
    end else if (rounded_q < -19'sd32768) begin
      saturated_q = -16'sd32768;
    end else begin
      saturated_q = rounded_q[15:0];
    end
  end

  // The slicer works on the unrounded sum, because clamp((z + 2^14) >>> (15-m))
  // equals clamp((sum + 2^14 + 2^29) >>> (30-m)) for every sum, saturation
  // included. It then runs beside the saturation instead of after it.
  logic        [4:0]  slicer_shift;
  logic        [3:0]  level_max;
  logic signed [32:0] slicer_i;
  logic signed [32:0] slicer_q;
  logic signed [32:0] position_i;
  logic signed [32:0] position_q;
  logic        [3:0]  index_i;
  logic        [3:0]  index_q;
  logic signed [4:0]  level_i;
  logic signed [4:0]  level_q;
  logic        [3:0]  decision_shift;

  assign slicer_shift   = 5'd29 - {3'd0, cfg_mod};
  assign level_max      = 4'((5'd2 << cfg_mod) - 5'd1);
  assign decision_shift = 4'd13 - {2'd0, cfg_mod};
  assign slicer_i       = biased_i + (33'sd1 <<< 29);
  assign slicer_q       = biased_q + (33'sd1 <<< 29);
  assign position_i     = slicer_i >>> slicer_shift;
  assign position_q     = slicer_q >>> slicer_shift;

  // clamp to the constellation
  always_comb begin
    if (position_i < 33'sd0) begin
      index_i = 4'd0;
    end else if (position_i > 33'(level_max)) begin
      index_i = level_max;
    end else begin
      index_i = position_i[3:0];
    end

    if (position_q < 33'sd0) begin
      index_q = 4'd0;
    end else if (position_q > 33'(level_max)) begin
      index_q = level_max;
    end else begin
      index_q = position_q[3:0];
    end
  end

  // odd level 2 * idx + 1 - M
  assign level_i = 5'({index_i, 1'b0}) - 5'(level_max);
  assign level_q = 5'({index_q, 1'b0}) - 5'(level_max);

  // symbol outputs
  logic signed [4:0] sym_level_i;
  logic signed [4:0] sym_level_q;
  logic        [1:0] sym_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid   <= 1'b0;
      sym_i       <= 16'sd0;
      sym_q       <= 16'sd0;
      dec_i       <= 16'sd0;
      dec_q       <= 16'sd0;
      sym_point   <= 8'd0;
      sym_overrun <= 1'b0;
      sym_level_i <= 5'sd0;
      sym_level_q <= 5'sd0;
      sym_mode    <= 2'd0;
    end else begin
      sym_valid <= rotate2_valid && !rotate2_error;
      if (rotate2_valid && !rotate2_error) begin
        sym_i       <= saturated_i;
        sym_q       <= saturated_q;
        dec_i       <= 16'(level_i) <<< decision_shift;
        dec_q       <= 16'(level_q) <<< decision_shift;
        sym_point   <= {index_q, index_i};
        sym_overrun <= rotate2_overrun;
        sym_level_i <= level_i;
        sym_level_q <= level_q;
        sym_mode    <= cfg_mod;
      end
    end
  end

  // error outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_i     <= 16'sd0;
      err_q     <= 16'sd0;
    end else begin
      err_valid <= rotate2_valid && rotate2_error;
      if (rotate2_valid && rotate2_error) begin
        err_i <= saturated_i;
        err_q <= saturated_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase detector
  // --------------------------------------------------------------------------

  // detector stage 1, products with the levels
  logic               detector1_valid;
  logic signed [20:0] detector_q_by_i;
  logic signed [20:0] detector_i_by_q;
  logic        [1:0]  detector1_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detector1_valid <= 1'b0;
      detector_q_by_i <= 21'sd0;
      detector_i_by_q <= 21'sd0;
      detector1_mode  <= 2'd0;
    end else begin
      detector1_valid <= sym_valid;
      detector_q_by_i <= sym_q * sym_level_i;
      detector_i_by_q <= sym_i * sym_level_q;
      detector1_mode  <= sym_mode;
    end
  end

  // detector stage 2, pd = z_q * d_i - z_i * d_q and the gain shifts
  logic signed [21:0] detector_difference;
  logic signed [31:0] detector;
  logic        [4:0]  proportional_shift;
  logic        [4:0]  integral_shift;
  logic signed [31:0] proportional_wide;
  logic signed [31:0] increment_wide;
  logic               detector2_valid;
  logic signed [23:0] proportional;
  logic signed [27:0] increment;

  assign detector_difference = detector_q_by_i - detector_i_by_q;
  assign detector            = 32'(detector_difference) <<< (4'd13 - {2'd0, detector1_mode});
  assign proportional_shift  = {1'b0, cfg_car_kp} + 5'(PROPORTIONAL_BASE);
  assign integral_shift      = {1'b0, cfg_car_ki} + 5'(INTEGRAL_BASE);
  assign proportional_wide   = detector >>> proportional_shift;
  assign increment_wide      = detector >>> integral_shift;

  // Only the low 24 bits of the proportional term reach the 16-bit output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detector2_valid <= 1'b0;
      proportional    <= 24'sd0;
      increment       <= 28'sd0;
    end else begin
      detector2_valid <= detector1_valid;
      proportional    <= proportional_wide[23:0];
      increment       <= increment_wide[27:0];
    end
  end

  // --------------------------------------------------------------------------
  // Loop filter and NCO
  // --------------------------------------------------------------------------

  logic signed [INTEGRATOR_BITS-1:0] integrator;
  logic signed [28:0]                integrator_sum;
  logic signed [INTEGRATOR_BITS-1:0] integrator_next;
  logic        [23:0]                filter_sum;
  logic                              frequency_valid;
  logic        [15:0]                frequency;

  // integrator saturation
  assign integrator_sum = integrator + increment;

  always_comb begin
    if (integrator_sum > 29'(INTEGRATOR_MAX)) begin
      integrator_next = INTEGRATOR_MAX;
    end else if (integrator_sum < 29'(INTEGRATOR_MIN)) begin
      integrator_next = INTEGRATOR_MIN;
    end else begin
      integrator_next = integrator_sum[INTEGRATOR_BITS-1:0];
    end
  end

  // proportional plus integral
  assign filter_sum = proportional + integrator_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator      <= '0;
      frequency_valid <= 1'b0;
      frequency       <= 16'd0;
    end else begin
      frequency_valid <= detector2_valid;
      if (detector2_valid) begin
        integrator <= integrator_next;
        frequency  <= filter_sum[FRACTION_BITS+15:FRACTION_BITS];
      end
    end
  end

  // phase accumulator
  logic [15:0] theta;
  logic        theta_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta       <= 16'd0;
      theta_valid <= 1'b0;
    end else begin
      theta_valid <= frequency_valid;
      if (frequency_valid) begin
        theta <= theta + frequency;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cosine and sine table
  // --------------------------------------------------------------------------

  kb_sincos_table u_table (
    .clk       (clk),
    .rst_n     (rst_n),
    .index     (theta[15:6]),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 2'd0;
    end else begin
      table_valid <= {table_valid[0], theta_valid};
    end
  end

endmodule
