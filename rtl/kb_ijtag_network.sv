// ============================================================================
// kb_ijtag_network.sv
// IJTAG network of three SIBs and MBIST registers
// ============================================================================

module kb_ijtag_network (
  input  logic       tck,
  input  logic       tck_rst_n,
  input  logic       test_mode,
  input  logic       ijtag_sel,
  input  logic       ijtag_ce,
  input  logic       ijtag_se,
  input  logic       ijtag_ue,
  input  logic       ijtag_si,
  output logic       ijtag_so,

  // Segment 0 channel 0, 1 channel 1, 2 event log
  output logic [2:0] start,
  output logic [2:0] bist_mode,
  output logic [6:0] select       [3],
  input  logic [2:0] done,
  input  logic [2:0] fail,
  input  logic [2:0] fail_memory  [3],
  input  logic [8:0] fail_address [3]
);

  localparam int SEGMENTS = 3;

  logic              selected;
  logic              capture;
  logic              shift;
  logic              update;
  logic [SEGMENTS:0] chain;

  assign selected = ijtag_sel & ~test_mode;
  assign capture  = selected & ijtag_ce;
  assign shift    = selected & ijtag_se;
  assign update   = selected & ijtag_ue;

  assign chain[0] = ijtag_si;
  // A deselected network in test mode drives its output low, as the scan
  // outputs outside test mode, so that nothing of it is timed in shift.
  assign ijtag_so = chain[SEGMENTS] & ~test_mode;

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    logic [31:0] data_shift;
    logic [8:0]  data_update;
    logic [31:0] capture_word;
    logic        sib_shift;
    logic        sib_open;
    logic        sib_input;
    logic [13:0] status;
    logic        done_stable;
    logic        status_valid;

    // Status from the clk domain
    kb_sync #(
      .WIDTH (14)
    ) u_status_sync (
      .clk   (tck),
      .rst_n (tck_rst_n),
      .d     ({fail_address[s], fail_memory[s], fail[s], done[s]}),
      .q     (status)
    );

    // done is delayed one more tck cycle, so that the fail fields, which settle
    // no later than done, have passed their own synchronizers when it shows.
    always_ff @(posedge tck or negedge tck_rst_n) begin
      if (!tck_rst_n) begin
        done_stable <= 1'b0;
      end else begin
        done_stable <= status[0];
      end
    end

    assign status_valid = status[0] & done_stable;

    assign capture_word = {2'b00,
                           status_valid ? status[13:1] : 13'd0,
                           status_valid,
                           7'd0,
                           data_update};

    // Test data register, bit 0 next to the segment input
    always_ff @(posedge tck or negedge tck_rst_n) begin
      if (!tck_rst_n) begin
        data_shift <= '0;
      end else if (sib_open && capture) begin
        data_shift <= capture_word;
      end else if (sib_open && shift) begin
        data_shift <= {data_shift[30:0], chain[s]};
      end
    end

    // Segment insertion bit
    assign sib_input = sib_open ? data_shift[31] : chain[s];

    always_ff @(posedge tck or negedge tck_rst_n) begin
      if (!tck_rst_n) begin
        sib_shift <= 1'b0;
      end else if (capture) begin
        sib_shift <= sib_open;
      end else if (shift) begin
        sib_shift <= sib_input;
      end
    end

    assign chain[s+1] = sib_shift;

    // Update stage on the falling edge
    always_ff @(negedge tck or negedge tck_rst_n) begin
      if (!tck_rst_n) begin
        sib_open    <= 1'b0;
        data_update <= '0;
      end else if (update) begin
        sib_open <= sib_shift;
        if (sib_open) begin
          data_update <= data_shift[8:0];
        end
      end
    end

    assign start[s]     = data_update[0];
    assign bist_mode[s] = data_update[1];
    assign select[s]    = data_update[8:2];
  end

endmodule
