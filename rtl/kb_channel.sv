// ============================================================================
// kb_channel.sv : one receive channel with its memories
// ============================================================================

module kb_channel #(
  parameter int EQ_TAPS = 10,
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,

  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic [31:0] rb_rdata,
  output logic        rb_hit,

  input  logic [6:0]  host_req,
  input  logic        host_we,
  input  logic [8:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata,

  output logic        meas_valid,
  output logic [7:0]  meas_cause,
  output logic [31:0] meas_index,
  output logic [7:0]  cfg_trig_mask,
  output logic        cfg_arm,
  input  logic        hist_event,
  input  logic [31:0] hist_event_index,

  input  logic        bist_enable,
  input  logic        mbist_start,
  input  logic [6:0]  mbist_select,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [2:0]  mbist_fail_memory,
  output logic [8:0]  mbist_fail_address
);

  // gated clocks
  logic clk_input;
  logic clk_timing;
  logic clk_eq_filter;
  logic clk_eq_update;
  logic clk_carrier;
  logic clk_measure;
  logic clk_history;

  logic en_input;
  logic en_timing;
  logic en_eq_filter;
  logic en_eq_update;
  logic en_carrier;
  logic en_measure;
  logic en_history;

  // configuration
  logic        arm_rise;
  logic        cfg_adapt;
  logic [1:0]  cfg_mod;
  logic        cfg_hist_enable;
  logic        cfg_freeze_enable;
  logic [8:0]  cfg_hist_post;
  logic        hist_rearm;
  logic [3:0]  cfg_tim_kp;
  logic [3:0]  cfg_tim_ki;
  logic [3:0]  cfg_car_kp;
  logic [3:0]  cfg_car_ki;
  logic [4:0]  cfg_mu_shift;
  logic [15:0] cfg_avg_limit;
  logic [14:0] cfg_mag_limit;
  logic [15:0] cfg_region_mask;
  logic [7:0]  cfg_burst_len;
  logic        tap_req;
  logic [1:0]  tap_op;
  logic [2:0]  tap_set;
  logic        tap_busy;
  logic        frozen;
  logic        overrun_sticky;
  logic        smp_dropped;

  // samples
  logic        smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        smp_overrun;
  logic [23:0] smp_index;

  // interpolants
  logic        int_valid;
  logic [15:0] int_i;
  logic [15:0] int_q;
  logic        int_ontime;
  logic        int_next_stuffed;
  logic        int_overrun;
  logic [23:0] int_sample_index;

  // equalized symbols
  logic        eq_valid;
  logic [15:0] eq_i;
  logic [15:0] eq_q;
  logic        eq_overrun;

  // derotated symbols and decisions
  logic        sym_valid;
  logic [15:0] sym_i;
  logic [15:0] sym_q;
  logic [15:0] dec_i;
  logic [15:0] dec_q;
  logic [7:0]  sym_point;
  logic        sym_overrun;
  logic        err_valid;
  logic [15:0] err_i;
  logic [15:0] err_q;

  logic [31:0] meas_word;

  // memory functional ports
  logic        ts_en;
  logic        ts_we;
  logic [7:0]  ts_addr;
  logic [31:0] ts_wdata;
  logic [31:0] ts_rdata;
  logic        lt_en;
  logic [7:0]  lt_addr;
  logic [15:0] lt_rdata;
  logic        raw0_en;
  logic [8:0]  raw0_addr;
  logic [31:0] raw0_wdata;
  logic        raw1_en;
  logic [8:0]  raw1_addr;
  logic [31:0] raw1_wdata;
  logic        interp_en;
  logic [8:0]  interp_addr;
  logic [31:0] interp_wdata;
  logic        equalized_en;
  logic [8:0]  equalized_addr;
  logic [31:0] equalized_wdata;
  logic        measure_en;
  logic [8:0]  measure_addr;
  logic [31:0] measure_wdata;

  // host and BIST returns
  logic [6:0]  mem_host_done;
  logic [31:0] mem_host_rdata [7];
  logic [15:0] limit_host_rdata;

  logic        bist_we;
  logic        bist_re;
  logic [8:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic [31:0] bist_expect;
  logic        bist_clear;
  logic [6:0]  bist_sel;
  logic [6:0]  bist_error;
  logic [8:0]  bist_error_addr [7];
  logic [6:0]  bist_fail;

  // ==========================================================================
  // Unit clock gates
  // ==========================================================================

  kb_clock_gate u_cg_input     (.clk(clk), .enable(en_input),     .test_enable(scan_en), .gated_clk(clk_input));
  kb_clock_gate u_cg_timing    (.clk(clk), .enable(en_timing),    .test_enable(scan_en), .gated_clk(clk_timing));
  kb_clock_gate u_cg_eq_filter (.clk(clk), .enable(en_eq_filter), .test_enable(scan_en), .gated_clk(clk_eq_filter));
  kb_clock_gate u_cg_eq_update (.clk(clk), .enable(en_eq_update), .test_enable(scan_en), .gated_clk(clk_eq_update));
  kb_clock_gate u_cg_carrier   (.clk(clk), .enable(en_carrier),   .test_enable(scan_en), .gated_clk(clk_carrier));
  kb_clock_gate u_cg_measure   (.clk(clk), .enable(en_measure),   .test_enable(scan_en), .gated_clk(clk_measure));
  kb_clock_gate u_cg_history   (.clk(clk), .enable(en_history),   .test_enable(scan_en), .gated_clk(clk_history));

  // ==========================================================================
  // Registers and gate control
  // ==========================================================================

  kb_channel_regs #(.CHANNEL(CHANNEL)) u_config (
    .clk               (clk),
    .rst_n             (rst_n),
    .rb_req            (rb_req),
    .rb_we             (rb_we),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_rdata          (rb_rdata),
    .rb_hit            (rb_hit),
    .in_valid          (in_valid),
    .en_input          (en_input),
    .en_timing         (en_timing),
    .en_eq_filter      (en_eq_filter),
    .en_eq_update      (en_eq_update),
    .en_carrier        (en_carrier),
    .en_measure        (en_measure),
    .en_history        (en_history),
    .cfg_arm           (cfg_arm),
    .arm_rise          (arm_rise),
    .cfg_adapt         (cfg_adapt),
    .cfg_mod           (cfg_mod),
    .cfg_hist_enable   (cfg_hist_enable),
    .cfg_freeze_enable (cfg_freeze_enable),
    .cfg_hist_post     (cfg_hist_post),
    .hist_rearm        (hist_rearm),
    .cfg_tim_kp        (cfg_tim_kp),
    .cfg_tim_ki        (cfg_tim_ki),
    .cfg_car_kp        (cfg_car_kp),
    .cfg_car_ki        (cfg_car_ki),
    .cfg_mu_shift      (cfg_mu_shift),
    .cfg_avg_limit     (cfg_avg_limit),
    .cfg_mag_limit     (cfg_mag_limit),
    .cfg_region_mask   (cfg_region_mask),
    .cfg_burst_len     (cfg_burst_len),
    .cfg_trig_mask     (cfg_trig_mask),
    .tap_req           (tap_req),
    .tap_op            (tap_op),
    .tap_set           (tap_set),
    .tap_busy          (tap_busy),
    .frozen            (frozen),
    .smp_dropped       (smp_dropped),
    .meas_valid        (meas_valid),
    .smp_valid         (smp_valid)
  );

  assign smp_dropped = smp_valid & smp_overrun;

  // ==========================================================================
  // Data path
  // ==========================================================================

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

  kb_equalizer #(.EQ_TAPS(EQ_TAPS)) u_equalizer (
    .clk_filter       (clk_eq_filter),
    .clk_update       (clk_eq_update),
    .rst_n            (rst_n),
    .int_valid        (int_valid),
    .int_i            (int_i),
    .int_q            (int_q),
    .int_ontime       (int_ontime),
    .int_next_stuffed (int_next_stuffed),
    .int_overrun      (int_overrun),
    .err_valid        (err_valid),
    .err_i            (err_i),
    .err_q            (err_q),
    .cfg_adapt        (cfg_adapt),
    .cfg_mu_shift     (cfg_mu_shift),
    .tap_req          (tap_req),
    .tap_op           (tap_op),
    .tap_set          (tap_set),
    .tap_busy         (tap_busy),
    .ts_en            (ts_en),
    .ts_we            (ts_we),
    .ts_addr          (ts_addr),
    .ts_wdata         (ts_wdata),
    .ts_rdata         (ts_rdata),
    .eq_valid         (eq_valid),
    .eq_i             (eq_i),
    .eq_q             (eq_q),
    .eq_overrun       (eq_overrun)
  );

  kb_carrier_loop u_carrier (
    .clk         (clk_carrier),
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
    .err_valid   (err_valid),
    .err_i       (err_i),
    .err_q       (err_q)
  );

  kb_measure u_measure (
    .clk             (clk_measure),
    .rst_n           (rst_n),
    .sym_valid       (sym_valid),
    .sym_i           (sym_i),
    .sym_q           (sym_q),
    .dec_i           (dec_i),
    .dec_q           (dec_q),
    .sym_point       (sym_point),
    .sym_overrun     (sym_overrun),
    .arm_rise        (arm_rise),
    .cfg_avg_limit   (cfg_avg_limit),
    .cfg_mag_limit   (cfg_mag_limit),
    .cfg_region_mask (cfg_region_mask),
    .cfg_burst_len   (cfg_burst_len),
    .lt_en           (lt_en),
    .lt_addr         (lt_addr),
    .lt_rdata        (lt_rdata),
    .meas_valid      (meas_valid),
    .meas_cause      (meas_cause),
    .meas_index      (meas_index),
    .meas_word       (meas_word)
  );

  kb_history u_history (
    .clk               (clk_history),
    .rst_n             (rst_n),
    .smp_valid         (smp_valid),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .smp_index         (smp_index),
    .int_valid         (int_valid),
    .int_ontime        (int_ontime),
    .int_i             (int_i),
    .int_q             (int_q),
    .int_sample_index  (int_sample_index),
    .sym_valid         (sym_valid),
    .sym_i             (sym_i),
    .sym_q             (sym_q),
    .meas_valid        (meas_valid),
    .meas_word         (meas_word),
    .meas_index        (meas_index),
    .hist_event        (hist_event),
    .hist_event_index  (hist_event_index),
    .cfg_hist_enable   (cfg_hist_enable),
    .cfg_hist_post     (cfg_hist_post),
    .cfg_freeze_enable (cfg_freeze_enable),
    .hist_rearm        (hist_rearm),
    .arm_rise          (arm_rise),
    .raw0_en           (raw0_en),
    .raw0_addr         (raw0_addr),
    .raw0_wdata        (raw0_wdata),
    .raw1_en           (raw1_en),
    .raw1_addr         (raw1_addr),
    .raw1_wdata        (raw1_wdata),
    .interp_en         (interp_en),
    .interp_addr       (interp_addr),
    .interp_wdata      (interp_wdata),
    .equalized_en      (equalized_en),
    .equalized_addr    (equalized_addr),
    .equalized_wdata   (equalized_wdata),
    .measure_en        (measure_en),
    .measure_addr      (measure_addr),
    .measure_wdata     (measure_wdata),
    .frozen            (frozen)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  kb_sram_512x32 u_raw0 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .fn_en(raw0_en), .fn_we(1'b1), .fn_addr(raw0_addr), .fn_wdata(raw0_wdata), .fn_rdata(),
    .host_req(host_req[0]), .host_we(host_we), .host_addr(host_addr), .host_wdata(host_wdata),
    .host_done(mem_host_done[0]), .host_rdata(mem_host_rdata[0]),
    .bist_enable(bist_enable), .bist_sel(bist_sel[0]), .bist_we(bist_we), .bist_re(bist_re),
    .bist_addr(bist_addr), .bist_wdata(bist_wdata), .bist_expect(bist_expect), .bist_clear(bist_clear),
    .bist_error(bist_error[0]), .bist_error_addr(bist_error_addr[0]), .bist_fail(bist_fail[0])
  );

  kb_sram_512x32 u_raw1 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .fn_en(raw1_en), .fn_we(1'b1), .fn_addr(raw1_addr), .fn_wdata(raw1_wdata), .fn_rdata(),
    .host_req(host_req[1]), .host_we(host_we), .host_addr(host_addr), .host_wdata(host_wdata),
    .host_done(mem_host_done[1]), .host_rdata(mem_host_rdata[1]),
    .bist_enable(bist_enable), .bist_sel(bist_sel[1]), .bist_we(bist_we), .bist_re(bist_re),
    .bist_addr(bist_addr), .bist_wdata(bist_wdata), .bist_expect(bist_expect), .bist_clear(bist_clear),
    .bist_error(bist_error[1]), .bist_error_addr(bist_error_addr[1]), .bist_fail(bist_fail[1])
  );

  kb_sram_512x32 u_sym_interp (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .fn_en(interp_en), .fn_we(1'b1), .fn_addr(interp_addr), .fn_wdata(interp_wdata), .fn_rdata(),
    .host_req(host_req[2]), .host_we(host_we), .host_addr(host_addr), .host_wdata(host_wdata),
    .host_done(mem_host_done[2]), .host_rdata(mem_host_rdata[2]),
    .bist_enable(bist_enable), .bist_sel(bist_sel[2]), .bist_we(bist_we), .bist_re(bist_re),
    .bist_addr(bist_addr), .bist_wdata(bist_wdata), .bist_expect(bist_expect), .bist_clear(bist_clear),
    .bist_error(bist_error[2]), .bist_error_addr(bist_error_addr[2]), .bist_fail(bist_fail[2])
  );

  kb_sram_512x32 u_sym_equalized (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .fn_en(equalized_en), .fn_we(1'b1), .fn_addr(equalized_addr), .fn_wdata(equalized_wdata), .fn_rdata(),
    .host_req(host_req[3]), .host_we(host_we), .host_addr(host_addr), .host_wdata(host_wdata),
    .host_done(mem_host_done[3]), .host_rdata(mem_host_rdata[3]),
    .bist_enable(bist_enable), .bist_sel(bist_sel[3]), .bist_we(bist_we), .bist_re(bist_re),
    .bist_addr(bist_addr), .bist_wdata(bist_wdata), .bist_expect(bist_expect), .bist_clear(bist_clear),
    .bist_error(bist_error[3]), .bist_error_addr(bist_error_addr[3]), .bist_fail(bist_fail[3])
  );

  kb_sram_512x32 u_sym_measure (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .fn_en(measure_en), .fn_we(1'b1), .fn_addr(measure_addr), .fn_wdata(measure_wdata), .fn_rdata(),
    .host_req(host_req[4]), .host_we(host_we), .host_addr(host_addr), .host_wdata(host_wdata),
    .host_done(mem_host_done[4]), .host_rdata(mem_host_rdata[4]),
    .bist_enable(bist_enable), .bist_sel(bist_sel[4]), .bist_we(bist_we), .bist_re(bist_re),
    .bist_addr(bist_addr), .bist_wdata(bist_wdata), .bist_expect(bist_expect), .bist_clear(bist_clear),
    .bist_error(bist_error[4]), .bist_error_addr(bist_error_addr[4]), .bist_fail(bist_fail[4])
  );

  kb_sram_256x32 u_tap_store (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .fn_en(ts_en), .fn_we(ts_we), .fn_addr(ts_addr), .fn_wdata(ts_wdata), .fn_rdata(ts_rdata),
    .host_req(host_req[5]), .host_we(host_we), .host_addr(host_addr[7:0]), .host_wdata(host_wdata),
    .host_done(mem_host_done[5]), .host_rdata(mem_host_rdata[5]),
    .bist_enable(bist_enable), .bist_sel(bist_sel[5]), .bist_we(bist_we), .bist_re(bist_re),
    .bist_addr(bist_addr[7:0]), .bist_wdata(bist_wdata), .bist_expect(bist_expect), .bist_clear(bist_clear),
    .bist_error(bist_error[5]), .bist_error_addr(bist_error_addr[5][7:0]), .bist_fail(bist_fail[5])
  );

  kb_sram_256x16 u_limit_table (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .fn_en(lt_en), .fn_we(1'b0), .fn_addr(lt_addr), .fn_wdata(16'h0000), .fn_rdata(lt_rdata),
    .host_req(host_req[6]), .host_we(host_we), .host_addr(host_addr[7:0]), .host_wdata(host_wdata[15:0]),
    .host_done(mem_host_done[6]), .host_rdata(limit_host_rdata),
    .bist_enable(bist_enable), .bist_sel(bist_sel[6]), .bist_we(bist_we), .bist_re(bist_re),
    .bist_addr(bist_addr[7:0]), .bist_wdata(bist_wdata[15:0]), .bist_expect(bist_expect[15:0]), .bist_clear(bist_clear),
    .bist_error(bist_error[6]), .bist_error_addr(bist_error_addr[6][7:0]), .bist_fail(bist_fail[6])
  );

  assign bist_error_addr[5][8] = 1'b0;
  assign bist_error_addr[6][8] = 1'b0;
  assign mem_host_rdata[6]     = {16'h0000, limit_host_rdata};

  // ==========================================================================
  // Host read return
  // ==========================================================================

  always_comb begin
    host_rdata = 32'h0000_0000;
    for (int m = 0; m < 7; m++) begin
      if (mem_host_done[m]) begin
        host_rdata = host_rdata | mem_host_rdata[m];
      end
    end
  end

  assign host_done = |mem_host_done;

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  kb_mbist #(.MEMORIES(7)) u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .bist_enable     (bist_enable),
    .start           (mbist_start),
    .select          (mbist_select),
    .bist_sel        (bist_sel),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error),
    .bist_error_addr (bist_error_addr),
    .bist_fail       (bist_fail),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .fail_memory     (mbist_fail_memory),
    .fail_address    (mbist_fail_address)
  );

endmodule
