// ============================================================================
// kb_ahb_slave.sv
// AHB-Lite slave and request side of the host bridge
// ============================================================================

module kb_ahb_slave (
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

  input  logic        clk_rst_n,

  output logic        bridge_req,
  output logic        bridge_we,
  output logic [15:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_REQUEST,
    STATE_DONE,
    STATE_ERROR_FIRST,
    STATE_ERROR_LAST
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        ack_seen;
  logic        clk_running;

  logic        accept;
  logic        transfer_error;
  logic        data_phase_free;

  logic        write_q;
  logic [15:0] addr_q;

  logic        payload_load;
  logic        request_set;
  logic        request_clear;
  logic        response_load;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  // Neither synchronizer is cleared by hresetn. After an AHB reset the slave
  // must still see an acknowledge of a request that the clk side accepted
  // before it, and must still see the clk domain held in reset.
  kb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (bridge_ack),
    .q     (ack_seen)
  );

  kb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_clk_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (clk_rst_n),
    .q     (clk_running)
  );

  // ==========================================================================
  // Address phase
  // ==========================================================================

  assign data_phase_free = (state == STATE_IDLE) | (state == STATE_DONE) | (state == STATE_ERROR_LAST);
  assign accept          = hsel & htrans[1] & hready & data_phase_free;
  assign transfer_error  = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | ~clk_running;

  always_ff @(posedge hclk) begin
    if (accept) begin
      write_q <= hwrite;
      addr_q  <= haddr;
    end
  end

  // ==========================================================================
  // Transfer state
  // ==========================================================================

  always_comb begin
    state_next    = state;
    payload_load  = 1'b0;
    request_set   = 1'b0;
    request_clear = 1'b0;
    response_load = 1'b0;

    case (state)
      STATE_WAIT: begin
        if (!clk_running) begin
          state_next = STATE_ERROR_FIRST;
        end else if (!ack_seen) begin
          payload_load = 1'b1;
          request_set  = 1'b1;
          state_next   = STATE_REQUEST;
        end
      end

      STATE_REQUEST: begin
        if (ack_seen) begin
          request_clear = 1'b1;
          response_load = 1'b1;
          state_next    = bridge_error ? STATE_ERROR_FIRST : STATE_DONE;
        end else if (!clk_running) begin
          request_clear = 1'b1;
          state_next    = STATE_ERROR_FIRST;
        end
      end

      STATE_ERROR_FIRST: begin
        state_next = STATE_ERROR_LAST;
      end

      default: begin
        if (accept) begin
          state_next = transfer_error ? STATE_ERROR_FIRST : STATE_WAIT;
        end else begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Request and payload
  // ==========================================================================

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bridge_req <= 1'b0;
    end else if (request_set) begin
      bridge_req <= 1'b1;
    end else if (request_clear) begin
      bridge_req <= 1'b0;
    end
  end

  // The payload has no reset. An AHB reset in mid-transfer cannot change the
  // address or data that the clk side may be capturing.
  always_ff @(posedge hclk) begin
    if (payload_load) begin
      bridge_we    <= write_q;
      bridge_addr  <= addr_q;
      bridge_wdata <= hwdata;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge hclk) begin
    if (response_load) begin
      hrdata <= bridge_rdata;
    end
  end

  assign hreadyout = data_phase_free;
  assign hresp     = (state == STATE_ERROR_FIRST) | (state == STATE_ERROR_LAST);

endmodule
