// ============================================================================
// tb_memory.sv
// Memory group stand-in with host port timing of the wrappers
// ============================================================================

`timescale 1ns/1ps

module tb_memory #(
  parameter int MEMORIES = 7,
  parameter int GROUP    = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [MEMORIES-1:0] host_req,
  input  logic                host_we,
  input  logic [8:0]          host_addr,
  input  logic [31:0]         host_wdata,
  output logic                host_done,
  output logic [31:0]         host_rdata
);

  typedef struct {
    realtime     time_ns;
    int          memory;
    int          addr;
    logic [31:0] data;
  } write_record_t;

  logic [31:0]   contents [MEMORIES][512];
  write_record_t writes   [$];

  // functional accesses that start with each new host request
  int            block_cycles = 0;

  int            block_left;
  logic          request_seen;
  logic          issued;
  logic [1:0]    done_pipe;
  logic [31:0]   read_word;
  int            selected;

  // ==========================================================================
  // Contents
  // ==========================================================================

  function automatic logic [31:0] initial_word(int memory, int addr);
    return {8'(GROUP), 8'(memory), 16'(addr)} ^ 32'hA5A5_0000;
  endfunction

  initial begin
    for (int m = 0; m < MEMORIES; m++) begin
      for (int a = 0; a < 512; a++) begin
        contents[m][a] = initial_word(m, a);
      end
    end
  end

  always_comb begin
    selected = -1;
    for (int m = 0; m < MEMORIES; m++) begin
      if (host_req[m]) begin
        selected = m;
      end
    end
  end

  // ==========================================================================
  // Host port
  // ==========================================================================

  // One access for each request level, issued in a cycle without a
  // functional access and completed two cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen  <= 1'b0;
      issued        <= 1'b0;
      done_pipe     <= 2'b00;
      block_left    <= 0;
      read_word     <= 32'h0;
    end else begin
      done_pipe <= {done_pipe[0], 1'b0};

      if (selected < 0) begin
        request_seen <= 1'b0;
        issued       <= 1'b0;
      end else if (!request_seen) begin
        request_seen <= 1'b1;
        if (block_cycles > 0) begin
          block_left <= block_cycles - 1;
        end else begin
          issue();
        end
      end else if (!issued) begin
        if (block_left > 0) begin
          block_left <= block_left - 1;
        end else begin
          issue();
        end
      end
    end
  end

  task automatic issue();
    issued        <= 1'b1;
    done_pipe[0]  <= 1'b1;
    if (host_we) begin
      contents[selected][int'(host_addr)] <= host_wdata;
      writes.push_back('{$realtime, selected, int'(host_addr), host_wdata});
    end
    read_word <= contents[selected][int'(host_addr)];
  endtask

  assign host_done  = done_pipe[1];
  assign host_rdata = done_pipe[1] ? read_word : 32'h0;

endmodule
