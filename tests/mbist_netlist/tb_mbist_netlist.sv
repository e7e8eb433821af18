// ============================================================================
// tb_mbist_netlist.sv : March C- through each IJTAG segment
// ============================================================================
`timescale 1ns/1ps

module tb_mbist_netlist;

  // clocks
  localparam real CLK_PERIOD_NS  = 8.0;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS  = 50.0;
  localparam real HCLK_PHASE_NS  = 3.3;
  localparam real TCK_PHASE_NS   = 11.7;
  localparam real DRIVE_NS       = 5.0;

  // reset length, above the specification's minimum for all three resets
  localparam real RESET_NS       = 500.0;
  localparam int  SETTLE_CYCLES  = 16;

  // network
  localparam int  SEGMENTS       = 3;
  localparam int  PATH_BITS      = 35;
  localparam int  TDR_START      = 0;
  localparam int  TDR_DONE       = 16;
  localparam int  TDR_FAIL       = 17;

  // March C- clk cycles from the test's beginning to done
  localparam int  SETUP_CYCLES   = 13;
  localparam int  LARGE_CYCLES   = 5121;
  localparam int  SMALL_CYCLES   = 2561;

  // done must still be low this many cycles before the count
  localparam int  EARLY_CYCLES   = 40;
  localparam real POLL_NS        = 1000.0;
  localparam real RUN_LIMIT_NS   = 1.5e6;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        ch0_in_valid;
  logic [15:0] ch0_in_i;
  logic [15:0] ch0_in_q;
  logic        ch1_in_valid;
  logic [15:0] ch1_in_i;
  logic [15:0] ch1_in_q;
  logic        trig_valid;
  logic [40:0] trig_event;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic        hready;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        tck;
  logic        tap_rst_n;
  logic        ijtag_sel;
  logic        ijtag_ce;
  logic        ijtag_se;
  logic        ijtag_ue;
  logic        ijtag_si;
  logic        ijtag_so;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  kingbird dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ch0_in_valid (ch0_in_valid),
    .ch0_in_i     (ch0_in_i),
    .ch0_in_q     (ch0_in_q),
    .ch1_in_valid (ch1_in_valid),
    .ch1_in_i     (ch1_in_i),
    .ch1_in_q     (ch1_in_q),
    .trig_valid   (trig_valid),
    .trig_event   (trig_event),
    .hclk         (hclk),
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
    .tck          (tck),
    .tap_rst_n    (tap_rst_n),
    .ijtag_sel    (ijtag_sel),
    .ijtag_ce     (ijtag_ce),
    .ijtag_se     (ijtag_se),
    .ijtag_ue     (ijtag_ue),
    .ijtag_si     (ijtag_si),
    .ijtag_so     (ijtag_so),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // single slave on the bus
  assign hready = hreadyout;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  initial begin
    tck = 1'b0;
    #(TCK_PHASE_NS);
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // ==========================================================================
  // Segments
  // ==========================================================================

  function automatic string segment_name(input int segment);
    return (segment == 2) ? "event log" : $sformatf("channel %0d", segment);
  endfunction

  function automatic logic [6:0] segment_select(input int segment);
    return (segment == 2) ? 7'h01 : 7'h7F;
  endfunction

  // memories 0 to 4 of a channel hold 512 words, 5 and 6 hold 256
  function automatic int march_cycles(input int segment);
    logic [6:0] select;
    int         cycles;
    select = segment_select(segment);
    cycles = SETUP_CYCLES;
    for (int memory = 0; memory < 7; memory++) begin
      if (select[memory]) begin
        cycles += (segment != 2 && memory >= 5) ? SMALL_CYCLES : LARGE_CYCLES;
      end
    end
    return cycles;
  endfunction

  // ==========================================================================
  // IJTAG access
  // ==========================================================================

  // times and results
  realtime capture_time;
  realtime update_time;
  int      failures;
  int      segment_failures;

  // Shift order from ijtag_so back: SIB 2, segment 2 from bit 31, SIB 1,
  // segment 1, SIB 0, segment 0. Only the segment given by open is in the path.
  function automatic logic [PATH_BITS-1:0] path_vector(input logic [2:0] sibs, input int open,
                                                        input logic [31:0] tdr);
    logic [PATH_BITS-1:0] vector;
    int                   position;
    vector   = '0;
    position = 0;
    for (int segment = SEGMENTS - 1; segment >= 0; segment--) begin
      vector[position] = sibs[segment];
      position++;
      if (segment == open) begin
        for (int b = 31; b >= 0; b--) begin
          vector[position] = tdr[b];
          position++;
        end
      end
    end
    return vector;
  endfunction

  function automatic void path_split(input logic [PATH_BITS-1:0] vector, input int open,
                                     output logic [2:0] sibs, output logic [31:0] tdr);
    int position;
    sibs     = '0;
    tdr      = '0;
    position = 0;
    for (int segment = SEGMENTS - 1; segment >= 0; segment--) begin
      sibs[segment] = vector[position];
      position++;
      if (segment == open) begin
        for (int b = 31; b >= 0; b--) begin
          tdr[b] = vector[position];
          position++;
        end
      end
    end
  endfunction

  function automatic int path_length(input int open);
    return (open < 0) ? SEGMENTS : SEGMENTS + 32;
  endfunction

  // Bit i of data_in is the i-th bit shifted in and bit i of data_out the
  // i-th bit seen at ijtag_so. Inputs change DRIVE_NS after the rising edge.
  task automatic ijtag_scan(input int length, input logic [PATH_BITS-1:0] data_in, input bit capture,
                            input bit update, output logic [PATH_BITS-1:0] data_out);
    data_out = '0;
    @(posedge tck);
    #(DRIVE_NS);
    ijtag_sel = 1'b1;

    if (capture) begin
      ijtag_ce = 1'b1;
      @(posedge tck);
      capture_time = $realtime;
      #(DRIVE_NS);
      ijtag_ce = 1'b0;
    end

    ijtag_se = 1'b1;
    for (int i = 0; i < length; i++) begin
      ijtag_si    = data_in[i];
      data_out[i] = ijtag_so;
      @(posedge tck);
      #(DRIVE_NS);
    end
    ijtag_se = 1'b0;
    ijtag_si = 1'b0;

    if (update) begin
      ijtag_ue = 1'b1;
      @(negedge tck);
      update_time = $realtime;
      #(DRIVE_NS);
      ijtag_ue = 1'b0;
    end

    @(posedge tck);
    #(DRIVE_NS);
    ijtag_sel = 1'b0;
  endtask

  // every SIB reads closed in a capture of the 3-bit path
  task automatic check_closed(input string when);
    logic [PATH_BITS-1:0] seen;
    logic [2:0]           sibs;
    logic [31:0]          tdr;
    ijtag_scan(path_length(-1), '0, 1'b1, 1'b0, seen);
    path_split(seen, -1, sibs, tdr);
    if (sibs !== 3'b000) begin
      $error("mbist netlist: SIBs capture %b %s, expected all closed", sibs, when);
      failures++;
    end
  endtask

  task automatic sib_open(input int segment);
    logic [PATH_BITS-1:0] seen;
    ijtag_scan(path_length(-1), path_vector(3'(1 << segment), -1, '0), 1'b0, 1'b1, seen);
  endtask

  // The update that closes the segment also loads its TDR, here with zeros.
  task automatic sib_close(input int segment);
    logic [PATH_BITS-1:0] seen;
    ijtag_scan(path_length(segment), path_vector(3'b000, segment, '0), 1'b0, 1'b1, seen);
  endtask

  task automatic tdr_update(input int segment, input logic [8:0] control);
    logic [PATH_BITS-1:0] seen;
    ijtag_scan(path_length(segment), path_vector(3'(1 << segment), segment, {23'h0, control}), 1'b0, 1'b1, seen);
  endtask

  // Captures the segment's TDR and shifts the same control back in, without an update.
  task automatic tdr_capture(input int segment, input logic [8:0] control, output logic [31:0] value);
    logic [PATH_BITS-1:0] seen;
    logic [2:0]           sibs;
    ijtag_scan(path_length(segment), path_vector(3'(1 << segment), segment, {23'h0, control}), 1'b1, 1'b0, seen);
    path_split(seen, segment, sibs, value);
    if (sibs !== 3'(1 << segment)) begin
      $error("mbist netlist: SIBs capture %b with segment %0d open", sibs, segment);
      failures++;
    end
  endtask

  // ==========================================================================
  // MBIST of one segment
  // ==========================================================================

  task automatic wait_until(input realtime moment);
    if ($realtime < moment) begin
      #(moment - $realtime);
    end
  endtask

  task automatic run_segment(input int segment);
    logic [8:0]  control;
    logic [31:0] value;
    realtime     started;
    realtime     deadline;
    int          cycles;
    int          low_cycles;
    int          high_cycles;
    bit          passed;

    control = {segment_select(segment), 1'b1, 1'b0};
    cycles  = march_cycles(segment);

    check_closed($sformatf("before segment %0d", segment));
    sib_open(segment);
    tdr_update(segment, control);
    tdr_update(segment, control | 9'h001);
    started = update_time;

    // still running shortly before the count
    wait_until(started + real'(cycles - EARLY_CYCLES) * CLK_PERIOD_NS - 2.0 * TCK_PERIOD_NS);
    tdr_capture(segment, control | 9'h001, value);
    if (value[TDR_DONE] !== 1'b0) begin
      $error("mbist netlist: segment %0d shows done %b %0d cycles before its count of %0d",
             segment, value[TDR_DONE], EARLY_CYCLES, cycles);
      failures++;
    end
    low_cycles = int'((capture_time - started) / CLK_PERIOD_NS);

    // done, polled up to twice the count
    wait_until(started + real'(cycles + 8) * CLK_PERIOD_NS + 4.0 * TCK_PERIOD_NS);
    deadline = started + 2.0 * real'(cycles) * CLK_PERIOD_NS;
    tdr_capture(segment, control | 9'h001, value);
    while (value[TDR_DONE] !== 1'b1 && $realtime < deadline) begin
      low_cycles = int'((capture_time - started) / CLK_PERIOD_NS);
      #(POLL_NS);
      tdr_capture(segment, control | 9'h001, value);
    end
    high_cycles = int'((capture_time - started) / CLK_PERIOD_NS);

    passed = value[TDR_DONE] === 1'b1
             && value[TDR_FAIL] === 1'b0
             && value[29:18] === 12'h000
             && value[8:0] === (control | 9'h001)
             && value[15:9] === 7'h00
             && value[31:30] === 2'b00;
    $display("segment %0d (%s): select %h, done %b, fail %b, first failure memory %0d address %0d, done low at %0d and high at %0d clk cycles after start (count %0d): %s",
             segment, segment_name(segment), segment_select(segment), value[TDR_DONE], value[TDR_FAIL],
             value[20:18], value[29:21], low_cycles, high_cycles, cycles, passed ? "pass" : "FAIL");
    if (!passed) begin
      $error("mbist netlist: segment %0d (%s) captures %h, expected done 1 and fail 0 with control %h",
             segment, segment_name(segment), value, control | 9'h001);
      failures++;
      segment_failures++;
    end

    // start low, mode off, segment closed
    tdr_update(segment, control);
    tdr_update(segment, 9'h000);
    sib_close(segment);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #(RUN_LIMIT_NS);
    $fatal(1, "MBIST NETLIST FAIL: run not finished after %0d ns", longint'(RUN_LIMIT_NS));
  end

  initial begin
    // every input driven, and every reset low, from time zero
    rst_n        = 1'b0;
    hresetn      = 1'b0;
    tap_rst_n    = 1'b0;
    ch0_in_valid = 1'b0;
    ch0_in_i     = 16'h0000;
    ch0_in_q     = 16'h0000;
    ch1_in_valid = 1'b0;
    ch1_in_i     = 16'h0000;
    ch1_in_q     = 16'h0000;
    hsel         = 1'b0;
    haddr        = 16'h0000;
    htrans       = 2'b00;
    hwrite       = 1'b0;
    hsize        = 3'd2;
    hburst       = 3'd0;
    hprot        = 4'b0011;
    hmastlock    = 1'b0;
    hwdata       = 32'h0000_0000;
    ijtag_sel    = 1'b0;
    ijtag_ce     = 1'b0;
    ijtag_se     = 1'b0;
    ijtag_ue     = 1'b0;
    ijtag_si     = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = 16'h0000;

    failures         = 0;
    segment_failures = 0;

    // resets released in turn
    #(RESET_NS);
    @(negedge tck);
    tap_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(posedge clk);
    #(DRIVE_NS / 2.0);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge hclk);
    $display("mbist netlist: resets released at %0d ns", longint'($realtime));

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      run_segment(segment);
    end
    check_closed("after the last segment");

    if (failures == 0) begin
      $display("MBIST NETLIST PASS: %0d segments at %0d ns", SEGMENTS, longint'($realtime));
    end else begin
      $error("MBIST NETLIST FAIL: %0d of %0d segments failed, %0d errors, at %0d ns",
             segment_failures, SEGMENTS, failures, longint'($realtime));
    end
    $finish;
  end

endmodule
