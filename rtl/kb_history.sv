// ============================================================================
// kb_history.sv
// History bank writes and freeze after a trigger event
// ============================================================================

module kb_history (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic [23:0] smp_index,

  input  logic        int_valid,
  input  logic        int_ontime,
  input  logic [15:0] int_i,
  input  logic [15:0] int_q,
  input  logic [23:0] int_sample_index,

  input  logic        sym_valid,
  input  logic [15:0] sym_i,
  input  logic [15:0] sym_q,

  input  logic        meas_valid,
  input  logic [31:0] meas_word,
  input  logic [31:0] meas_index,

  input  logic        hist_event,
  input  logic [31:0] hist_event_index,

  input  logic        cfg_hist_enable,
  input  logic [8:0]  cfg_hist_post,
  input  logic        cfg_freeze_enable,
  input  logic        hist_rearm,
  input  logic        arm_rise,

  output logic        raw0_en,
  output logic [8:0]  raw0_addr,
  output logic [31:0] raw0_wdata,
  output logic        raw1_en,
  output logic [8:0]  raw1_addr,
  output logic [31:0] raw1_wdata,
  output logic        interp_en,
  output logic [8:0]  interp_addr,
  output logic [31:0] interp_wdata,
  output logic        equalized_en,
  output logic [8:0]  equalized_addr,
  output logic [31:0] equalized_wdata,
  output logic        measure_en,
  output logic [8:0]  measure_addr,
  output logic [31:0] measure_wdata,

  output logic        frozen
);

  localparam logic [8:0] POST_MINIMUM = 9'd4;

  logic [8:0]  post;

  logic        ontime;
  logic [31:0] interp_count;
  logic [31:0] equalized_count;

  logic        triggered;
  logic        held;
  logic        complete;
  logic [31:0] freeze_index;

  logic        raw_limit_set;
  logic        raw_stopped;
  logic [23:0] raw_last;

  logic        raw_allowed;
  logic        interp_allowed;
  logic        equalized_allowed;
  logic        measure_allowed;

  logic        raw_write;
  logic [8:0]  raw_addr;
  logic [31:0] raw_wdata;

  // ==========================================================================
  // Symbol numbering
  // ==========================================================================

  assign ontime = int_valid & int_ontime;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_count    <= 32'd0;
      equalized_count <= 32'd0;
    end else if (arm_rise) begin
      interp_count    <= 32'd0;
      equalized_count <= 32'd0;
    end else begin
      interp_count    <= interp_count + {31'b0, ontime};
      equalized_count <= equalized_count + {31'b0, sym_valid};
    end
  end

  // ==========================================================================
  // Freeze
  // ==========================================================================

  assign post = (cfg_hist_post < POST_MINIMUM) ? POST_MINIMUM : cfg_hist_post;

  // A freeze that is still filling at an arm rise is held as it stands,
  // because the symbol numbers restart there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triggered    <= 1'b0;
      held         <= 1'b0;
      complete     <= 1'b0;
      freeze_index <= 32'd0;
    end else if (hist_rearm) begin
      triggered <= 1'b0;
      held      <= 1'b0;
      complete  <= 1'b0;
    end else if (!triggered) begin
      if (hist_event && cfg_freeze_enable) begin
        triggered    <= 1'b1;
        freeze_index <= hist_event_index + {23'b0, post};
      end
    end else begin
      if (arm_rise) begin
        held <= 1'b1;
      end

      if (meas_valid && (meas_index >= freeze_index)) begin
        complete <= 1'b1;
      end
    end
  end

  assign frozen = triggered & (held | complete);

  // Raw recording ends with the sample after the newest one in the window of
  // symbol freeze_index. That sample is recorded whether it arrives before or
  // after the symbol's interpolant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_limit_set <= 1'b0;
      raw_stopped   <= 1'b0;
      raw_last      <= 24'd0;
    end else if (hist_rearm) begin
      raw_limit_set <= 1'b0;
      raw_stopped   <= 1'b0;
    end else if (triggered) begin
      if (ontime && !raw_limit_set && (interp_count == freeze_index)) begin
        raw_limit_set <= 1'b1;
        raw_last      <= int_sample_index + 24'd1;
      end

      if (smp_valid && raw_limit_set) begin
        raw_stopped <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Write permission
  // ==========================================================================

  assign raw_allowed       = cfg_hist_enable
                           & ~(triggered & (held | raw_stopped))
                           & ~(triggered & raw_limit_set & (smp_index != raw_last));
  assign interp_allowed    = cfg_hist_enable & ~(triggered & (held | (interp_count > freeze_index)));
  assign equalized_allowed = cfg_hist_enable & ~(triggered & (held | (equalized_count > freeze_index)));
  assign measure_allowed   = cfg_hist_enable & ~(triggered & (held | (meas_index > freeze_index)));

  // ==========================================================================
  // Bank writes
  // ==========================================================================

  assign raw_write = smp_valid & raw_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw0_en   <= 1'b0;
      raw1_en   <= 1'b0;
      raw_addr  <= 9'd0;
      raw_wdata <= 32'd0;
    end else begin
      raw0_en <= raw_write & ~smp_index[0];
      raw1_en <= raw_write & smp_index[0];

      if (smp_valid) begin
        raw_addr  <= smp_index[9:1];
        raw_wdata <= {smp_i, smp_q};
      end
    end
  end

  assign raw0_addr  = raw_addr;
  assign raw0_wdata = raw_wdata;
  assign raw1_addr  = raw_addr;
  assign raw1_wdata = raw_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_en       <= 1'b0;
      interp_addr     <= 9'd0;
      interp_wdata    <= 32'd0;
      equalized_en    <= 1'b0;
      equalized_addr  <= 9'd0;
      equalized_wdata <= 32'd0;
      measure_en      <= 1'b0;
      measure_addr    <= 9'd0;
      measure_wdata   <= 32'd0;
    end else begin
      interp_en    <= ontime & interp_allowed;
      equalized_en <= sym_valid & equalized_allowed;
      measure_en   <= meas_valid & measure_allowed;

      if (ontime) begin
        interp_addr  <= interp_count[8:0];
        interp_wdata <= {int_i, int_q};
      end

      if (sym_valid) begin
        equalized_addr  <= equalized_count[8:0];
        equalized_wdata <= {sym_i, sym_q};
      end

      if (meas_valid) begin
        measure_addr  <= meas_index[8:0];
        measure_wdata <= meas_word;
      end
    end
  end

endmodule
