`timescale 1ns/1ps
// ============================================================================
// tb_four_state.sv : no unknown control output after reset
// ============================================================================

module tb_four_state;

  // clocks
  localparam real CLK_PERIOD_NS  = 8.0;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS  = 50.0;
  localparam real HCLK_PHASE_NS  = 3.3;
  localparam real TCK_PHASE_NS   = 11.7;
  localparam real DRIVE_NS       = 2.0;

  // reset lengths, each above the specification's minimum
  localparam real RST_NS         = 300.0;
  localparam real HRESET_NS      = 500.0;
  localparam real TAP_RESET_NS   = 200.0;
  localparam int  SETTLE_CYCLES  = 16;

  // run length
  localparam int  STREAM_CYCLES  = 400;
  localparam int  SAMPLE_SPACING = 4;
  localparam int  AHB_WAIT_LIMIT = 64;
  localparam int  MAX_REPORTS    = 20;

  // register map
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_SCRATCH      = 16'h0010;
  localparam logic [15:0] CH0_CONTROL      = 16'h0100;
  localparam logic [15:0] CH0_MAG_LIMIT    = 16'h0118;
  localparam logic [15:0] CH0_TRIGGER_MASK = 16'h0124;
  localparam logic [15:0] CH1_CONTROL      = 16'h0200;
  localparam logic [15:0] CH1_MAG_LIMIT    = 16'h0218;
  localparam logic [15:0] CH1_TRIGGER_MASK = 16'h0224;
  localparam logic [15:0] CH0_LIMIT_TABLE  = 16'hB000;
  localparam logic [31:0] ID_VALUE         = 32'h4B42_0100;

  // AHB transfer codes
  localparam logic [1:0]  TRANS_IDLE       = 2'b00;
  localparam logic [1:0]  TRANS_NONSEQ     = 2'b10;

  // ID of the release under test, +id=HEX for a later one
  logic [31:0] id_value;

  initial begin
    if (!$value$plusargs("id=%h", id_value)) begin
      id_value = ID_VALUE;
    end
  end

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
  // Output checks
  // ==========================================================================

  bit checking;
  int unknown_count;
  int read_count;
  int event_count;

  function automatic void report_unknown(input string name, input logic [63:0] value);
    unknown_count++;
    if (unknown_count <= MAX_REPORTS) begin
      $error("four-state: %s is %h at %0.1f ns", name, value, $realtime);
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(trig_valid)) begin
        report_unknown("trig_valid", 64'(trig_valid));
      end
      if ($isunknown(trig_event)) begin
        report_unknown("trig_event", 64'(trig_event));
      end
      if ($isunknown(scan_out)) begin
        report_unknown("scan_out", 64'(scan_out));
      end
      if (trig_valid === 1'b1) begin
        event_count++;
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      if ($isunknown(hreadyout)) begin
        report_unknown("hreadyout", 64'(hreadyout));
      end
      if ($isunknown(hresp)) begin
        report_unknown("hresp", 64'(hresp));
      end
    end
  end

  always @(negedge tck) begin
    if (checking) begin
      if ($isunknown(ijtag_so)) begin
        report_unknown("ijtag_so", 64'(ijtag_so));
      end
    end
  end

  // ==========================================================================
  // AHB master
  // ==========================================================================

  task automatic ahb_idle();
    hsel      = 1'b0;
    htrans    = TRANS_IDLE;
    hwrite    = 1'b0;
    haddr     = 16'h0000;
    hwdata    = 32'h0000_0000;
  endtask

  // One word transfer, address and data phase. A read's data is checked once
  // the slave completes it with OKAY.
  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic error);
    int waits;

    @(posedge hclk);
    #(DRIVE_NS);
    hsel   = 1'b1;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    haddr  = address;

    waits = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
      waits++;
      @(posedge hclk);
    end
    #(DRIVE_NS);
    ahb_idle();
    hwdata = data;

    waits = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
      waits++;
      @(posedge hclk);
    end
    if (waits >= AHB_WAIT_LIMIT) begin
      $error("four-state: transfer to %h not completed in %0d hclk cycles", address, AHB_WAIT_LIMIT);
    end
    rdata = hrdata;
    error = hresp;

    if (!write && checking) begin
      read_count++;
      if ($isunknown(error)) begin
        report_unknown($sformatf("hresp of the read of %h", address), 64'(error));
      end else if (error == 1'b0 && $isunknown(rdata)) begin
        report_unknown($sformatf("hrdata of the read of %h", address), 64'(rdata));
      end
    end
    #(DRIVE_NS);
    hwdata = 32'h0000_0000;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    ahb_transfer(1'b1, address, data, rdata, error);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] rdata);
    logic error;
    ahb_transfer(1'b0, address, 32'h0000_0000, rdata, error);
  endtask

  // ==========================================================================
  // Sample source
  // ==========================================================================

  bit          stream_on;
  logic [15:0] lfsr;
  int          cycle;

  // QPSK-like points of a 16-bit LFSR, one every SAMPLE_SPACING cycles
  always @(posedge clk) begin
    cycle++;
    #(DRIVE_NS);
    if (stream_on && cycle % SAMPLE_SPACING == 0) begin
      lfsr         = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      ch0_in_valid = 1'b1;
      ch0_in_i     = lfsr[0] ? 16'sd9000 : -16'sd9000;
      ch0_in_q     = lfsr[1] ? 16'sd9000 : -16'sd9000;
      ch1_in_valid = 1'b1;
      ch1_in_i     = lfsr[2] ? 16'sd9000 : -16'sd9000;
      ch1_in_q     = lfsr[3] ? 16'sd9000 : -16'sd9000;
    end else begin
      ch0_in_valid = 1'b0;
      ch1_in_valid = 1'b0;
    end
  end

  // ==========================================================================
  // IJTAG access
  // ==========================================================================

  // Shifts a pattern through the closed network, captures, and updates with
  // zeros, so every SIB stays closed.
  task automatic ijtag_access(input logic [15:0] pattern);
    @(negedge tck);
    ijtag_sel = 1'b1;
    ijtag_se  = 1'b1;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      ijtag_si = pattern[bit_index];
      @(negedge tck);
    end
    ijtag_si = 1'b0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      @(negedge tck);
    end
    ijtag_se = 1'b0;
    ijtag_ce = 1'b1;
    @(negedge tck);
    ijtag_ce = 1'b0;
    ijtag_ue = 1'b1;
    @(posedge tck);
    @(negedge tck);
    ijtag_ue  = 1'b0;
    ijtag_sel = 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_rst_n();
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b0;
    #(RST_NS);
    rst_n = 1'b1;
  endtask

  // hresetn is released on the falling hclk edge, as the system does.
  task automatic pulse_hresetn();
    @(negedge hclk);
    hresetn = 1'b0;
    #(HRESET_NS);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic pulse_tap_rst_n();
    @(negedge tck);
    tap_rst_n = 1'b0;
    #(TAP_RESET_NS);
    @(negedge tck);
    tap_rst_n = 1'b1;
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) @(posedge hclk);
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic configure_and_read();
    logic [31:0] rdata;

    ahb_read(REG_ID, rdata);
    if (rdata !== id_value) begin
      $error("four-state: ID reads %h", rdata);
    end
    ahb_write(REG_SCRATCH, 32'hA5C3_0F96);
    ahb_read(REG_SCRATCH, rdata);
    ahb_write(CH0_LIMIT_TABLE, 32'h0000_1234);
    ahb_read(CH0_LIMIT_TABLE, rdata);
    ahb_write(CH0_MAG_LIMIT, 32'h0000_0100);
    ahb_write(CH0_TRIGGER_MASK, 32'h0000_0008);
    ahb_write(CH0_CONTROL, 32'h0000_0003);
    ahb_write(CH1_MAG_LIMIT, 32'h0000_0100);
    ahb_write(CH1_TRIGGER_MASK, 32'h0000_0008);
    ahb_write(CH1_CONTROL, 32'h0000_0001);
    ahb_read(CH0_CONTROL, rdata);
    ahb_read(CH1_CONTROL, rdata);
  endtask

  initial begin
    // every input driven from time zero
    rst_n        = 1'b0;
    hresetn      = 1'b0;
    tap_rst_n    = 1'b0;
    ch0_in_valid = 1'b0;
    ch0_in_i     = 16'h0000;
    ch0_in_q     = 16'h0000;
    ch1_in_valid = 1'b0;
    ch1_in_i     = 16'h0000;
    ch1_in_q     = 16'h0000;
    hsize        = 3'd2;
    hburst       = 3'd0;
    hprot        = 4'b0011;
    hmastlock    = 1'b0;
    ijtag_sel    = 1'b0;
    ijtag_ce     = 1'b0;
    ijtag_se     = 1'b0;
    ijtag_ue     = 1'b0;
    ijtag_si     = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = 16'h0000;
    lfsr         = 16'hACE1;
    stream_on    = 1'b0;
    checking     = 1'b0;
    ahb_idle();

    // all resets together
    #(HRESET_NS);
    tap_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    settle();
    checking = 1'b1;
    $display("four-state: checks on at %0.1f ns", $realtime);

    // configuration, readback, stream and IJTAG
    configure_and_read();
    stream_on = 1'b1;
    fork
      repeat (STREAM_CYCLES) @(posedge clk);
      ijtag_access(16'hB2C5);
    join

    // each reset alone, with the stream running
    pulse_rst_n();
    settle();
    configure_and_read();
    pulse_hresetn();
    settle();
    configure_and_read();
    pulse_tap_rst_n();
    ijtag_access(16'h4D3A);
    repeat (STREAM_CYCLES / 2) @(posedge clk);

    $display("four-state: %0d reads, %0d trigger cycles, %0d unknown outputs", read_count, event_count, unknown_count);
    if (unknown_count == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $error("FOUR STATE FAIL: %0d unknown outputs after reset", unknown_count);
    end
    $finish;
  end

endmodule
