// ============================================================================
// kb_trigger.sv
// Event qualification, channel merge and event log
// ============================================================================

module kb_trigger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ch0_meas_valid,
  input  logic [7:0]  ch0_meas_cause,
  input  logic [31:0] ch0_meas_index,
  input  logic [7:0]  ch0_trig_mask,
  input  logic        ch0_armed,
  input  logic        ch1_meas_valid,
  input  logic [7:0]  ch1_meas_cause,
  input  logic [31:0] ch1_meas_index,
  input  logic [7:0]  ch1_trig_mask,
  input  logic        ch1_armed,

  output logic        trig_valid,
  output logic [40:0] trig_event,

  output logic        ch0_hist_event,
  output logic        ch1_hist_event,
  output logic [31:0] hist_event_index,

  output logic [31:0] event_count,
  output logic [7:0]  log_pointer,

  input  logic        host_req,
  input  logic        host_we,
  input  logic [8:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata,

  input  logic        bist_enable,
  input  logic        bist_sel,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic [31:0] bist_expect,
  input  logic        bist_clear,
  output logic        bist_error,
  output logic [8:0]  bist_error_addr,
  output logic        bist_fail
);

  logic [7:0]  ch0_qualified;
  logic [7:0]  ch1_qualified;

  logic [1:0]  qual_valid;
  logic [40:0] qual_event [2];

  logic [1:0]  queue_valid;
  logic [40:0] queue_event [2];
  logic [1:0]  queue_valid_next;
  logic [40:0] queue_event_next [2];

  logic [1:0]  log_valid;
  logic [40:0] log_event [2];
  logic        log_push;
  logic        log_pop;
  logic        log_second_word;

  logic        log_en;
  logic [8:0]  log_addr;
  logic [31:0] log_wdata;

  logic        log_done;
  logic [31:0] log_rdata;

  // ==========================================================================
  // Qualification
  // ==========================================================================

  assign ch0_qualified = ch0_meas_cause & ch0_trig_mask;
  assign ch1_qualified = ch1_meas_cause & ch1_trig_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qual_valid    <= 2'b00;
      qual_event[0] <= 41'd0;
      qual_event[1] <= 41'd0;
    end else begin
      qual_valid[0] <= ch0_meas_valid & ch0_armed & (|ch0_qualified);
      qual_valid[1] <= ch1_meas_valid & ch1_armed & (|ch1_qualified);
      qual_event[0] <= {1'b0, ch0_qualified, ch0_meas_index};
      qual_event[1] <= {1'b1, ch1_qualified, ch1_meas_index};
    end
  end

  // ==========================================================================
  // Merge queue
  // ==========================================================================

  // The head leaves for the output register in every cycle that it is valid.
  // The second entry then moves up, followed by channel 0 and then channel 1
  // of this cycle.
  always_comb begin
    queue_valid_next    = 2'b00;
    queue_event_next[0] = queue_event[0];
    queue_event_next[1] = queue_event[1];

    if (queue_valid[1]) begin
      queue_valid_next    = {qual_valid[0] | qual_valid[1], 1'b1};
      queue_event_next[0] = queue_event[1];
      queue_event_next[1] = qual_valid[0] ? qual_event[0] : qual_event[1];
    end else if (qual_valid[0]) begin
      queue_valid_next    = {qual_valid[1], 1'b1};
      queue_event_next[0] = qual_event[0];
      queue_event_next[1] = qual_event[1];
    end else if (qual_valid[1]) begin
      queue_valid_next    = 2'b01;
      queue_event_next[0] = qual_event[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid    <= 2'b00;
      queue_event[0] <= 41'd0;
      queue_event[1] <= 41'd0;
    end else begin
      queue_valid    <= queue_valid_next;
      queue_event[0] <= queue_event_next[0];
      queue_event[1] <= queue_event_next[1];
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_valid <= 1'b0;
      trig_event <= 41'd0;
    end else begin
      trig_valid <= queue_valid[0];
      trig_event <= queue_event[0];
    end
  end

  // history freeze, one cycle ahead of the output port
  assign ch0_hist_event   = queue_valid[0] & ~queue_event[0][40];
  assign ch1_hist_event   = queue_valid[0] & queue_event[0][40];
  assign hist_event_index = queue_event[0][31:0];

  // ==========================================================================
  // Event log writer
  // ==========================================================================

  // Events wait here for their two log words. The merge emits at most one
  // event a cycle and the writer takes two cycles an event. Two entries hold
  // both channels triggering on neighbouring symbols, since a channel's
  // symbols are at least four cycles apart.
  assign log_push = trig_valid;
  assign log_pop  = log_valid[0] & log_second_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid    <= 2'b00;
      log_event[0] <= 41'd0;
      log_event[1] <= 41'd0;
    end else begin
      case ({log_push, log_pop})
        2'b10: begin
          if (log_valid[0]) begin
            log_valid[1] <= 1'b1;
            log_event[1] <= trig_event;
          end else begin
            log_valid[0] <= 1'b1;
            log_event[0] <= trig_event;
          end
        end
        2'b01: begin
          log_valid    <= {1'b0, log_valid[1]};
          log_event[0] <= log_event[1];
        end
        2'b11: begin
          if (log_valid[1]) begin
            log_event[0] <= log_event[1];
            log_event[1] <= trig_event;
          end else begin
            log_valid    <= 2'b01;
            log_event[0] <= trig_event;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The log address is taken from the count of completed events, because
  // events are written one after another.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_second_word <= 1'b0;
      log_en          <= 1'b0;
      log_addr        <= 9'd0;
      log_wdata       <= 32'd0;
      event_count     <= 32'd0;
    end else begin
      log_en <= log_valid[0];

      if (log_valid[0]) begin
        log_addr        <= {event_count[7:0], log_second_word};
        log_second_word <= ~log_second_word;

        if (log_second_word) begin
          log_wdata   <= {23'b0, log_event[0][40:32]};
          event_count <= event_count + 32'd1;
        end else begin
          log_wdata   <= log_event[0][31:0];
        end
      end
    end
  end

  assign log_pointer = event_count[7:0];

  // ==========================================================================
  // Event log memory
  // ==========================================================================

  kb_sram_512x32 u_event_log (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fn_en           (log_en),
    .fn_we           (1'b1),
    .fn_addr         (log_addr),
    .fn_wdata        (log_wdata),
    .fn_rdata        (),
    .host_req        (host_req),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_done       (log_done),
    .host_rdata      (log_rdata),
    .bist_enable     (bist_enable),
    .bist_sel        (bist_sel),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error),
    .bist_error_addr (bist_error_addr),
    .bist_fail       (bist_fail)
  );

  assign host_done  = log_done;
  assign host_rdata = log_done ? log_rdata : 32'h0000_0000;

endmodule
