// ============================================================================
// kb_bus_bridge.sv
// Host bridge, register bus and memory host ports
// ============================================================================

module kb_bus_bridge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bridge_req,
  input  logic        bridge_we,
  input  logic [15:0] bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic [31:0] bridge_rdata,
  output logic        bridge_error,

  output logic        rb_req,
  output logic        rb_we,
  output logic [15:0] rb_addr,
  output logic [31:0] rb_wdata,
  input  logic [31:0] rb_rdata,
  input  logic        rb_hit,

  output logic [6:0]  ch0_host_req,
  output logic [6:0]  ch1_host_req,
  output logic        log_host_req,
  output logic        host_we,
  output logic [8:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic        ch0_host_done,
  input  logic [31:0] ch0_host_rdata,
  input  logic        ch1_host_done,
  input  logic [31:0] ch1_host_rdata,
  input  logic        log_host_done,
  input  logic [31:0] log_host_rdata
);

  typedef enum logic [2:0] {
    STATE_WAIT_LOW,
    STATE_IDLE,
    STATE_REGISTER,
    STATE_REGISTER_DATA,
    STATE_MEMORY,
    STATE_ACK
  } state_t;

  state_t      state;

  logic        request;

  logic        register_window;
  logic        log_window;
  logic        channel_window;
  logic [2:0]  memory;
  logic        memory_valid;
  logic [6:0]  memory_select;

  logic        cmd_we;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;

  logic        memory_done;
  logic [31:0] memory_rdata;

  logic        response_load;
  logic [31:0] response_rdata;
  logic        response_error;

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================

  // The synchronizer resets to 1. Only a real low of the request after rst_n
  // ends can then enable the bridge, never the reset value itself.
  kb_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_req),
    .q     (request)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // The payload is held stable while the request is high. It is decoded
  // directly in the cycle that the synchronized request is first seen.
  assign register_window = (bridge_addr[15:10] == 6'b000000);
  assign log_window      = (bridge_addr[15:11] == 5'b01000);
  assign channel_window  = bridge_addr[15];
  assign memory          = bridge_addr[13:11];

  // memories 5 and 6 (tap store, limit table) fill half of their window
  always_comb begin
    case (memory)
      3'd5,
      3'd6:    memory_valid = ~bridge_addr[10];
      3'd7:    memory_valid = 1'b0;
      default: memory_valid = 1'b1;
    endcase
  end

  always_comb begin
    memory_select = 7'b0000000;
    memory_select[memory] = channel_window & memory_valid;
  end

  // ==========================================================================
  // Bridge state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_WAIT_LOW;
      bridge_ack   <= 1'b0;
      rb_req       <= 1'b0;
      ch0_host_req <= 7'b0000000;
      ch1_host_req <= 7'b0000000;
      log_host_req <= 1'b0;
    end else begin
      rb_req <= 1'b0;

      case (state)
        STATE_WAIT_LOW: begin
          if (!request) begin
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (request) begin
            if (register_window) begin
              rb_req <= 1'b1;
              state  <= STATE_REGISTER;
            end else if (log_window) begin
              log_host_req <= 1'b1;
              state        <= STATE_MEMORY;
            end else if (channel_window & memory_valid) begin
              ch0_host_req <= bridge_addr[14] ? 7'b0000000 : memory_select;
              ch1_host_req <= bridge_addr[14] ? memory_select : 7'b0000000;
              state        <= STATE_MEMORY;
            end else begin
              bridge_ack <= 1'b1;
              state      <= STATE_ACK;
            end
          end
        end

        STATE_REGISTER: begin
          state <= STATE_REGISTER_DATA;
        end

        STATE_REGISTER_DATA: begin
          bridge_ack <= 1'b1;
          state      <= STATE_ACK;
        end

        STATE_MEMORY: begin
          if (memory_done) begin
            ch0_host_req <= 7'b0000000;
            ch1_host_req <= 7'b0000000;
            log_host_req <= 1'b0;
            bridge_ack   <= 1'b1;
            state        <= STATE_ACK;
          end
        end

        default: begin
          if (!request) begin
            bridge_ack <= 1'b0;
            state      <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Command registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_we    <= 1'b0;
      cmd_addr  <= 16'h0000;
      cmd_wdata <= 32'h0000_0000;
    end else if ((state == STATE_IDLE) && request) begin
      cmd_we    <= bridge_we;
      cmd_addr  <= bridge_addr;
      cmd_wdata <= bridge_wdata;
    end
  end

  assign rb_we      = cmd_we;
  assign rb_addr    = cmd_addr;
  assign rb_wdata   = cmd_wdata;
  assign host_we    = cmd_we;
  assign host_addr  = cmd_addr[10:2];
  assign host_wdata = cmd_wdata;

  // ==========================================================================
  // Response
  // ==========================================================================

  assign memory_done = ((|ch0_host_req) & ch0_host_done)
                     | ((|ch1_host_req) & ch1_host_done)
                     | (log_host_req & log_host_done);

  always_comb begin
    if (|ch0_host_req) begin
      memory_rdata = ch0_host_rdata;
    end else if (|ch1_host_req) begin
      memory_rdata = ch1_host_rdata;
    end else begin
      memory_rdata = log_host_rdata;
    end
  end

  always_comb begin
    response_load  = 1'b0;
    response_rdata = 32'h0000_0000;
    response_error = 1'b0;

    case (state)
      STATE_IDLE: begin
        response_load  = request & ~register_window & ~log_window & ~(channel_window & memory_valid);
        response_error = 1'b1;
      end

      STATE_REGISTER_DATA: begin
        response_load  = 1'b1;
        response_rdata = rb_rdata;
        response_error = ~rb_hit;
      end

      STATE_MEMORY: begin
        response_load  = memory_done;
        response_rdata = memory_rdata;
      end

      default: begin
      end
    endcase
  end

  // The response has no reset. A clk-domain reset after the acknowledge has
  // risen cannot change the data that the hclk side is reading.
  always_ff @(posedge clk) begin
    if (response_load) begin
      bridge_rdata <= response_rdata;
      bridge_error <= response_error;
    end
  end

endmodule
