// ============================================================================
// tb_carrier.sv : unit testbench for the carrier loop and measurement
// ============================================================================

module tb_carrier;

  localparam int STIMULUS_MAX = 65536;
  localparam int SYMBOL_MAX   = 32768;
  localparam int REPORT_MAX   = 10;

  localparam logic [3:0] OP_END    = 4'd0;
  localparam logic [3:0] OP_SYMBOL = 4'd1;
  localparam logic [3:0] OP_CONFIG = 4'd2;
  localparam logic [3:0] OP_RESET  = 4'd3;
  localparam logic [3:0] OP_ARM    = 4'd4;
  localparam logic [3:0] OP_TABLE  = 4'd5;

  // --------------------------------------------------------------------------
  // Clock, reset and stimulus signals
  // --------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        eq_valid        = 1'b0;
  logic [15:0] eq_i            = 16'd0;
  logic [15:0] eq_q            = 16'd0;
  logic        eq_overrun      = 1'b0;
  logic        arm_rise        = 1'b0;
  logic [1:0]  cfg_mod         = 2'd3;
  logic [3:0]  cfg_car_kp      = 4'd6;
  logic [3:0]  cfg_car_ki      = 4'd12;
  logic [15:0] cfg_avg_limit   = 16'hFFFF;
  logic [14:0] cfg_mag_limit   = 15'h7FFF;
  logic [15:0] cfg_region_mask = 16'd0;
  logic [7:0]  cfg_burst_len   = 8'd0;

  logic        sym_valid;
  logic [15:0] sym_i;
  logic [15:0] sym_q;
  logic [15:0] dec_i;
  logic [15:0] dec_q;
  logic [7:0]  sym_point;
  logic        sym_overrun;
  logic        table_sel;
  logic [7:0]  table_addr;
  logic        err_valid;
  logic [15:0] err_i;
  logic [15:0] err_q;
  logic        lt_en;
  logic        lt_sel;
  logic [7:0]  lt_addr;
  logic [15:0] lt_rdata;
  logic        meas_valid;
  logic [7:0]  meas_cause;
  logic [31:0] meas_index;
  logic [31:0] meas_word;

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  kb_carrier_loop u_carrier (
    .clk         (clk),
    .rst_n       (rst_n),
    .eq_valid    (eq_valid),
    .eq_i        (eq_i),
    .eq_q        (eq_q),
    .eq_overrun  (eq_overrun),
    .cfg_mod     (cfg_mod),
    .cfg_car_kp  (cfg_car_kp),
    .cfg_car_ki  (cfg_car_ki),
    .sym_valid   (sym_valid),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .dec_i       (dec_i),
    .dec_q       (dec_q),
    .sym_point   (sym_point),
    .sym_overrun (sym_overrun),
    .table_sel   (table_sel),
    .table_addr  (table_addr),
    .err_valid   (err_valid),
    .err_i       (err_i),
    .err_q       (err_q)
  );

  kb_measure u_measure (
    .clk             (clk),
    .rst_n           (rst_n),
    .sym_valid       (sym_valid),
    .sym_i           (sym_i),
    .sym_q           (sym_q),
    .dec_i           (dec_i),
    .dec_q           (dec_q),
    .sym_point       (sym_point),
    .sym_overrun     (sym_overrun),
    .table_sel       (table_sel),
    .table_addr      (table_addr),
    .arm_rise        (arm_rise),
    .cfg_avg_limit   (cfg_avg_limit),
    .cfg_mag_limit   (cfg_mag_limit),
    .cfg_region_mask (cfg_region_mask),
    .cfg_burst_len   (cfg_burst_len),
    .lt_en           (lt_en),
    .lt_sel          (lt_sel),
    .lt_addr         (lt_addr),
    .lt_rdata        (lt_rdata),
    .meas_valid      (meas_valid),
    .meas_cause      (meas_cause),
    .meas_index      (meas_index),
    .meas_word       (meas_word)
  );

  // --------------------------------------------------------------------------
  // Limit table memory
  // --------------------------------------------------------------------------

  // Read data appears in the second cycle after the enable and is random in
  // every other cycle, so a read taken in the wrong cycle shows. As in the
  // wrapper, lt_sel selects the functional side and lt_en enables the read.
  logic [15:0] limit_table [0:255];
  logic        table_enable_q;
  logic [7:0]  table_address_q;

  always @(posedge clk) begin
    table_enable_q  <= lt_en && lt_sel;
    table_address_q <= lt_addr;
    lt_rdata        <= table_enable_q ? limit_table[table_address_q] : 16'($urandom());
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [95:0] stimulus       [0:STIMULUS_MAX-1];
  logic [79:0] expect_symbol  [0:SYMBOL_MAX-1];
  logic [31:0] expect_error   [0:SYMBOL_MAX-1];
  logic [71:0] expect_measure [0:SYMBOL_MAX-1];
  logic [31:0] counts         [0:1];
  string       directory;

  int unsigned cycle;
  int unsigned strobe_cycle [0:SYMBOL_MAX-1];
  int unsigned sent;
  int unsigned arm_cycle;

  int unsigned passed        = 0;
  int unsigned failed        = 0;
  int unsigned reported      = 0;
  int unsigned symbols_seen  = 0;
  int unsigned errors_seen   = 0;
  int unsigned measures_seen = 0;
  int unsigned table_reads   = 0;
  logic [7:0]  causes_seen   = 8'd0;
  int unsigned spacing_four  = 0;
  int unsigned spacing_ten   = 0;
  int unsigned pop_and_push  = 0;
  int unsigned push_to_empty = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (reported < REPORT_MAX) begin
        $display("MISMATCH cycle %0d: %s", cycle, message);
      end
      reported++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    eq_valid = 1'b0;
    arm_rise = (cycle == arm_cycle);
  endtask

  logic [95:0] line;
  logic [3:0]  op;
  logic [7:0]  gap;
  int unsigned stimulus_count;
  int unsigned symbol_count;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("tb_carrier: +vectors=DIRECTORY is missing");
      $display("0 passed, 1 failed");
      $finish;
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/expect_symbol.hex"}, expect_symbol);
    $readmemh({directory, "/expect_error.hex"}, expect_error);
    $readmemh({directory, "/expect_measure.hex"}, expect_measure);
    $readmemh({directory, "/counts.hex"}, counts);
    stimulus_count = counts[0];
    symbol_count   = counts[1];
    cycle          = 0;
    sent           = 0;
    arm_cycle      = 0;

    for (int index = 0; index < stimulus_count; index++) begin
      line = stimulus[index];
      op   = line[95:92];
      gap  = line[87:80];
      for (int wait_cycle = 1; wait_cycle < gap; wait_cycle++) begin
        next_cycle();
      end
      next_cycle();

      case (op)
        OP_SYMBOL : begin
          eq_valid           = 1'b1;
          eq_i               = line[31:16];
          eq_q               = line[15:0];
          eq_overrun         = line[32];
          strobe_cycle[sent] = cycle;
          if (sent >= 1 && cycle - strobe_cycle[sent - 1] == 4) begin
            spacing_four++;
          end
          if (sent >= 2 && cycle - strobe_cycle[sent - 2] == 10) begin
            spacing_ten++;
          end
          sent++;
          if (line[33]) begin
            arm_cycle = cycle + 3;
          end
        end
        OP_CONFIG : begin
          cfg_mod         = line[81:80];
          cfg_car_kp      = line[79:76];
          cfg_car_ki      = line[75:72];
          cfg_avg_limit   = line[71:56];
          cfg_mag_limit   = line[54:40];
          cfg_region_mask = line[39:24];
          cfg_burst_len   = line[23:16];
        end
        OP_RESET : begin
          rst_n = 1'b0;
          next_cycle();
          next_cycle();
          rst_n = 1'b1;
        end
        OP_ARM : begin
          arm_rise = 1'b1;
        end
        OP_TABLE : begin
          limit_table[line[31:24]] = line[15:0];
        end
        default : begin
        end
      endcase

      if (op == OP_END) begin
        break;
      end
    end

    for (int drain = 0; drain < 40; drain++) begin
      next_cycle();
    end

    check(sent == symbol_count, $sformatf("%0d symbols sent, %0d expected", sent, symbol_count));
    check(symbols_seen == symbol_count, $sformatf("%0d symbols out, %0d expected", symbols_seen, symbol_count));
    check(errors_seen == symbol_count, $sformatf("%0d errors out, %0d expected", errors_seen, symbol_count));
    check(measures_seen == symbol_count, $sformatf("%0d measurements out, %0d expected", measures_seen, symbol_count));
    check(causes_seen == 8'h3F, $sformatf("cause bits seen %02h, expected 3f", causes_seen));
    check(spacing_four > 0, "no symbol 4 cycles after the previous one");
    check(spacing_ten > 0, "no symbol 10 cycles after the one before the previous one");
    check(pop_and_push > 0, "the phase FIFO never took and gave an entry in one cycle");
    check(push_to_empty > 0, "the phase FIFO never took an entry while empty");
    check(table_reads == symbol_count, $sformatf("%0d limit table reads, %0d expected", table_reads, symbol_count));
    $display("tb_carrier: %0d symbols in %0d cycles, %0d at spacing 4, %0d with strobes n and n+2 10 cycles apart",
             symbols_seen, cycle, spacing_four, spacing_ten);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  // lt_sel and lt_addr have no reset, so the rule after reset is that the
  // limit table is not read in the reset or in the first cycle after it. In
  // the first edge of a reset lt_sel may still hold its last value.
  logic rst_n_last = 1'b0;

  always @(posedge clk) begin
    rst_n_last <= rst_n;
    if (!rst_n || !rst_n_last) begin
      check(!lt_en, "limit table enabled in reset or in the first cycle after it");
    end else if (lt_sel || lt_en) begin
      check(lt_sel == lt_en, $sformatf("lt_sel %0d with lt_en %0d", lt_sel, lt_en));
    end
  end

  always @(posedge clk) begin
    if (rst_n && lt_en) begin
      table_reads++;
    end

    if (rst_n && u_carrier.eq_valid && u_carrier.table_valid[1]) begin
      pop_and_push++;
    end

    if (rst_n && !u_carrier.eq_valid && u_carrier.table_valid[1] && u_carrier.phase_count == 2'd0) begin
      push_to_empty++;
    end

    if (rst_n && sym_valid) begin
      check(symbols_seen < symbol_count && {sym_i, sym_q, dec_i, dec_q, sym_point, 7'd0, sym_overrun} == expect_symbol[symbols_seen],
            $sformatf("symbol %0d: z %0d %0d d %0d %0d point %02h overrun %0d, expected %h", symbols_seen,
                      $signed(sym_i), $signed(sym_q), $signed(dec_i), $signed(dec_q), sym_point, sym_overrun,
                      expect_symbol[symbols_seen]));
      check(cycle == strobe_cycle[symbols_seen] + 3,
            $sformatf("symbol %0d: sym_valid %0d cycles after eq_valid", symbols_seen, cycle - strobe_cycle[symbols_seen]));
      check(lt_en && lt_sel && lt_addr == sym_point, $sformatf("symbol %0d: limit table not read with the symbol", symbols_seen));
      symbols_seen++;
    end

    if (rst_n && err_valid) begin
      check(errors_seen < symbol_count && {err_i, err_q} == expect_error[errors_seen],
            $sformatf("error %0d: %0d %0d, expected %h", errors_seen, $signed(err_i), $signed(err_q),
                      expect_error[errors_seen]));
      check(cycle == strobe_cycle[errors_seen] + 6,
            $sformatf("error %0d: err_valid %0d cycles after eq_valid", errors_seen, cycle - strobe_cycle[errors_seen]));
      errors_seen++;
    end

    if (rst_n && meas_valid) begin
      check(measures_seen < symbol_count && {meas_cause, meas_index, meas_word} == expect_measure[measures_seen],
            $sformatf("measurement %0d: cause %02h index %0d word %08h, expected %h", measures_seen, meas_cause,
                      meas_index, meas_word, expect_measure[measures_seen]));
      check(cycle == strobe_cycle[measures_seen] + 6,
            $sformatf("measurement %0d: meas_valid %0d cycles after eq_valid", measures_seen,
                      cycle - strobe_cycle[measures_seen]));
      causes_seen |= meas_cause;
      measures_seen++;
    end
  end

endmodule
