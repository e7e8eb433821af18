// ============================================================================
// kb_mbist.sv
// March C- memory BIST controller
// ============================================================================

module kb_mbist #(
  parameter int                  MEMORIES  = 7,
  parameter logic [MEMORIES-1:0] DEPTH_512 = MEMORIES'(7'b001_1111)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                bist_enable,

  // Test data register, tck domain
  input  logic                start,
  input  logic [MEMORIES-1:0] select,

  // Status
  output logic                done,
  output logic                fail,
  output logic [2:0]          fail_memory,
  output logic [8:0]          fail_address,

  // Wrapper BIST ports
  output logic [MEMORIES-1:0] bist_sel,
  output logic                bist_we,
  output logic                bist_re,
  output logic [8:0]          bist_addr,
  output logic [31:0]         bist_wdata,
  output logic [31:0]         bist_expect,
  output logic                bist_clear,
  input  logic [MEMORIES-1:0] bist_error,
  input  logic [8:0]          bist_error_addr [MEMORIES],
  input  logic [MEMORIES-1:0] bist_fail
);

  typedef enum logic [2:0] {
    STATE_IDLE   = 3'd0,
    STATE_CLEAR  = 3'd1,
    STATE_SELECT = 3'd2,
    STATE_MARCH  = 3'd3,
    STATE_DRAIN  = 3'd4,
    STATE_DONE   = 3'd5
  } state_t;

  localparam int         CLEAR_CYCLES = 4;
  localparam int         DRAIN_CYCLES = 8;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                bist_clk;
  logic                start_synchronized;
  logic [MEMORIES-1:0] select_synchronized;
  logic                armed;
  logic                test_begin;
  logic                running;
  logic                reset_hold;
  state_t              state;
  logic [2:0]          count;
  logic [MEMORIES-1:0] remaining;
  logic [MEMORIES-1:0] next_memory;
  logic                deep;
  logic [8:0]          last_address;
  logic [2:0]          element;
  logic                step;
  logic [8:0]          address;
  logic                pattern;
  logic                single_operation;
  logic                descending;
  logic                read_value;
  logic                operation_write;
  logic                operation_value;
  logic [8:0]          end_address;
  logic                collecting;
  logic                failure_seen;
  logic [2:0]          error_memory;
  logic [8:0]          error_address;

  // Start, on the ungated clock
  // The synchronizer resets to 1, so a start that is still high after a reset
  // must be seen low before it can begin a test.
  kb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start),
    .q     (start_synchronized)
  );

  assign test_begin = (state == STATE_IDLE) & bist_enable & armed & start_synchronized;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!start_synchronized) begin
      armed <= 1'b1;
    end else if (test_begin) begin
      armed <= 1'b0;
    end
  end

  // Reset opening
  // The gate is held open while rst_n is low. Simulation evaluates an
  // asynchronous reset only on its own edge or on a clock edge, so every flop
  // behind the gate then starts from its reset value whatever its power-up
  // state; in silicon the reset acts without the clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  // Controller clock gate
  // The gate stays open while a test runs, so that a drop of bist_enable
  // can stop the test and release the wrappers.
  kb_clock_gate u_cg (
    .clk         (clk),
    .enable      (bist_enable | running | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // Memory select
  kb_sync #(
    .WIDTH (MEMORIES)
  ) u_select_sync (
    .clk   (bist_clk),
    .rst_n (rst_n),
    .d     (select),
    .q     (select_synchronized)
  );

  assign next_memory  = remaining & (~remaining + 1'b1);
  assign last_address = {deep, 8'hFF};

  // March C- elements
  // 0 up (w0), 1 up (r0,w1), 2 up (r1,w0), 3 down (r0,w1), 4 down (r1,w0),
  // 5 up (r0)
  assign single_operation = (element == 3'd0) | (element == LAST_ELEMENT);
  assign descending       = (element == 3'd3) | (element == 3'd4);
  assign read_value       = (element == 3'd2) | (element == 3'd4);
  assign operation_write  = (element == 3'd0) | step;
  assign operation_value  = (element != 3'd0) & (step ^ read_value);
  assign end_address      = descending ? 9'd0 : last_address;

  // Sequencer
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= STATE_IDLE;
      running    <= 1'b0;
      done       <= 1'b0;
      count      <= '0;
      remaining  <= '0;
      deep       <= 1'b0;
      element    <= '0;
      step       <= 1'b0;
      address    <= '0;
      bist_sel   <= '0;
      bist_we    <= 1'b0;
      bist_re    <= 1'b0;
      bist_addr  <= '0;
      pattern    <= 1'b0;
      bist_clear <= 1'b0;
    end else if (running && !bist_enable) begin
      state      <= STATE_IDLE;
      running    <= 1'b0;
      bist_sel   <= '0;
      bist_we    <= 1'b0;
      bist_re    <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_we <= 1'b0;
      bist_re <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (test_begin) begin
            state      <= STATE_CLEAR;
            running    <= 1'b1;
            done       <= 1'b0;
            count      <= '0;
            bist_clear <= 1'b1;
          end
        end

        // The select synchronizer runs on the gated clock, so it is read
        // only after a few cycles of this clock.
        STATE_CLEAR: begin
          count <= count + 1'b1;
          if (count == 3'(CLEAR_CYCLES - 1)) begin
            state      <= STATE_SELECT;
            bist_clear <= 1'b0;
            remaining  <= select_synchronized;
          end
        end

        STATE_SELECT: begin
          bist_sel <= next_memory;
          if (remaining == '0) begin
            state <= STATE_DRAIN;
            count <= '0;
          end else begin
            state     <= STATE_MARCH;
            remaining <= remaining & ~next_memory;
            deep      <= |(next_memory & DEPTH_512);
            element   <= '0;
            step      <= 1'b0;
            address   <= '0;
          end
        end

        STATE_MARCH: begin
          bist_we   <= operation_write;
          bist_re   <= ~operation_write;
          bist_addr <= address;
          pattern   <= operation_value;

          if (!single_operation && !step) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            if (address != end_address) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element == LAST_ELEMENT) begin
              state <= STATE_SELECT;
            end else begin
              element <= element + 1'b1;
              address <= (element == 3'd2 || element == 3'd3) ? last_address : 9'd0;
            end
          end
        end

        // Waits for the last compare to reach the status registers
        STATE_DRAIN: begin
          count <= count + 1'b1;
          if (count == 3'(DRAIN_CYCLES - 1)) begin
            state   <= STATE_DONE;
            running <= 1'b0;
            done    <= 1'b1;
          end
        end

        // With bist_enable low the gate is closed and done holds, so the
        // result stays readable after the mode bit is cleared.
        STATE_DONE: begin
          if (armed) begin
            state <= STATE_IDLE;
            done  <= 1'b0;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign bist_wdata  = {32{pattern}};
  assign bist_expect = {32{pattern}};

  // First failure
  assign collecting = (state == STATE_SELECT) | (state == STATE_MARCH) | (state == STATE_DRAIN);

  always_comb begin
    error_memory  = '0;
    error_address = '0;
    for (int i = MEMORIES - 1; i >= 0; i--) begin
      if (bist_error[i]) begin
        error_memory  = 3'(i);
        error_address = bist_error_addr[i];
      end
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail         <= 1'b0;
      failure_seen <= 1'b0;
      fail_memory  <= '0;
      fail_address <= '0;
    end else if (test_begin) begin
      fail         <= 1'b0;
      failure_seen <= 1'b0;
      fail_memory  <= '0;
      fail_address <= '0;
    end else if (collecting) begin
      fail <= |bist_fail;
      if (!failure_seen && |bist_error) begin
        failure_seen <= 1'b1;
        fail_memory  <= error_memory;
        fail_address <= error_address;
      end
    end
  end

endmodule
