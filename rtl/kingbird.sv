// ============================================================================
// kingbird.sv : two-channel modulation-quality trigger, top level
// ============================================================================

module kingbird #(
  parameter int EQ_TAPS = 10
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ch0_in_valid,
  input  logic [15:0] ch0_in_i,
  input  logic [15:0] ch0_in_q,
  input  logic        ch1_in_valid,
  input  logic [15:0] ch1_in_i,
  input  logic [15:0] ch1_in_q,

  output logic        trig_valid,
  output logic [40:0] trig_event,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        tck,
  input  logic        tap_rst_n,
  input  logic        ijtag_sel,
  input  logic        ijtag_ce,
  input  logic        ijtag_se,
  input  logic        ijtag_ue,
  input  logic        ijtag_si,
  output logic        ijtag_so,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks and resets
  logic clk_rst_n;
  logic hclk_tree;
  logic tck_tree;
  logic tck_rst_n;

  // AHB to bridge handshake
  logic        bridge_req;
  logic        bridge_we;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        bridge_error;

  // register bus
  logic        rb_req;
  logic        rb_we;
  logic [15:0] rb_addr;
  logic [31:0] rb_wdata;
  logic [31:0] regs_rdata;
  logic        regs_hit;
  logic [31:0] ch0_rdata;
  logic        ch0_hit;
  logic [31:0] ch1_rdata;
  logic        ch1_hit;

  // host memory ports
  logic [6:0]  ch0_host_req;
  logic [6:0]  ch1_host_req;
  logic        log_host_req;
  logic        host_we;
  logic [8:0]  host_addr;
  logic [31:0] host_wdata;
  logic        ch0_host_done;
  logic [31:0] ch0_host_rdata;
  logic        ch1_host_done;
  logic [31:0] ch1_host_rdata;
  logic        log_host_done;
  logic [31:0] log_host_rdata;

  // trigger
  logic        ch0_meas_valid;
  logic [7:0]  ch0_meas_cause;
  logic [31:0] ch0_meas_index;
  logic [7:0]  ch0_trig_mask;
  logic        ch0_armed;
  logic        ch1_meas_valid;
  logic [7:0]  ch1_meas_cause;
  logic [31:0] ch1_meas_index;
  logic [7:0]  ch1_trig_mask;
  logic        ch1_armed;
  logic        ch0_hist_event;
  logic        ch1_hist_event;
  logic [31:0] hist_event_index;
  logic [31:0] event_count;
  logic [7:0]  log_pointer;

  // test access
  logic        bist_enable;
  logic [2:0]  seg_start;
  logic [2:0]  seg_bist_mode;
  logic [6:0]  seg_select [3];
  logic [2:0]  seg_done;
  logic [2:0]  seg_fail;
  logic [2:0]  seg_fail_memory [3];
  logic [8:0]  seg_fail_address [3];

  logic        log_bist_sel;
  logic        log_bist_we;
  logic        log_bist_re;
  logic [8:0]  log_bist_addr;
  logic [31:0] log_bist_wdata;
  logic [31:0] log_bist_expect;
  logic        log_bist_clear;
  logic        log_bist_error;
  logic [8:0]  log_bist_error_addr;
  logic        log_bist_fail;

  logic [15:0] scan_tail;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  kb_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  kb_clock_mux u_hclk_mux (
    .clk_functional (hclk),
    .clk_test       (clk),
    .select         (test_mode),
    .clk_out        (hclk_tree)
  );

  kb_clock_mux u_tck_mux (
    .clk_functional (tck),
    .clk_test       (clk),
    .select         (test_mode),
    .clk_out        (tck_tree)
  );

  kb_reset_sync u_tap_rst_sync (
    .clk       (tck_tree),
    .rst_n_in  (tap_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tck_rst_n)
  );

  // ==========================================================================
  // Host access
  // ==========================================================================

  kb_ahb_slave u_ahb (
    .hclk         (hclk_tree),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hready       (hready),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .clk_rst_n    (clk_rst_n),
    .bridge_req   (bridge_req),
    .bridge_we    (bridge_we),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .bridge_error (bridge_error)
  );

  kb_bus_bridge u_bridge (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .bridge_req     (bridge_req),
    .bridge_we      (bridge_we),
    .bridge_addr    (bridge_addr),
    .bridge_wdata   (bridge_wdata),
    .bridge_ack     (bridge_ack),
    .bridge_rdata   (bridge_rdata),
    .bridge_error   (bridge_error),
    .rb_req         (rb_req),
    .rb_we          (rb_we),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_rdata       (regs_rdata | ch0_rdata | ch1_rdata),
    .rb_hit         (regs_hit | ch0_hit | ch1_hit),
    .ch0_host_req   (ch0_host_req),
    .ch1_host_req   (ch1_host_req),
    .log_host_req   (log_host_req),
    .host_we        (host_we),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .ch0_host_done  (ch0_host_done),
    .ch0_host_rdata (ch0_host_rdata),
    .ch1_host_done  (ch1_host_done),
    .ch1_host_rdata (ch1_host_rdata),
    .log_host_done  (log_host_done),
    .log_host_rdata (log_host_rdata)
  );

  kb_registers u_regs (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .rb_req      (rb_req),
    .rb_we       (rb_we),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_rdata    (regs_rdata),
    .rb_hit      (regs_hit),
    .event_count (event_count),
    .log_pointer (log_pointer),
    .bist_mode   (seg_bist_mode),
    .bist_enable (bist_enable)
  );

  // ==========================================================================
  // Channels
  // ==========================================================================

  kb_channel #(.EQ_TAPS(EQ_TAPS), .CHANNEL(0)) u_ch0 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .in_valid           (ch0_in_valid),
    .in_i               (ch0_in_i),
    .in_q               (ch0_in_q),
    .rb_req             (rb_req),
    .rb_we              (rb_we),
    .rb_addr            (rb_addr),
    .rb_wdata           (rb_wdata),
    .rb_rdata           (ch0_rdata),
    .rb_hit             (ch0_hit),
    .host_req           (ch0_host_req),
    .host_we            (host_we),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_done          (ch0_host_done),
    .host_rdata         (ch0_host_rdata),
    .meas_valid         (ch0_meas_valid),
    .meas_cause         (ch0_meas_cause),
    .meas_index         (ch0_meas_index),
    .cfg_trig_mask      (ch0_trig_mask),
    .cfg_arm            (ch0_armed),
    .hist_event         (ch0_hist_event),
    .hist_event_index   (hist_event_index),
    .bist_enable        (bist_enable),
    .mbist_start        (seg_start[0]),
    .mbist_select       (seg_select[0]),
    .mbist_done         (seg_done[0]),
    .mbist_fail         (seg_fail[0]),
    .mbist_fail_memory  (seg_fail_memory[0]),
    .mbist_fail_address (seg_fail_address[0])
  );

  kb_channel #(.EQ_TAPS(EQ_TAPS), .CHANNEL(1)) u_ch1 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .in_valid           (ch1_in_valid),
    .in_i               (ch1_in_i),
    .in_q               (ch1_in_q),
    .rb_req             (rb_req),
    .rb_we              (rb_we),
    .rb_addr            (rb_addr),
    .rb_wdata           (rb_wdata),
    .rb_rdata           (ch1_rdata),
    .rb_hit             (ch1_hit),
    .host_req           (ch1_host_req),
    .host_we            (host_we),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_done          (ch1_host_done),
    .host_rdata         (ch1_host_rdata),
    .meas_valid         (ch1_meas_valid),
    .meas_cause         (ch1_meas_cause),
    .meas_index         (ch1_meas_index),
    .cfg_trig_mask      (ch1_trig_mask),
    .cfg_arm            (ch1_armed),
    .hist_event         (ch1_hist_event),
    .hist_event_index   (hist_event_index),
    .bist_enable        (bist_enable),
    .mbist_start        (seg_start[1]),
    .mbist_select       (seg_select[1]),
    .mbist_done         (seg_done[1]),
    .mbist_fail         (seg_fail[1]),
    .mbist_fail_memory  (seg_fail_memory[1]),
    .mbist_fail_address (seg_fail_address[1])
  );

  // ==========================================================================
  // Trigger and event log
  // ==========================================================================

  kb_trigger u_trigger (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .ch0_meas_valid      (ch0_meas_valid),
    .ch0_meas_cause      (ch0_meas_cause),
    .ch0_meas_index      (ch0_meas_index),
    .ch0_trig_mask       (ch0_trig_mask),
    .ch0_armed           (ch0_armed),
    .ch1_meas_valid      (ch1_meas_valid),
    .ch1_meas_cause      (ch1_meas_cause),
    .ch1_meas_index      (ch1_meas_index),
    .ch1_trig_mask       (ch1_trig_mask),
    .ch1_armed           (ch1_armed),
    .trig_valid          (trig_valid),
    .trig_event          (trig_event),
    .ch0_hist_event      (ch0_hist_event),
    .ch1_hist_event      (ch1_hist_event),
    .hist_event_index    (hist_event_index),
    .event_count         (event_count),
    .log_pointer         (log_pointer),
    .host_req            (log_host_req),
    .host_we             (host_we),
    .host_addr           (host_addr),
    .host_wdata          (host_wdata),
    .host_done           (log_host_done),
    .host_rdata          (log_host_rdata),
    .bist_enable         (bist_enable),
    .bist_sel            (log_bist_sel),
    .bist_we             (log_bist_we),
    .bist_re             (log_bist_re),
    .bist_addr           (log_bist_addr),
    .bist_wdata          (log_bist_wdata),
    .bist_expect         (log_bist_expect),
    .bist_clear          (log_bist_clear),
    .bist_error          (log_bist_error),
    .bist_error_addr     (log_bist_error_addr),
    .bist_fail           (log_bist_fail)
  );

  kb_mbist #(.MEMORIES(1)) u_log_mbist (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .bist_enable     (bist_enable),
    .start           (seg_start[2]),
    .select          (seg_select[2][0]),
    .bist_sel        (log_bist_sel),
    .bist_we         (log_bist_we),
    .bist_re         (log_bist_re),
    .bist_addr       (log_bist_addr),
    .bist_wdata      (log_bist_wdata),
    .bist_expect     (log_bist_expect),
    .bist_clear      (log_bist_clear),
    .bist_error      (log_bist_error),
    .bist_error_addr ('{log_bist_error_addr}),
    .bist_fail       (log_bist_fail),
    .done            (seg_done[2]),
    .fail            (seg_fail[2]),
    .fail_memory     (seg_fail_memory[2]),
    .fail_address    (seg_fail_address[2])
  );

  // ==========================================================================
  // IJTAG network
  // ==========================================================================

  kb_ijtag_network u_ijtag (
    .tck          (tck_tree),
    .tck_rst_n    (tck_rst_n),
    .test_mode    (test_mode),
    .ijtag_sel    (ijtag_sel),
    .ijtag_ce     (ijtag_ce),
    .ijtag_se     (ijtag_se),
    .ijtag_ue     (ijtag_ue),
    .ijtag_si     (ijtag_si),
    .ijtag_so     (ijtag_so),
    .start        (seg_start),
    .bist_mode    (seg_bist_mode),
    .select       (seg_select),
    .done         (seg_done),
    .fail         (seg_fail),
    .fail_memory  (seg_fail_memory),
    .fail_address (seg_fail_address)
  );

  // ==========================================================================
  // Scan inputs, scan enable of the falling-edge registers, scan outputs
  // ==========================================================================

  // Each chain starts at a gate that passes scan_in only in test mode, so the
  // scan inputs reach no register in func and bist, as the scan outputs are
  // held low there. The gates' outputs are left open here and wired to the
  // first register of each chain when the chains are stitched.
  logic [15:0] scan_head;

  for (genvar chain = 0; chain < 16; chain++) begin : g_scan_in
    (* keep *)
    sg13g2_and2_1 u_scan_in_gate (
      .A (test_mode),
      .B (scan_in[chain]),
      .X (scan_head[chain])
    );
  end

  // The IJTAG update registers capture on the falling edge, half a shift
  // period after the rising edge that scan_en is timed against. They take
  // scan_en from a rising-edge register instead, which gives them a whole half
  // period from a clock edge. In each shift cycle that register holds the
  // value that the rising-edge registers sampled at the cycle's rising edge,
  // so both kinds shift and capture in the same cycles. The register steers
  // the chains and is on none; test_mode holds its output low in func and
  // bist. The gate's output is wired to the falling-edge registers' scan
  // enables when the chains are stitched.
  logic scan_en_retimed;
  logic scan_en_fall;

  always_ff @(posedge clk) begin
    scan_en_retimed <= scan_en;
  end

  (* keep *)
  sg13g2_and2_1 u_scan_en_fall_gate (
    .A (test_mode),
    .B (scan_en_retimed),
    .X (scan_en_fall)
  );

  // Chain tails are tied low here and rewired when the chains are stitched.
  assign scan_tail = 16'h0000;

  for (genvar chain = 0; chain < 16; chain++) begin : g_scan_out
    sg13g2_and2_1 u_scan_out_gate (
      .A (test_mode),
      .B (scan_tail[chain]),
      .X (scan_out[chain])
    );
  end

endmodule
