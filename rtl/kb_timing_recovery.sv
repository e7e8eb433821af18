// ============================================================================
// kb_timing_recovery.sv : Farrow interpolator, Gardner detector and timing NCO
// ============================================================================

module kb_timing_recovery (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               smp_valid,
  input  logic signed [15:0] smp_i,
  input  logic signed [15:0] smp_q,
  input  logic               smp_overrun,
  input  logic        [23:0] smp_index,

  input  logic        [3:0]  cfg_tim_kp,
  input  logic        [3:0]  cfg_tim_ki,

  output logic               int_valid,
  output logic signed [15:0] int_i,
  output logic signed [15:0] int_q,
  output logic               int_ontime,
  output logic               int_next_stuffed,
  output logic               int_overrun,
  output logic        [23:0] int_sample_index
);

  localparam int TED_SHIFT          = 14;
  localparam int PROPORTIONAL_SHIFT = 12;
  localparam int INTEGRAL_SHIFT     = 20;
  localparam int INTEGRATOR_SCALE   = 8;

  localparam logic signed [17:0] TED_MAX          = 18'sd131071;
  localparam logic signed [17:0] TED_MIN          = -18'sd131072;
  localparam logic signed [28:0] INTEGRATOR_LIMIT = 29'sd268435455;
  localparam logic signed [20:0] DELTA_LIMIT      = 21'sd1048575;

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  // Samples arrive at least 4 cycles apart, so one window owns the cycles
  // after its arrival a: first products (a+1), first sum and second products
  // (a+2), second sum (a+3), NCO steps (a+2, a+3), powers of mu for the next
  // window (a+3, a+4) and the detector multiply (a+3 or a+4).
  logic [3:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end else begin
      phase <= {phase[2:0], smp_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Window descriptor
  // --------------------------------------------------------------------------

  // next window, from the NCO
  logic        next_first_valid;
  logic        next_second_valid;
  logic        next_first_ontime;
  logic        next_first_stuffed;
  logic        next_second_stuffed;
  logic [15:0] next_first_mu;
  logic [15:0] next_first_mu2;
  logic [15:0] next_first_mu3;
  logic [15:0] next_second_mu;
  logic [15:0] next_second_mu2;
  logic [15:0] next_second_mu3;

  // current window
  logic        window_first_valid;
  logic        window_second_valid;
  logic        window_first_ontime;
  logic        window_first_stuffed;
  logic        window_second_stuffed;
  logic        window_overrun;
  logic [23:0] window_index;
  logic        overrun_pending;
  logic        overrun_merged;
  logic        window_has_ontime;

  assign overrun_merged    = overrun_pending | smp_overrun;
  assign window_has_ontime = (next_first_valid & next_first_ontime) |
                             (next_second_valid & ~next_first_ontime);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_first_valid    <= 1'b0;
      window_second_valid   <= 1'b0;
      window_first_ontime   <= 1'b0;
      window_first_stuffed  <= 1'b0;
      window_second_stuffed <= 1'b0;
      window_overrun        <= 1'b0;
      window_index          <= 24'd0;
      overrun_pending       <= 1'b0;
    end else if (smp_valid) begin
      window_first_valid    <= next_first_valid;
      window_second_valid   <= next_second_valid;
      window_first_ontime   <= next_first_ontime;
      window_first_stuffed  <= next_first_stuffed;
      window_second_stuffed <= next_second_stuffed;
      window_index          <= smp_index;
      window_overrun        <= overrun_merged & window_has_ontime;
      overrun_pending       <= overrun_merged & ~window_has_ontime;
    end
  end

  // --------------------------------------------------------------------------
  // Sample window and Farrow sums
  // --------------------------------------------------------------------------

  // rail 0 is I, rail 1 is Q
  logic signed [15:0] history [2][3];
  logic signed [15:0] sample  [2];
  logic signed [16:0] sum_w0  [2];
  logic signed [16:0] sum_w1  [2];
  logic signed [19:0] sum_w2  [2];
  logic signed [18:0] sum_w3  [2];
  logic signed [16:0] w0      [2];
  logic signed [16:0] w1      [2];
  logic signed [19:0] w2      [2];
  logic signed [18:0] w3      [2];

  assign sample[0] = smp_i;
  assign sample[1] = smp_q;

  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      sum_w0[rail] = 17'(history[rail][1]) <<< 1;
      sum_w1[rail] = 17'(history[rail][2]) - 17'(history[rail][0]);
      sum_w2[rail] = (20'(history[rail][0]) <<< 1) - 20'(history[rail][1]) * 20'sd5 +
                     (20'(history[rail][2]) <<< 2) - 20'(sample[rail]);
      sum_w3[rail] = 19'(history[rail][1]) * 19'sd3 - 19'(history[rail][2]) * 19'sd3 +
                     19'(sample[rail]) - 19'(history[rail][0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int rail = 0; rail < 2; rail++) begin
        for (int tap = 0; tap < 3; tap++) begin
          history[rail][tap] <= 16'sd0;
        end
        w0[rail] <= 17'sd0;
        w1[rail] <= 17'sd0;
        w2[rail] <= 20'sd0;
        w3[rail] <= 19'sd0;
      end
    end else if (smp_valid) begin
      for (int rail = 0; rail < 2; rail++) begin
        history[rail][0] <= history[rail][1];
        history[rail][1] <= history[rail][2];
        history[rail][2] <= sample[rail];
        w0[rail]         <= sum_w0[rail];
        w1[rail]         <= sum_w1[rail];
        w2[rail]         <= sum_w2[rail];
        w3[rail]         <= sum_w3[rail];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Multipliers
  // --------------------------------------------------------------------------

  // In cycles a+3 and a+4 the linear multipliers take the detector
  // products and the cubic ones the powers of mu for the next window, rail 0
  // for its first interpolant and rail 1 for its second.
  logic               product_first;
  logic               product_second;
  logic               ted_multiply;
  logic               power_cycle;
  logic        [15:0] power_mu       [2];
  logic        [15:0] power_mu2      [2];
  logic signed [16:0] linear_x       [2];
  logic signed [16:0] linear_y       [2];
  logic signed [19:0] quadratic_x    [2];
  logic signed [16:0] quadratic_y    [2];
  logic signed [18:0] cubic_x        [2];
  logic signed [16:0] cubic_y        [2];
  logic signed [33:0] linear_full    [2];
  logic signed [36:0] quadratic_full [2];
  logic signed [35:0] cubic_full     [2];
  logic signed [33:0] linear_product    [2];
  logic signed [36:0] quadratic_product [2];
  logic signed [35:0] cubic_product     [2];
  logic signed [16:0] ted_difference [2];
  logic signed [15:0] ted_mid        [2];

  assign product_first  = phase[0] & window_first_valid;
  assign product_second = phase[1] & window_second_valid;
  assign ted_multiply   = (phase[2] & window_first_valid & window_first_ontime) |
                          (phase[3] & window_second_valid & ~window_first_ontime);
  assign power_cycle    = phase[2] | phase[3];

  assign power_mu[0]  = next_first_mu;
  assign power_mu[1]  = next_second_mu;
  assign power_mu2[0] = next_first_mu2;
  assign power_mu2[1] = next_second_mu2;

  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      if (power_cycle) begin
        linear_x[rail] = ted_difference[rail];
        linear_y[rail] = 17'(ted_mid[rail]);
      end else begin
        linear_x[rail] = w1[rail];
        linear_y[rail] = signed'({1'b0, (phase[1] ? next_second_mu : next_first_mu)});
      end

      quadratic_x[rail] = w2[rail];
      quadratic_y[rail] = signed'({1'b0, (phase[1] ? next_second_mu2 : next_first_mu2)});

      if (power_cycle) begin
        cubic_x[rail] = signed'({3'b000, (phase[3] ? power_mu2[rail] : power_mu[rail])});
        cubic_y[rail] = signed'({1'b0, power_mu[rail]});
      end else begin
        cubic_x[rail] = w3[rail];
        cubic_y[rail] = signed'({1'b0, (phase[1] ? next_second_mu3 : next_first_mu3)});
      end

      linear_full[rail]    = linear_x[rail] * linear_y[rail];
      quadratic_full[rail] = quadratic_x[rail] * quadratic_y[rail];
      cubic_full[rail]     = cubic_x[rail] * cubic_y[rail];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int rail = 0; rail < 2; rail++) begin
        linear_product[rail]    <= 34'sd0;
        quadratic_product[rail] <= 37'sd0;
        cubic_product[rail]     <= 36'sd0;
      end
    end else begin
      for (int rail = 0; rail < 2; rail++) begin
        if (product_first || product_second || ted_multiply) begin
          linear_product[rail] <= linear_full[rail];
        end
        if (product_first || product_second) begin
          quadratic_product[rail] <= quadratic_full[rail];
          cubic_product[rail]     <= cubic_full[rail];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Interpolant sum and output
  // --------------------------------------------------------------------------

  logic               sum_first;
  logic               sum_second;
  logic               sum_ontime;
  logic signed [37:0] sum_full  [2];
  logic signed [20:0] sum_shift [2];
  logic signed [15:0] sum_value [2];
  logic signed [15:0] ted_previous [2];

  assign sum_first  = phase[1] & window_first_valid;
  assign sum_second = phase[2] & window_second_valid;
  assign sum_ontime = sum_first ? window_first_ontime : ~window_first_ontime;

  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      sum_full[rail] = (38'(w0[rail]) <<< 16) + 38'(linear_product[rail]) +
                       38'(quadratic_product[rail]) + 38'(cubic_product[rail]) + 38'sd65536;
      sum_shift[rail] = 21'(sum_full[rail] >>> 17);
      if (sum_shift[rail] > 21'sd32767) begin
        sum_value[rail] = 16'sd32767;
      end else if (sum_shift[rail] < -21'sd32768) begin
        sum_value[rail] = -16'sd32768;
      end else begin
        sum_value[rail] = 16'(sum_shift[rail]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_valid        <= 1'b0;
      int_i            <= 16'sd0;
      int_q            <= 16'sd0;
      int_ontime       <= 1'b0;
      int_next_stuffed <= 1'b0;
      int_overrun      <= 1'b0;
      int_sample_index <= 24'd0;
    end else begin
      int_valid <= sum_first | sum_second;
      if (sum_first || sum_second) begin
        int_i            <= sum_value[0];
        int_q            <= sum_value[1];
        int_ontime       <= sum_ontime;
        int_next_stuffed <= sum_first ? window_first_stuffed : window_second_stuffed;
        int_overrun      <= sum_ontime & window_overrun;
        int_sample_index <= window_index;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gardner detector
  // --------------------------------------------------------------------------

  // The difference of two on-time interpolants is taken in the sum cycle, so
  // the detector multiply of a second interpolant still ends before the
  // products of the next window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int rail = 0; rail < 2; rail++) begin
        ted_previous[rail]   <= 16'sd0;
        ted_mid[rail]        <= 16'sd0;
        ted_difference[rail] <= 17'sd0;
      end
    end else if (sum_first || sum_second) begin
      for (int rail = 0; rail < 2; rail++) begin
        if (sum_ontime) begin
          ted_previous[rail]   <= sum_value[rail];
          ted_difference[rail] <= 17'(ted_previous[rail]) - 17'(sum_value[rail]);
        end else begin
          ted_mid[rail] <= sum_value[rail];
        end
      end
    end
  end

  logic               ted_sum;
  logic signed [34:0] ted_full;
  logic signed [20:0] ted_shift;
  logic signed [17:0] ted_saturated;
  logic signed [17:0] ted_value;

  assign ted_full  = 35'(linear_product[0]) + 35'(linear_product[1]);
  assign ted_shift = 21'(ted_full >>> TED_SHIFT);

  always_comb begin
    if (ted_shift > 21'(TED_MAX)) begin
      ted_saturated = TED_MAX;
    end else if (ted_shift < 21'(TED_MIN)) begin
      ted_saturated = TED_MIN;
    end else begin
      ted_saturated = 18'(ted_shift);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ted_sum   <= 1'b0;
      ted_value <= 18'sd0;
    end else begin
      ted_sum <= ted_multiply;
      if (ted_sum) begin
        ted_value <= ted_saturated;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Loop filter
  // --------------------------------------------------------------------------

  logic               filter_update;
  logic               filter_output;
  logic signed [29:0] proportional_full;
  logic signed [37:0] increment;
  logic signed [38:0] integrator_full;
  logic signed [28:0] integrator_next;
  logic signed [28:0] integrator;
  logic signed [29:0] proportional;
  logic signed [30:0] delta_full;
  logic signed [20:0] delta_next;
  logic signed [20:0] loop_output [2];
  logic               write_select;

  assign proportional_full = (30'(ted_value) <<< PROPORTIONAL_SHIFT) >>> cfg_tim_kp;
  assign increment         = (38'(ted_value) <<< INTEGRAL_SHIFT) >>> cfg_tim_ki;
  assign integrator_full   = 39'(integrator) - 39'(increment);
  assign delta_full        = 31'(integrator >>> INTEGRATOR_SCALE) - 31'(proportional);

  always_comb begin
    if (integrator_full > 39'(INTEGRATOR_LIMIT)) begin
      integrator_next = INTEGRATOR_LIMIT;
    end else if (integrator_full < -39'(INTEGRATOR_LIMIT)) begin
      integrator_next = -INTEGRATOR_LIMIT;
    end else begin
      integrator_next = 29'(integrator_full);
    end

    if (delta_full > 31'(DELTA_LIMIT)) begin
      delta_next = DELTA_LIMIT;
    end else if (delta_full < -31'(DELTA_LIMIT)) begin
      delta_next = -DELTA_LIMIT;
    end else begin
      delta_next = 21'(delta_full);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_update  <= 1'b0;
      filter_output  <= 1'b0;
      integrator     <= 29'sd0;
      proportional   <= 30'sd0;
      loop_output[0] <= 21'sd0;
      loop_output[1] <= 21'sd0;
      write_select   <= 1'b0;
    end else begin
      filter_update <= ted_sum;
      filter_output <= filter_update;
      if (filter_update) begin
        integrator   <= integrator_next;
        proportional <= proportional_full;
      end
      if (filter_output) begin
        loop_output[write_select] <= delta_next;
        write_select              <= ~write_select;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Timing NCO
  // --------------------------------------------------------------------------

  // The steps of symbol k use the loop output of symbol k-2. Output k is in
  // loop_output[k mod 2] by cycle a+8 of the window of on-time k. The delta
  // limit keeps every step above 15/16 sample, so on-time k+2 lies at least
  // three windows later, and its step, at a+2 or a+3 of the window before
  // its own, comes at least 10 cycles after a.
  logic        [23:0] next_fraction;
  logic        [1:0]  next_wait;
  logic               next_ontime;
  logic               read_select;
  logic signed [20:0] symbol_delta;
  logic        [1:0]  ontime_advance;
  logic signed [20:0] step_delta;
  logic        [25:0] step_accumulator;
  logic        [1:0]  step_advance;
  logic               step_stuffed;
  logic               step_first;
  logic               step_second;

  assign step_delta       = next_ontime ? loop_output[read_select] : symbol_delta;
  assign step_accumulator = {2'b00, next_fraction} + 26'h1000000 - 26'(step_delta);
  assign step_advance     = step_accumulator[25:24];
  assign step_stuffed     = ~next_ontime & (ontime_advance + step_advance == 2'd1);
  assign step_first       = phase[1] & (next_wait == 2'd0);
  assign step_second      = phase[2] & next_second_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_fraction       <= 24'd0;
      next_wait           <= 2'd2;
      next_ontime         <= 1'b1;
      read_select         <= 1'b0;
      symbol_delta        <= 21'sd0;
      ontime_advance      <= 2'd0;
      next_first_valid    <= 1'b0;
      next_second_valid   <= 1'b0;
      next_first_ontime   <= 1'b1;
      next_first_stuffed  <= 1'b0;
      next_second_stuffed <= 1'b0;
      next_first_mu       <= 16'd0;
      next_second_mu      <= 16'd0;
    end else begin
      if (phase[1] && next_wait != 2'd0) begin
        next_first_valid  <= 1'b0;
        next_second_valid <= 1'b0;
        next_wait         <= next_wait - 2'd1;
      end

      if (step_first) begin
        next_first_valid   <= 1'b1;
        next_first_ontime  <= next_ontime;
        next_first_stuffed <= step_stuffed;
        next_first_mu      <= next_fraction[23:8];
        next_second_valid  <= (step_advance == 2'd0);
        next_second_mu     <= step_accumulator[23:8];
      end

      if (step_second) begin
        next_second_stuffed <= step_stuffed;
      end

      if (step_first || step_second) begin
        next_fraction <= step_accumulator[23:0];
        next_ontime   <= ~next_ontime;
        if (step_advance != 2'd0) begin
          next_wait <= step_advance - 2'd1;
        end
        if (next_ontime) begin
          symbol_delta   <= loop_output[read_select];
          ontime_advance <= step_advance;
          read_select    <= ~read_select;
        end
      end
    end
  end

  // powers of mu for the next window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_first_mu2  <= 16'd0;
      next_first_mu3  <= 16'd0;
      next_second_mu2 <= 16'd0;
      next_second_mu3 <= 16'd0;
    end else begin
      if (phase[2] && next_first_valid) begin
        next_first_mu2 <= cubic_full[0][31:16];
      end
      if (phase[3] && next_first_valid) begin
        next_first_mu3 <= cubic_full[0][31:16];
      end
      if (phase[2] && next_second_valid) begin
        next_second_mu2 <= cubic_full[1][31:16];
      end
      if (phase[3] && next_second_valid) begin
        next_second_mu3 <= cubic_full[1][31:16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assumptions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      sample_spacing : assert (!(smp_valid && phase[2:0] != 3'b000));
    end
  end

endmodule
