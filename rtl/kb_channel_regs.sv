// ============================================================================
// kb_channel_regs.sv
// Channel registers, tap commands and unit clock-gate enables
// ============================================================================

module kb_channel_regs #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic [31:0] rb_rdata,
  output logic        rb_hit,

  input  logic        in_valid,
  output logic        en_input,
  output logic        en_timing,
  output logic        en_eq_filter,
  output logic        en_eq_update,
  output logic        en_carrier,
  output logic        en_measure,
  output logic        en_history,

  output logic        cfg_arm,
  output logic        arm_rise,
  output logic        cfg_adapt,
  output logic [1:0]  cfg_mod,
  output logic        cfg_hist_enable,
  output logic        cfg_freeze_enable,
  output logic [8:0]  cfg_hist_post,
  output logic        hist_rearm,
  output logic [3:0]  cfg_tim_kp,
  output logic [3:0]  cfg_tim_ki,
  output logic [3:0]  cfg_car_kp,
  output logic [3:0]  cfg_car_ki,
  output logic [4:0]  cfg_mu_shift,
  output logic [15:0] cfg_avg_limit,
  output logic [14:0] cfg_mag_limit,
  output logic [15:0] cfg_region_mask,
  output logic [7:0]  cfg_burst_len,
  output logic [7:0]  cfg_trig_mask,

  output logic        tap_req,
  output logic [1:0]  tap_op,
  output logic [2:0]  tap_set,
  input  logic        tap_busy,

  input  logic        frozen,
  input  logic        smp_dropped,
  input  logic        meas_valid,
  input  logic        smp_valid
);

  localparam logic [7:0] BLOCK        = 8'(CHANNEL + 1);
  localparam int         DRAIN_CYCLES = 64;
  localparam logic [8:0] POST_MINIMUM = 9'd4;

  localparam logic [7:0] ADDR_CONTROL      = 8'h00;
  localparam logic [7:0] ADDR_TAP_COMMAND  = 8'h04;
  localparam logic [7:0] ADDR_TIMING_GAIN  = 8'h08;
  localparam logic [7:0] ADDR_CARRIER_GAIN = 8'h0C;
  localparam logic [7:0] ADDR_EQ_STEP      = 8'h10;
  localparam logic [7:0] ADDR_AVG_LIMIT    = 8'h14;
  localparam logic [7:0] ADDR_MAG_LIMIT    = 8'h18;
  localparam logic [7:0] ADDR_REGION_MASK  = 8'h1C;
  localparam logic [7:0] ADDR_BURST_LENGTH = 8'h20;
  localparam logic [7:0] ADDR_TRIGGER_MASK = 8'h24;
  localparam logic [7:0] ADDR_HISTORY      = 8'h28;
  localparam logic [7:0] ADDR_STATUS       = 8'h2C;
  localparam logic [7:0] ADDR_SYMBOL_COUNT = 8'h30;
  localparam logic [7:0] ADDR_SAMPLE_COUNT = 8'h34;

  logic        block_selected;
  logic        write;
  logic        register_hit;
  logic [31:0] read_value;

  logic        control_write;
  logic        tap_write;
  logic        history_write;
  logic        status_write;

  logic        arm_next;
  logic        arm_rise_next;
  logic        rearm_next;
  logic        tap_pending;
  logic [8:0]  post_written;

  logic [6:0]  drain_count;
  logic        active;
  logic        sample_armed;
  logic        overrun_flag;
  logic [31:0] symbol_count;
  logic [23:0] sample_count;

  // ==========================================================================
  // Write decode
  // ==========================================================================

  assign block_selected = (rb_addr[15:8] == BLOCK);
  assign write          = rb_req & rb_we & block_selected;

  assign control_write = write & (rb_addr[7:0] == ADDR_CONTROL);
  assign tap_write     = write & (rb_addr[7:0] == ADDR_TAP_COMMAND);
  assign history_write = write & (rb_addr[7:0] == ADDR_HISTORY);
  assign status_write  = write & (rb_addr[7:0] == ADDR_STATUS);

  assign arm_next      = control_write ? rb_wdata[0] : cfg_arm;
  assign arm_rise_next = arm_next & ~cfg_arm;
  assign rearm_next    = history_write & rb_wdata[16];
  assign tap_pending   = tap_req | tap_busy;
  assign post_written  = (rb_wdata[8:0] < POST_MINIMUM) ? POST_MINIMUM : rb_wdata[8:0];

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_arm           <= 1'b0;
      cfg_adapt         <= 1'b0;
      cfg_mod           <= 2'd0;
      cfg_hist_enable   <= 1'b0;
      cfg_freeze_enable <= 1'b0;
      cfg_tim_kp        <= 4'd6;
      cfg_tim_ki        <= 4'd12;
      cfg_car_kp        <= 4'd6;
      cfg_car_ki        <= 4'd12;
      cfg_mu_shift      <= 5'd16;
      cfg_avg_limit     <= 16'hFFFF;
      cfg_mag_limit     <= 15'h7FFF;
      cfg_region_mask   <= 16'h0000;
      cfg_burst_len     <= 8'd0;
      cfg_trig_mask     <= 8'h00;
      cfg_hist_post     <= 9'd16;
    end else if (write) begin
      case (rb_addr[7:0])
        ADDR_CONTROL: begin
          cfg_arm           <= rb_wdata[0];
          cfg_adapt         <= rb_wdata[1];
          cfg_mod           <= rb_wdata[3:2];
          cfg_hist_enable   <= rb_wdata[4];
          cfg_freeze_enable <= rb_wdata[5];
        end
        ADDR_TIMING_GAIN: begin
          cfg_tim_kp <= rb_wdata[3:0];
          cfg_tim_ki <= rb_wdata[11:8];
        end
        ADDR_CARRIER_GAIN: begin
          cfg_car_kp <= rb_wdata[3:0];
          cfg_car_ki <= rb_wdata[11:8];
        end
        ADDR_EQ_STEP:      cfg_mu_shift    <= rb_wdata[4:0];
        ADDR_AVG_LIMIT:    cfg_avg_limit   <= rb_wdata[15:0];
        ADDR_MAG_LIMIT:    cfg_mag_limit   <= rb_wdata[14:0];
        ADDR_REGION_MASK:  cfg_region_mask <= rb_wdata[15:0];
        ADDR_BURST_LENGTH: cfg_burst_len   <= rb_wdata[7:0];
        ADDR_TRIGGER_MASK: cfg_trig_mask   <= rb_wdata[7:0];
        ADDR_HISTORY:      cfg_hist_post   <= post_written;
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Strobes
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_rise   <= 1'b0;
      hist_rearm <= 1'b0;
    end else begin
      arm_rise   <= arm_rise_next;
      hist_rearm <= rearm_next;
    end
  end

  // ==========================================================================
  // Tap command
  // ==========================================================================

  // A command written while one is pending is ignored, which keeps the
  // operation and set stable for the equalizer. Operation 3 is reserved and
  // never starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_req <= 1'b0;
      tap_op  <= 2'd0;
      tap_set <= 3'd0;
    end else if (tap_write && !tap_pending) begin
      tap_op  <= rb_wdata[9:8];
      tap_set <= rb_wdata[2:0];
      tap_req <= rb_wdata[12] & (rb_wdata[9:8] != 2'd3);
    end else if (tap_busy) begin
      tap_req <= 1'b0;
    end
  end

  // ==========================================================================
  // Drain counter and gate enables
  // ==========================================================================

  assign sample_armed = in_valid & cfg_arm;
  assign active       = (drain_count != 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 7'd0;
    end else if (sample_armed) begin
      drain_count <= 7'(DRAIN_CYCLES);
    end else if (active) begin
      drain_count <= drain_count - 7'd1;
    end
  end

  // The units that take arm_rise or hist_rearm also open for the cycle of
  // that strobe, because an idle channel has their gates closed. Every gate
  // is open during reset: simulation evaluates an asynchronous reset only on
  // its own edge or on a clock edge, so the units behind the gates then start
  // from their reset values whatever their power-up state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_input     <= 1'b1;
      en_timing    <= 1'b1;
      en_eq_filter <= 1'b1;
      en_eq_update <= 1'b1;
      en_carrier   <= 1'b1;
      en_measure   <= 1'b1;
      en_history   <= 1'b1;
    end else begin
      en_input     <= cfg_arm | active | arm_rise_next;
      en_timing    <= sample_armed | active;
      en_eq_filter <= sample_armed | active | tap_pending;
      en_eq_update <= ((sample_armed | active) & cfg_adapt) | tap_pending;
      en_carrier   <= sample_armed | active;
      en_measure   <= sample_armed | active | arm_rise_next;
      en_history   <= sample_armed | active | arm_rise_next | rearm_next;
    end
  end

  // ==========================================================================
  // Status and counters
  // ==========================================================================

  // A dropped sample wins over a clear in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag <= 1'b0;
    end else if (smp_dropped) begin
      overrun_flag <= 1'b1;
    end else if (arm_rise_next || (status_write && rb_wdata[1])) begin
      overrun_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= 32'd0;
      sample_count <= 24'd0;
    end else if (arm_rise_next) begin
      symbol_count <= 32'd0;
      sample_count <= 24'd0;
    end else begin
      symbol_count <= symbol_count + {31'b0, meas_valid};
      sample_count <= sample_count + {23'b0, smp_valid};
    end
  end

  // ==========================================================================
  // Read back
  // ==========================================================================

  always_comb begin
    register_hit = block_selected;
    read_value   = 32'h0000_0000;

    case (rb_addr[7:0])
      ADDR_CONTROL:      read_value = {26'b0, cfg_freeze_enable, cfg_hist_enable, cfg_mod, cfg_adapt, cfg_arm};
      ADDR_TAP_COMMAND:  read_value = {15'b0, tap_pending, 6'b0, tap_op, 5'b0, tap_set};
      ADDR_TIMING_GAIN:  read_value = {20'b0, cfg_tim_ki, 4'b0, cfg_tim_kp};
      ADDR_CARRIER_GAIN: read_value = {20'b0, cfg_car_ki, 4'b0, cfg_car_kp};
      ADDR_EQ_STEP:      read_value = {27'b0, cfg_mu_shift};
      ADDR_AVG_LIMIT:    read_value = {16'b0, cfg_avg_limit};
      ADDR_MAG_LIMIT:    read_value = {17'b0, cfg_mag_limit};
      ADDR_REGION_MASK:  read_value = {16'b0, cfg_region_mask};
      ADDR_BURST_LENGTH: read_value = {24'b0, cfg_burst_len};
      ADDR_TRIGGER_MASK: read_value = {24'b0, cfg_trig_mask};
      ADDR_HISTORY:      read_value = {23'b0, cfg_hist_post};
      ADDR_STATUS:       read_value = {28'b0, active, tap_pending, overrun_flag, frozen};
      ADDR_SYMBOL_COUNT: read_value = symbol_count;
      ADDR_SAMPLE_COUNT: read_value = {8'b0, sample_count};
      default:           register_hit = 1'b0;
    endcase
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
