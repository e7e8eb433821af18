// =============================================================================
// kb_equalizer.sv - fractionally spaced complex LMS equalizer
// =============================================================================

module kb_equalizer #(
  parameter int EQ_TAPS = 24
) (
  input  logic               clk_filter,
  input  logic               clk_update,
  input  logic               rst_n,

  input  logic               int_valid,
  input  logic signed [15:0] int_i,
  input  logic signed [15:0] int_q,
  input  logic               int_ontime,
  input  logic               int_next_stuffed,
  input  logic               int_overrun,

  input  logic               err_valid,
  input  logic signed [15:0] err_i,
  input  logic signed [15:0] err_q,

  input  logic               cfg_adapt,
  input  logic        [4:0]  cfg_mu_shift,

  input  logic               tap_req,
  input  logic        [1:0]  tap_op,
  input  logic        [2:0]  tap_set,
  input  logic        [31:0] ts_rdata,

  output logic               eq_valid,
  output logic signed [15:0] eq_i,
  output logic signed [15:0] eq_q,
  output logic               eq_overrun,
  output logic               tap_busy,
  output logic               ts_en,
  output logic               ts_we,
  output logic        [7:0]  ts_addr,
  output logic        [31:0] ts_wdata
);

  localparam int LMS_DELAY   = 3;
  localparam int LINE_LENGTH = EQ_TAPS + 2 * LMS_DELAY + 1;
  localparam int CENTER      = 2 * (EQ_TAPS / 4);
  localparam int GROUP_TAPS  = 6;
  localparam int GROUPS      = (EQ_TAPS + GROUP_TAPS - 1) / GROUP_TAPS;
  localparam int FIFO_DEPTH  = 4;

  localparam logic [1:0] OP_SAVE    = 2'd0;
  localparam logic [1:0] OP_RESTORE = 2'd1;
  localparam logic [1:0] OP_RESET   = 2'd2;

  localparam logic [1:0] B_TAP_I = 2'd0;
  localparam logic [1:0] B_TAP_Q = 2'd1;
  localparam logic [1:0] B_ERROR = 2'd2;

  localparam logic [2:0] LOAD_HOLD      = 3'd0;
  localparam logic [2:0] LOAD_NEW_Q     = 3'd1;
  localparam logic [2:0] LOAD_LINE_I    = 3'd2;
  localparam logic [2:0] LOAD_SHIFTED_I = 3'd3;
  localparam logic [2:0] LOAD_SLOT      = 3'd4;

  localparam logic signed [23:0] TAP_ONE = 24'sh400000;

  // -------------------------------------------------------------------------
  // Arithmetic helpers
  // -------------------------------------------------------------------------

  function automatic logic signed [15:0] round_to_output(input logic signed [39:0] sum);
    logic signed [39:0] rounded;
    rounded = (sum + 40'sd32768) >>> 16;
    if (rounded > 40'sd32767) begin
      return 16'sh7fff;
    end
    if (rounded < -40'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  // A step beyond 25 bits saturates the tap whatever the tap was, so limiting
  // it there keeps the tap update exact and the adder short.
  function automatic logic signed [24:0] clamp_step(input logic signed [32:0] value);
    if (value > 33'sd16777215) begin
      return 25'sh0ffffff;
    end
    if (value < -33'sd16777216) begin
      return 25'sh1000000;
    end
    return value[24:0];
  endfunction

  function automatic logic signed [23:0] add_step(input logic signed [23:0] tap,
                                                  input logic signed [24:0] step);
    logic signed [25:0] sum;
    sum = 26'(tap) + 26'(step);
    if (sum > 26'sd8388607) begin
      return 24'sh7fffff;
    end
    if (sum < -26'sd8388608) begin
      return 24'sh800000;
    end
    return sum[23:0];
  endfunction

  // -------------------------------------------------------------------------
  // Interpolant arrival and filter steps
  // -------------------------------------------------------------------------

  logic       arrive_ontime;
  logic       arrive_mid;
  logic [3:1] filter_step;
  logic       filter_busy;
  logic       filter_next;
  logic       arrived_last;

  assign arrive_ontime = int_valid & int_ontime;
  assign arrive_mid    = int_valid & ~int_ontime;
  assign filter_busy   = arrive_ontime | (|filter_step);
  assign filter_next   = arrive_ontime | filter_step[1] | filter_step[2];

  always_ff @(posedge clk_filter or negedge rst_n) begin
    if (!rst_n) begin
      filter_step  <= '0;
      arrived_last <= 1'b0;
    end else begin
      filter_step  <= {filter_step[2:1], arrive_ontime};
      arrived_last <= int_valid;
    end
  end

  // -------------------------------------------------------------------------
  // Delay line
  // -------------------------------------------------------------------------

  logic signed [15:0] line_i [LINE_LENGTH];
  logic signed [15:0] line_q [LINE_LENGTH];

  always_ff @(posedge clk_filter or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < LINE_LENGTH; j++) begin
        line_i[j] <= '0;
        line_q[j] <= '0;
      end
    end else if (int_valid) begin
      line_i[0] <= int_i;
      line_q[0] <= int_q;
      for (int j = 1; j < LINE_LENGTH; j++) begin
        line_i[j] <= line_i[j-1];
        line_q[j] <= line_q[j-1];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Error queue
  // -------------------------------------------------------------------------

  // The queue starts with LMS_DELAY zero errors, so the update slot of symbol n
  // always finds the error of symbol n - LMS_DELAY at its head.
  logic signed [15:0] error_fifo_i [FIFO_DEPTH];
  logic signed [15:0] error_fifo_q [FIFO_DEPTH];
  logic        [2:0]  error_count;
  logic        [2:0]  error_fill;
  logic               error_pop;

  assign error_fill = error_pop ? error_count - 3'd1 : error_count;

  always_ff @(posedge clk_filter or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < FIFO_DEPTH; j++) begin
        error_fifo_i[j] <= '0;
        error_fifo_q[j] <= '0;
      end
      error_count <= 3'(LMS_DELAY);
    end else begin
      for (int j = 0; j < FIFO_DEPTH; j++) begin
        if (err_valid && 3'(j) == error_fill) begin
          error_fifo_i[j] <= err_i;
          error_fifo_q[j] <= err_q;
        end else if (error_pop && j < FIFO_DEPTH - 1) begin
          error_fifo_i[j] <= error_fifo_i[j+1];
          error_fifo_q[j] <= error_fifo_q[j+1];
        end
      end
      error_count <= error_fill + 3'(err_valid);
    end
  end

  // -------------------------------------------------------------------------
  // Update slot sequencer
  // -------------------------------------------------------------------------

  // The current slot is the update due at the mid interpolant after its
  // symbol. Its first product may be issued before that mid arrives, since it
  // only fills the pair register; the other three follow the mid, so the
  // second and fourth products can write the taps in the cycle they appear.
  // slot_position counts interpolants since the on-time interpolant of the
  // previous symbol and selects where the slot's data vector sits in the line.
  logic [2:0] slot_count;
  logic [1:0] slot_position;
  logic       slot_kept;
  logic       slot_enabled;

  logic       tap_start;
  logic       skip_now;
  logic       keep_now;
  logic       abort_now;
  logic       slot_open;
  logic       slot_allowed;
  logic       issue_slot;
  logic       issue_next;
  logic       advance;
  logic [2:0] count_issued;
  logic [2:0] count_next;
  logic [2:0] position_sum;
  logic [2:0] position_next;
  logic       enabled_next;
  logic       load_open;
  logic       load_slot;

  assign skip_now     = arrive_mid & (int_next_stuffed | ~cfg_adapt | tap_busy | tap_start | ~slot_enabled);
  assign keep_now     = arrive_mid & ~skip_now;
  assign abort_now    = arrive_ontime & (slot_position == 2'd3);
  assign slot_open    = cfg_adapt & slot_enabled & (slot_count != 3'd4) & slot_position[1] & (error_count != 3'd0);
  assign slot_allowed = (slot_count == 3'd0) | (slot_kept & ~tap_busy);
  assign issue_slot   = ~filter_busy & ~skip_now & slot_open & slot_allowed;
  assign issue_next   = skip_now & cfg_adapt & ~filter_busy & (error_count >= 3'd2);
  assign count_issued = slot_count + 3'(issue_slot);
  assign advance      = skip_now | abort_now | ((slot_kept | keep_now) & (count_issued == 3'd4));
  assign error_pop    = advance & (error_count != 3'd0);

  assign position_sum  = 3'(slot_position) + 3'(int_valid);
  assign position_next = advance ? position_sum - 3'd2 : position_sum;
  assign count_next    = advance ? 3'(issue_next) : count_issued;
  assign enabled_next  = advance ? cfg_adapt : slot_enabled & cfg_adapt;
  assign load_open     = ~filter_next & cfg_adapt & enabled_next & (count_next != 3'd4) & position_next[1] & ~advance;
  assign load_slot     = load_open & ((count_next == 3'd0) | slot_kept | keep_now);

  always_ff @(posedge clk_filter or negedge rst_n) begin
    if (!rst_n) begin
      slot_count    <= 3'd0;
      slot_position <= 2'd1;
      slot_kept     <= 1'b0;
      slot_enabled  <= 1'b1;
    end else begin
      slot_count    <= count_next;
      slot_position <= position_next[1:0];
      slot_kept     <= ~advance & (slot_kept | keep_now);
      slot_enabled  <= enabled_next;
    end
  end

  // -------------------------------------------------------------------------
  // Tap commits
  // -------------------------------------------------------------------------

  logic       product_update;
  logic [1:0] product_index;
  logic       commit_i;
  logic       commit_q;

  assign commit_i = product_update & (product_index == 2'd1) & cfg_adapt & ~abort_now;
  assign commit_q = product_update & (product_index == 2'd3) & cfg_adapt & ~abort_now;

  // -------------------------------------------------------------------------
  // Shared operand selection
  // -------------------------------------------------------------------------

  logic        [2:0]  load_select;
  logic               load_seventh;
  logic               load_imaginary;
  logic        [1:0]  b_select;
  logic signed [15:0] error_source_i;
  logic signed [15:0] error_source_q;
  logic        [1:0]  update_index;
  logic signed [17:0] error_operand;

  assign load_seventh   = slot_position == 2'd3;
  assign load_imaginary = count_next[0];

  always_comb begin
    if (arrive_ontime) begin
      load_select = LOAD_NEW_Q;
    end else if (filter_step[1]) begin
      load_select = LOAD_HOLD;
    end else if (filter_step[2]) begin
      load_select = arrived_last ? LOAD_SHIFTED_I : LOAD_LINE_I;
    end else if (load_slot) begin
      load_select = LOAD_SLOT;
    end else begin
      load_select = LOAD_HOLD;
    end
  end

  always_comb begin
    if (arrive_ontime || filter_step[1]) begin
      b_select = B_TAP_I;
    end else if (filter_step[2] || filter_step[3]) begin
      b_select = B_TAP_Q;
    end else if (issue_slot || issue_next) begin
      b_select = B_ERROR;
    end else begin
      b_select = B_TAP_Q;
    end
  end

  assign error_source_i = issue_next ? error_fifo_i[1] : error_fifo_i[0];
  assign error_source_q = issue_next ? error_fifo_q[1] : error_fifo_q[0];
  assign update_index   = issue_next ? 2'd0 : slot_count[1:0];

  always_comb begin
    case (update_index)
      2'd0:    error_operand = 18'(error_source_i);
      2'd3:    error_operand = -18'(error_source_i);
      default: error_operand = 18'(error_source_q);
    endcase
  end

  // -------------------------------------------------------------------------
  // Product tags
  // -------------------------------------------------------------------------

  logic       product_filter;
  logic [1:0] product_layer;

  always_ff @(posedge clk_filter or negedge rst_n) begin
    if (!rst_n) begin
      product_filter <= 1'b0;
      product_layer  <= 2'd0;
      product_update <= 1'b0;
      product_index  <= 2'd0;
    end else begin
      product_filter <= filter_busy;
      product_layer  <= {filter_step[2] | filter_step[3], filter_step[1] | filter_step[3]};
      product_update <= issue_slot | issue_next;
      product_index  <= update_index;
    end
  end

  // -------------------------------------------------------------------------
  // Taps
  // -------------------------------------------------------------------------

  logic signed [23:0] tap_i    [EQ_TAPS];
  logic signed [23:0] tap_q    [EQ_TAPS];
  logic signed [33:0] product  [EQ_TAPS];

  logic               tap_clear;
  logic               restore_write;
  logic        [4:0]  restore_index;

  for (genvar k = 0; k < EQ_TAPS; k++) begin : g_tap

    logic signed [15:0] previous_i;
    logic signed [15:0] previous_q;
    logic signed [15:0] slot_i;
    logic signed [15:0] slot_q;
    logic signed [15:0] operand_hold;
    logic signed [15:0] operand_a;
    logic signed [17:0] operand_b;
    logic signed [31:0] product_low;
    logic signed [31:0] pair_first;
    logic signed [32:0] pair_sum;
    logic signed [32:0] pair_shifted;
    logic signed [24:0] pair_step;
    logic signed [23:0] tap_old;
    logic signed [23:0] tap_new;
    logic               restore_here;

    localparam logic signed [23:0] TAP_INITIAL = (k == CENTER) ? TAP_ONE : 24'sd0;

    if (k == 0) begin : g_newest
      assign previous_i = int_i;
      assign previous_q = int_q;
    end else begin : g_older
      assign previous_i = line_i[k-1];
      assign previous_q = line_q[k-1];
    end

    assign slot_i = load_seventh ? line_i[k+7] : line_i[k+6];
    assign slot_q = load_seventh ? line_q[k+7] : line_q[k+6];

    // operand registers
    always_ff @(posedge clk_filter or negedge rst_n) begin
      if (!rst_n) begin
        operand_hold <= '0;
      end else begin
        case (load_select)
          LOAD_NEW_Q:     operand_hold <= previous_q;
          LOAD_LINE_I:    operand_hold <= line_i[k];
          LOAD_SHIFTED_I: operand_hold <= line_i[k+1];
          LOAD_SLOT:      operand_hold <= load_imaginary ? slot_q : slot_i;
          default:        operand_hold <= operand_hold;
        endcase
      end
    end

    // The first filter product takes the new interpolant straight from the
    // input, and the first product of a slot started at a skipped mid takes
    // its data from the line, so neither waits a cycle for the operand register.
    assign operand_a = arrive_ontime ? previous_i : issue_next ? line_i[k+4] : operand_hold;

    always_comb begin
      case (b_select)
        B_TAP_I: operand_b = tap_i[k][23:6];
        B_TAP_Q: operand_b = tap_q[k][23:6];
        default: operand_b = error_operand;
      endcase
    end

    // multiplier
    always_ff @(posedge clk_filter or negedge rst_n) begin
      if (!rst_n) begin
        product[k] <= '0;
      end else begin
        product[k] <= operand_a * operand_b;
      end
    end

    // update sums
    assign product_low  = product[k][31:0];
    assign pair_sum     = 33'(pair_first) + 33'(product_low);
    assign pair_shifted = pair_sum >>> cfg_mu_shift;
    assign pair_step    = clamp_step(pair_shifted);
    assign tap_old      = product_index[1] ? tap_q[k] : tap_i[k];
    assign tap_new      = add_step(tap_old, pair_step);

    always_ff @(posedge clk_update or negedge rst_n) begin
      if (!rst_n) begin
        pair_first <= '0;
      end else if (product_update && !product_index[0]) begin
        pair_first <= product_low;
      end
    end

    // tap registers
    assign restore_here = restore_write & (restore_index == 5'(k));

    always_ff @(posedge clk_update or negedge rst_n) begin
      if (!rst_n) begin
        tap_i[k] <= TAP_INITIAL;
        tap_q[k] <= '0;
      end else if (tap_clear) begin
        tap_i[k] <= TAP_INITIAL;
        tap_q[k] <= '0;
      end else if (restore_here) begin
        tap_i[k] <= {ts_rdata[31:16], 8'd0};
        tap_q[k] <= {ts_rdata[15:0], 8'd0};
      end else begin
        if (commit_i) begin
          tap_i[k] <= tap_new;
        end
        if (commit_q) begin
          tap_q[k] <= tap_new;
        end
      end
    end

  end

  // -------------------------------------------------------------------------
  // Filter sums
  // -------------------------------------------------------------------------

  logic signed [39:0] group_next [GROUPS];
  logic signed [39:0] group_sum  [GROUPS];
  logic signed [39:0] total;
  logic signed [39:0] sum_i;
  logic signed [39:0] sum_q;
  logic               group_filter;
  logic        [1:0]  group_layer;
  logic        [5:1]  overrun_pipe;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_next[g] = '0;
      for (int k = g * GROUP_TAPS; k < (g + 1) * GROUP_TAPS; k++) begin
        if (k < EQ_TAPS) begin
          group_next[g] = group_next[g] + 40'(product[k]);
        end
      end
    end
  end

  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + group_sum[g];
    end
  end

  always_ff @(posedge clk_filter or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_sum[g] <= '0;
      end
      group_filter <= 1'b0;
      group_layer  <= 2'd0;
      overrun_pipe <= '0;
    end else begin
      group_sum    <= group_next;
      group_filter <= product_filter;
      group_layer  <= product_layer;
      overrun_pipe <= {overrun_pipe[4:1], arrive_ontime & int_overrun};
    end
  end

  // Layers 0 and 2 form the real sum, layers 1 and 3 the imaginary sum.
  always_ff @(posedge clk_filter or negedge rst_n) begin
    if (!rst_n) begin
      sum_i      <= '0;
      sum_q      <= '0;
      eq_valid   <= 1'b0;
      eq_i       <= '0;
      eq_q       <= '0;
      eq_overrun <= 1'b0;
    end else begin
      eq_valid <= group_filter & (group_layer == 2'd3);
      if (group_filter) begin
        case (group_layer)
          2'd0: sum_i <= total;
          2'd1: sum_q <= total;
          2'd2: sum_i <= sum_i - total;
          2'd3: begin
            eq_i       <= round_to_output(sum_i);
            eq_q       <= round_to_output(sum_q + total);
            eq_overrun <= overrun_pipe[5];
          end
        endcase
      end
    end
  end

  // -------------------------------------------------------------------------
  // Tap store sequencer
  // -------------------------------------------------------------------------

  logic        tap_taken;
  logic        tap_issue;
  logic [1:0]  tap_kind;
  logic [2:0]  tap_bank;
  logic [4:0]  tap_index;
  logic        tap_last;
  logic [3:1]  read_valid;
  logic [4:0]  read_index [3:1];
  logic [31:0] save_word;

  // A request is taken once. It waits for the commits of a resolved slot, so a
  // save or restore never meets a tap update, unless that slot has no error
  // to work with, which would otherwise hold the request for ever.
  assign tap_start     = tap_req & ~tap_busy & ~tap_taken & ~(slot_kept & (error_count != 3'd0))
                         & ~(product_update & product_index[0]);
  assign tap_last      = tap_index == 5'(EQ_TAPS - 1);
  assign restore_write = read_valid[3];
  assign restore_index = read_index[3];

  always_comb begin
    save_word = '0;
    for (int k = 0; k < EQ_TAPS; k++) begin
      if (tap_index == 5'(k)) begin
        save_word = {tap_i[k][23:8], tap_q[k][23:8]};
      end
    end
  end

  always_ff @(posedge clk_filter or negedge rst_n) begin
    if (!rst_n) begin
      tap_busy   <= 1'b0;
      tap_taken  <= 1'b0;
      tap_issue  <= 1'b0;
      tap_clear  <= 1'b0;
      tap_kind   <= OP_SAVE;
      tap_bank   <= '0;
      tap_index  <= '0;
      read_valid <= '0;
      read_index <= '{default: '0};
      ts_en      <= 1'b0;
      ts_we      <= 1'b0;
      ts_addr    <= '0;
      ts_wdata   <= '0;
    end else begin
      tap_busy   <= tap_start | (tap_busy & (tap_issue | tap_clear | ts_en | read_valid[1] | read_valid[2]));
      tap_taken  <= tap_req & (tap_taken | tap_start);
      tap_clear  <= tap_start & (tap_op == OP_RESET);
      read_valid <= {read_valid[2:1], tap_issue & (tap_kind == OP_RESTORE)};
      read_index <= '{read_index[2], read_index[1], tap_index};
      ts_en      <= tap_issue;
      if (tap_start) begin
        tap_kind  <= tap_op;
        tap_bank  <= tap_set;
        tap_index <= '0;
        tap_issue <= (tap_op == OP_SAVE) | (tap_op == OP_RESTORE);
      end else if (tap_issue) begin
        tap_index <= tap_index + 5'd1;
        tap_issue <= ~tap_last;
        ts_we     <= tap_kind == OP_SAVE;
        ts_addr   <= {tap_bank, tap_index};
        ts_wdata  <= save_word;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Input conditions
  // -------------------------------------------------------------------------

  assert property (@(posedge clk_filter) disable iff (!rst_n) !(arrive_ontime && (|filter_step)));
  assert property (@(posedge clk_filter) disable iff (!rst_n) !(arrive_mid && slot_kept));
  assert property (@(posedge clk_filter) disable iff (!rst_n) !abort_now);
  assert property (@(posedge clk_filter) disable iff (!rst_n) !position_next[2]);
  assert property (@(posedge clk_filter) disable iff (!rst_n) !(err_valid && error_fill == 3'(FIFO_DEPTH)));

endmodule
