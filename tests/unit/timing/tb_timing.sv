// ============================================================================
// tb_timing.sv : unit testbench for the sample input and timing recovery
// ============================================================================

module tb_timing;

  localparam int LINE_MAX   = 65536;
  localparam int REPORT_MAX = 10;
  localparam int DRAIN      = 64;
  localparam int LATENCY    = 5;

  localparam logic [3:0] OP_END    = 4'd0;
  localparam logic [3:0] OP_SAMPLE = 4'd1;
  localparam logic [3:0] OP_ARM    = 4'd2;
  localparam logic [3:0] OP_GAIN   = 4'd3;

  // --------------------------------------------------------------------------
  // Clock, reset and stimulus signals
  // --------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  logic        in_valid   = 1'b0;
  logic [15:0] in_i       = 16'd0;
  logic [15:0] in_q       = 16'd0;
  logic        arm_write  = 1'b0;
  logic        arm_data   = 1'b0;
  logic        gain_write = 1'b0;
  logic [11:0] gain_data  = 12'd0;

  // --------------------------------------------------------------------------
  // Register block: arm, gains and gate enables as the channel builds them
  // --------------------------------------------------------------------------

  logic       cfg_arm;
  logic       arm_rise;
  logic [3:0] cfg_tim_kp;
  logic [3:0] cfg_tim_ki;
  logic [6:0] drain_count;
  logic       en_input;
  logic       en_timing;
  logic       arm_next;
  logic       arm_rise_next;
  logic       sample_armed;
  logic       active;

  assign arm_next      = arm_write ? arm_data : cfg_arm;
  assign arm_rise_next = arm_next & ~cfg_arm;
  assign sample_armed  = in_valid & cfg_arm;
  assign active        = (drain_count != 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_arm     <= 1'b0;
      arm_rise    <= 1'b0;
      cfg_tim_kp  <= 4'd6;
      cfg_tim_ki  <= 4'd12;
      drain_count <= 7'd0;
      en_input    <= 1'b0;
      en_timing   <= 1'b0;
    end else begin
      cfg_arm  <= arm_next;
      arm_rise <= arm_rise_next;
      if (gain_write) begin
        cfg_tim_kp <= gain_data[3:0];
        cfg_tim_ki <= gain_data[11:8];
      end
      if (sample_armed) begin
        drain_count <= 7'(DRAIN);
      end else if (active) begin
        drain_count <= drain_count - 7'd1;
      end
      en_input  <= cfg_arm | active | arm_rise_next;
      en_timing <= sample_armed | active;
    end
  end

  logic clk_input;
  logic clk_timing;

  kb_clock_gate u_cg_input  (.clk(clk), .enable(en_input),  .test_enable(1'b0), .gated_clk(clk_input));
  kb_clock_gate u_cg_timing (.clk(clk), .enable(en_timing), .test_enable(1'b0), .gated_clk(clk_timing));

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  logic        smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        smp_overrun;
  logic [23:0] smp_index;
  logic        overrun_sticky;
  logic        int_valid;
  logic [15:0] int_i;
  logic [15:0] int_q;
  logic        int_ontime;
  logic        int_next_stuffed;
  logic        int_overrun;
  logic [23:0] int_sample_index;

  kb_sample_in u_input (
    .clk            (clk_input),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_i           (in_i),
    .in_q           (in_q),
    .arm            (cfg_arm),
    .arm_rise       (arm_rise),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_overrun    (smp_overrun),
    .smp_index      (smp_index),
    .overrun_sticky (overrun_sticky)
  );

  kb_timing_recovery u_timing (
    .clk              (clk_timing),
    .rst_n            (rst_n),
    .smp_valid        (smp_valid),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .smp_overrun      (smp_overrun),
    .smp_index        (smp_index),
    .cfg_tim_kp       (cfg_tim_kp),
    .cfg_tim_ki       (cfg_tim_ki),
    .int_valid        (int_valid),
    .int_i            (int_i),
    .int_q            (int_q),
    .int_ontime       (int_ontime),
    .int_next_stuffed (int_next_stuffed),
    .int_overrun      (int_overrun),
    .int_sample_index (int_sample_index)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [47:0] stimulus     [LINE_MAX];
  logic [83:0] samples      [LINE_MAX];
  logic [83:0] interpolants [LINE_MAX];
  logic [31:0] meta         [8];
  longint      line_cycle   [LINE_MAX];

  string folder;
  string name;
  int    passed   = 0;
  int    failed   = 0;
  int    reported = 0;
  longint cycle   = 0;

  int sample_count    = 0;
  int interp_count    = 0;
  int stuffed_count   = 0;
  int skipped_count   = 0;
  int latency_first   = 0;
  int latency_second  = 0;
  int latency_bad     = 0;
  int mismatches      = 0;
  longint last_line   = -1;
  longint last_cycle  = 0;
  longint last_index  = -1;

  task automatic report(input string text);
    mismatches++;
    if (reported < REPORT_MAX) begin
      $display("MISMATCH %s: %s", name, text);
      reported++;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && smp_valid) begin
      logic [83:0] expected;
      expected = samples[sample_count];
      if (sample_count >= int'(meta[1])) begin
        report($sformatf("sample %0d not expected", sample_count));
      end else if ({smp_overrun, smp_index, smp_i, smp_q} !=
                   {expected[80], expected[79:56], expected[31:16], expected[15:0]}) begin
        report($sformatf("sample %0d: overrun %0d index %0d %0d %0d, expected %0d %0d %0d %0d",
                         sample_count, smp_overrun, smp_index, $signed(smp_i), $signed(smp_q),
                         expected[80], expected[79:56], $signed(expected[31:16]), $signed(expected[15:0])));
      end
      sample_count <= sample_count + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && int_valid) begin
      logic [83:0] expected;
      longint      source;
      longint      latency;
      expected = interpolants[interp_count];
      if (interp_count >= int'(meta[2])) begin
        report($sformatf("interpolant %0d not expected", interp_count));
      end else begin
        if ({int_ontime, int_next_stuffed, int_overrun, int_sample_index, int_i, int_q} !=
            {expected[82:80], expected[79:56], expected[31:16], expected[15:0]}) begin
          report($sformatf("interpolant %0d: ontime %0d stuffed %0d overrun %0d index %0d %0d %0d, expected %0d %0d %0d %0d %0d %0d",
                           interp_count, int_ontime, int_next_stuffed, int_overrun, int_sample_index,
                           $signed(int_i), $signed(int_q), expected[82], expected[81], expected[80],
                           expected[79:56], $signed(expected[31:16]), $signed(expected[15:0])));
        end

        // latency from the sample's valid cycle at the pins
        source  = longint'(expected[55:32]);
        latency = cycle - line_cycle[source];
        if (source == last_line) begin
          if (latency != LATENCY + 1 || cycle != last_cycle + 1) begin
            latency_bad++;
          end
          latency_second = int'(latency);
        end else begin
          if (latency != LATENCY) begin
            latency_bad++;
          end
          latency_first = int'(latency);
        end
        last_line  = source;
        last_cycle = cycle;
      end

      if (int_next_stuffed) begin
        stuffed_count++;
      end
      if (last_index >= 0 && longint'(int_sample_index) == last_index + 2) begin
        skipped_count++;
      end
      last_index = longint'(int_sample_index);
      interp_count <= interp_count + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic check(input string label, input bit good);
    if (good) begin
      passed++;
    end else begin
      failed++;
      $display("tb_timing: %s: %s failed", name, label);
    end
  endtask

  initial begin
    int line;
    int count;
    logic signed [31:0] delta;
    logic signed [31:0] integrator;

    if (!$value$plusargs("case=%s", folder)) begin
      $display("tb_timing: no +case given");
      $display("0 passed, 1 failed");
      $finish;
    end
    if (!$value$plusargs("name=%s", name)) begin
      name = folder;
    end
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    if (meta[1] != 0) begin
      $readmemh({folder, "/samples.hex"}, samples);
    end
    if (meta[2] != 0) begin
      $readmemh({folder, "/interpolants.hex"}, interpolants);
    end

    // The gates are closed during reset, so the reset must have an edge.
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    line = 0;
    while (stimulus[line][47:44] != OP_END) begin
      for (count = 0; count < int'(stimulus[line][43:32]); count++) begin
        @(posedge clk);
        in_valid   <= 1'b0;
        arm_write  <= 1'b0;
        gain_write <= 1'b0;
      end
      line_cycle[line] = cycle;
      case (stimulus[line][47:44])
        OP_SAMPLE: begin
          in_valid <= 1'b1;
          in_i     <= stimulus[line][31:16];
          in_q     <= stimulus[line][15:0];
        end
        OP_ARM: begin
          arm_write <= 1'b1;
          arm_data  <= stimulus[line][0];
        end
        OP_GAIN: begin
          gain_write <= 1'b1;
          gain_data  <= stimulus[line][11:0];
        end
        default: begin
        end
      endcase
      line++;
    end
    @(posedge clk);
    in_valid   <= 1'b0;
    arm_write  <= 1'b0;
    gain_write <= 1'b0;
    repeat (DRAIN + 16) @(posedge clk);

    delta      = 32'(signed'(u_timing.loop_output[~u_timing.write_select]));
    integrator = 32'(signed'(u_timing.integrator));

    check("sample and interpolant values", mismatches == 0);
    check("sample count", sample_count == int'(meta[1]));
    check("interpolant count", interp_count == int'(meta[2]));
    check("latency", latency_bad == 0);
    check("final delta", delta == signed'(meta[3]));
    check("final integrator", integrator == signed'(meta[4]));
    check("stuffed count", stuffed_count == int'(meta[5]));
    check("overrun status", overrun_sticky == meta[7][0]);
    check("gates closed", !en_input && !en_timing);

    $display("tb_timing: %s: %0d samples, %0d interpolants, stuffed %0d, skipped %0d, final delta %0d, integrator/256 %0d, latency %0d cycles, second of a window %s",
             name, sample_count, interp_count, stuffed_count, skipped_count, delta, integrator >>> 8,
             latency_first, latency_second ? $sformatf("%0d cycles", latency_second) : "none");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
