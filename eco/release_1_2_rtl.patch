# ==============================================================================
#  release_1_2_rtl.patch
#  Release 1.2 equalizer adaptation and reset-safe memory writes
# ==============================================================================

--- a/rtl/kb_carrier_loop.sv
+++ b/rtl/kb_carrier_loop.sv
@@ -21,6 +21,8 @@
   output logic signed [15:0] dec_i,
   output logic signed [15:0] dec_q,
   output logic        [7:0]  sym_point,
+  output logic               table_sel,
+  output logic        [7:0]  table_addr,
   output logic               sym_overrun,
 
   output logic               err_valid,
@@ -320,6 +322,16 @@
     end
   end
 
+  // Copies of sym_valid and sym_point from registers without reset, for the
+  // limit table's port alone: its select and address then never change with
+  // rst_n (see the SRAM port).
+  always_ff @(posedge clk) begin
+    table_sel <= rotate2_valid && !rotate2_error;
+    if (rotate2_valid && !rotate2_error) begin
+      table_addr <= {index_q, index_i};
+    end
+  end
+
   // error outputs
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/kb_channel.sv
+++ b/rtl/kb_channel.sv
@@ -118,6 +118,8 @@
   logic [15:0] dec_i;
   logic [15:0] dec_q;
   logic [7:0]  sym_point;
+  logic        table_sel;
+  logic [7:0]  table_addr;
   logic        sym_overrun;
   logic        err_valid;
   logic [15:0] err_i;
@@ -127,26 +129,33 @@
 
   // memory functional ports
   logic        ts_en;
+  logic        ts_sel;
   logic        ts_we;
   logic [7:0]  ts_addr;
   logic [31:0] ts_wdata;
   logic [31:0] ts_rdata;
   logic        lt_en;
+  logic        lt_sel;
   logic [7:0]  lt_addr;
   logic [15:0] lt_rdata;
   logic        raw0_en;
+  logic        raw0_sel;
   logic [8:0]  raw0_addr;
   logic [31:0] raw0_wdata;
   logic        raw1_en;
+  logic        raw1_sel;
   logic [8:0]  raw1_addr;
   logic [31:0] raw1_wdata;
   logic        interp_en;
+  logic        interp_sel;
   logic [8:0]  interp_addr;
   logic [31:0] interp_wdata;
   logic        equalized_en;
+  logic        equalized_sel;
   logic [8:0]  equalized_addr;
   logic [31:0] equalized_wdata;
   logic        measure_en;
+  logic        measure_sel;
   logic [8:0]  measure_addr;
   logic [31:0] measure_wdata;
 
@@ -290,6 +299,7 @@
     .tap_set          (tap_set),
     .tap_busy         (tap_busy),
     .ts_en            (ts_en),
+    .ts_sel           (ts_sel),
     .ts_we            (ts_we),
     .ts_addr          (ts_addr),
     .ts_wdata         (ts_wdata),
@@ -316,6 +326,8 @@
     .dec_i       (dec_i),
     .dec_q       (dec_q),
     .sym_point   (sym_point),
+    .table_sel   (table_sel),
+    .table_addr  (table_addr),
     .sym_overrun (sym_overrun),
     .err_valid   (err_valid),
     .err_i       (err_i),
@@ -331,6 +343,8 @@
     .dec_i           (dec_i),
     .dec_q           (dec_q),
     .sym_point       (sym_point),
+    .table_sel       (table_sel),
+    .table_addr      (table_addr),
     .sym_overrun     (sym_overrun),
     .arm_rise        (arm_rise),
     .cfg_avg_limit   (cfg_avg_limit),
@@ -338,6 +352,7 @@
     .cfg_region_mask (cfg_region_mask),
     .cfg_burst_len   (cfg_burst_len),
     .lt_en           (lt_en),
+    .lt_sel          (lt_sel),
     .lt_addr         (lt_addr),
     .lt_rdata        (lt_rdata),
     .meas_valid      (meas_valid),
@@ -372,18 +387,23 @@
     .hist_rearm        (hist_rearm),
     .arm_rise          (arm_rise),
     .raw0_en           (raw0_en),
+    .raw0_sel          (raw0_sel),
     .raw0_addr         (raw0_addr),
     .raw0_wdata        (raw0_wdata),
     .raw1_en           (raw1_en),
+    .raw1_sel          (raw1_sel),
     .raw1_addr         (raw1_addr),
     .raw1_wdata        (raw1_wdata),
     .interp_en         (interp_en),
+    .interp_sel        (interp_sel),
     .interp_addr       (interp_addr),
     .interp_wdata      (interp_wdata),
     .equalized_en      (equalized_en),
+    .equalized_sel     (equalized_sel),
     .equalized_addr    (equalized_addr),
     .equalized_wdata   (equalized_wdata),
     .measure_en        (measure_en),
+    .measure_sel       (measure_sel),
     .measure_addr      (measure_addr),
     .measure_wdata     (measure_wdata),
     .frozen            (frozen)
@@ -395,7 +415,7 @@
 
   kb_sram_512x32 u_raw0 (
     .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
-    .fn_en(raw0_en), .fn_we(1'b1), .fn_addr(raw0_addr), .fn_wdata(raw0_wdata), .fn_rdata(),
+    .fn_en(raw0_en), .fn_sel(raw0_sel), .fn_we(1'b1), .fn_addr(raw0_addr), .fn_wdata(raw0_wdata), .fn_rdata(),
     .host_req(host_req[0]), .host_we(host_we), .host_addr(host_addr), .host_wdata(host_wdata),
     .host_done(mem_host_done[0]), .host_rdata(mem_host_rdata[0]),
     .bist_enable(bist_enable), .bist_sel(bist_sel[0]), .bist_we(bist_we), .bist_re(bist_re),
@@ -405,7 +425,7 @@
 
   kb_sram_512x32 u_raw1 (
     .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
-    .fn_en(raw1_en), .fn_we(1'b1), .fn_addr(raw1_addr), .fn_wdata(raw1_wdata), .fn_rdata(),
+    .fn_en(raw1_en), .fn_sel(raw1_sel), .fn_we(1'b1), .fn_addr(raw1_addr), .fn_wdata(raw1_wdata), .fn_rdata(),
     .host_req(host_req[1]), .host_we(host_we), .host_addr(host_addr), .host_wdata(host_wdata),
     .host_done(mem_host_done[1]), .host_rdata(mem_host_rdata[1]),
     .bist_enable(bist_enable), .bist_sel(bist_sel[1]), .bist_we(bist_we), .bist_re(bist_re),
@@ -415,7 +435,7 @@
 
   kb_sram_512x32 u_sym_interp (
     .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
-    .fn_en(interp_en), .fn_we(1'b1), .fn_addr(interp_addr), .fn_wdata(interp_wdata), .fn_rdata(),
+    .fn_en(interp_en), .fn_sel(interp_sel), .fn_we(1'b1), .fn_addr(interp_addr), .fn_wdata(interp_wdata), .fn_rdata(),
     .host_req(host_req[2]), .host_we(host_we), .host_addr(host_addr), .host_wdata(host_wdata),
     .host_done(mem_host_done[2]), .host_rdata(mem_host_rdata[2]),
     .bist_enable(bist_enable), .bist_sel(bist_sel[2]), .bist_we(bist_we), .bist_re(bist_re),
@@ -425,7 +445,7 @@
 
   kb_sram_512x32 u_sym_equalized (
     .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
-    .fn_en(equalized_en), .fn_we(1'b1), .fn_addr(equalized_addr), .fn_wdata(equalized_wdata), .fn_rdata(),
+    .fn_en(equalized_en), .fn_sel(equalized_sel), .fn_we(1'b1), .fn_addr(equalized_addr), .fn_wdata(equalized_wdata), .fn_rdata(),
     .host_req(host_req[3]), .host_we(host_we), .host_addr(host_addr), .host_wdata(host_wdata),
     .host_done(mem_host_done[3]), .host_rdata(mem_host_rdata[3]),
     .bist_enable(bist_enable), .bist_sel(bist_sel[3]), .bist_we(bist_we), .bist_re(bist_re),
@@ -435,7 +455,7 @@
 
   kb_sram_512x32 u_sym_measure (
     .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
-    .fn_en(measure_en), .fn_we(1'b1), .fn_addr(measure_addr), .fn_wdata(measure_wdata), .fn_rdata(),
+    .fn_en(measure_en), .fn_sel(measure_sel), .fn_we(1'b1), .fn_addr(measure_addr), .fn_wdata(measure_wdata), .fn_rdata(),
     .host_req(host_req[4]), .host_we(host_we), .host_addr(host_addr), .host_wdata(host_wdata),
     .host_done(mem_host_done[4]), .host_rdata(mem_host_rdata[4]),
     .bist_enable(bist_enable), .bist_sel(bist_sel[4]), .bist_we(bist_we), .bist_re(bist_re),
@@ -445,7 +465,7 @@
 
   kb_sram_256x32 u_tap_store (
     .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
-    .fn_en(ts_en), .fn_we(ts_we), .fn_addr(ts_addr), .fn_wdata(ts_wdata), .fn_rdata(ts_rdata),
+    .fn_en(ts_en), .fn_sel(ts_sel), .fn_we(ts_we), .fn_addr(ts_addr), .fn_wdata(ts_wdata), .fn_rdata(ts_rdata),
     .host_req(host_req[5]), .host_we(host_we), .host_addr(host_addr[7:0]), .host_wdata(host_wdata),
     .host_done(mem_host_done[5]), .host_rdata(mem_host_rdata[5]),
     .bist_enable(bist_enable), .bist_sel(bist_sel[5]), .bist_we(bist_we), .bist_re(bist_re),
@@ -455,7 +475,7 @@
 
   kb_sram_256x16 u_limit_table (
     .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
-    .fn_en(lt_en), .fn_we(1'b0), .fn_addr(lt_addr), .fn_wdata(16'h0000), .fn_rdata(lt_rdata),
+    .fn_en(lt_en), .fn_sel(lt_sel), .fn_we(1'b0), .fn_addr(lt_addr), .fn_wdata(16'h0000), .fn_rdata(lt_rdata),
     .host_req(host_req[6]), .host_we(host_we), .host_addr(host_addr[7:0]), .host_wdata(host_wdata[15:0]),
     .host_done(mem_host_done[6]), .host_rdata(limit_host_rdata),
     .bist_enable(bist_enable), .bist_sel(bist_sel[6]), .bist_we(bist_we), .bist_re(bist_re),
--- a/rtl/kb_equalizer.sv
+++ b/rtl/kb_equalizer.sv
@@ -34,6 +34,7 @@
   output logic               eq_overrun,
   output logic               tap_busy,
   output logic               ts_en,
+  output logic               ts_sel,
   output logic               ts_we,
   output logic        [7:0]  ts_addr,
   output logic        [31:0] ts_wdata
@@ -197,6 +198,19 @@
   // second and fourth products can write the taps in the cycle they appear.
   // slot_position counts interpolants since the on-time interpolant of the
   // previous symbol and selects where the slot's data vector sits in the line.
+  //
+  // Adaptation switched on and off. slot_enabled follows CONTROL[1] one
+  // filter cycle late while no slot is in progress (no product issued and
+  // the slot not kept), so the operand register is loaded before the first
+  // product. Once a slot is in progress it falls with CONTROL[1] and rises
+  // again only at the next advance, so a slot interrupted by adaptation
+  // going off is never resumed. The filter clock stops while the channel is
+  // idle, and the timing recovery's clock starts with it, so slot_enabled
+  // has followed CONTROL[1] for at least one cycle when the first
+  // interpolant of the next stream arrives. A kept slot ends at once when
+  // adaptation is off (adapt_stop): it advances and drops its error, as a
+  // skipped slot does, so that neither the next on-time interpolant nor a
+  // tap command waits for it.
   logic [2:0] slot_count;
   logic [1:0] slot_position;
   logic       slot_kept;
@@ -216,9 +230,11 @@
   logic [2:0] position_sum;
   logic [2:0] position_next;
   logic       enabled_next;
+  logic       adapt_stop;
   logic       load_open;
   logic       load_slot;
 
+  assign adapt_stop   = slot_kept & ~cfg_adapt;
   assign skip_now     = arrive_mid & (int_next_stuffed | ~cfg_adapt | tap_busy | tap_start | ~slot_enabled);
   assign keep_now     = arrive_mid & ~skip_now;
   assign abort_now    = arrive_ontime & (slot_position == 2'd3);
@@ -227,13 +243,14 @@
   assign issue_slot   = ~filter_busy & ~skip_now & slot_open & slot_allowed;
   assign issue_next   = skip_now & cfg_adapt & ~filter_busy & (error_count >= 3'd2);
   assign count_issued = slot_count + 3'(issue_slot);
-  assign advance      = skip_now | abort_now | ((slot_kept | keep_now) & (count_issued == 3'd4));
+  assign advance      = skip_now | abort_now | adapt_stop | ((slot_kept | keep_now) & (count_issued == 3'd4));
   assign error_pop    = advance & (error_count != 3'd0);
 
   assign position_sum  = 3'(slot_position) + 3'(int_valid);
   assign position_next = advance ? position_sum - 3'd2 : position_sum;
   assign count_next    = advance ? 3'(issue_next) : count_issued;
-  assign enabled_next  = advance ? cfg_adapt : slot_enabled & cfg_adapt;
+  assign enabled_next  = (advance | ((count_next == 3'd0) & ~slot_kept & ~keep_now)) ? cfg_adapt
+                                                                                 : slot_enabled & cfg_adapt;
   assign load_open     = ~filter_next & cfg_adapt & enabled_next & (count_next != 3'd4) & position_next[1] & ~advance;
   assign load_slot     = load_open & ((count_next == 3'd0) | slot_kept | keep_now);
 
@@ -546,9 +563,11 @@
   logic [4:0]  read_index [3:1];
   logic [31:0] save_word;
 
-  // A request is taken once. It waits for the commits of a resolved slot, so a
+  // A request is taken once. It waits for the commits of a kept slot, so a
   // save or restore never meets a tap update, unless that slot has no error
-  // to work with, which would otherwise hold the request for ever.
+  // to work with, which would otherwise hold the request for ever. A kept
+  // slot ends at once when adaptation is off (adapt_stop), so with
+  // adaptation off a request waits for nothing.
   assign tap_start     = tap_req & ~tap_busy & ~tap_taken & ~(slot_kept & (error_count != 3'd0))
                          & ~(product_update & product_index[0]);
   assign tap_last      = tap_index == 5'(EQ_TAPS - 1);
@@ -577,8 +596,6 @@
       read_index <= '{default: '0};
       ts_en      <= 1'b0;
       ts_we      <= 1'b0;
-      ts_addr    <= '0;
-      ts_wdata   <= '0;
     end else begin
       tap_busy   <= tap_start | (tap_busy & (tap_issue | tap_clear | ts_en | read_valid[1] | read_valid[2]));
       tap_taken  <= tap_req & (tap_taken | tap_start);
@@ -595,12 +612,21 @@
         tap_index <= tap_index + 5'd1;
         tap_issue <= ~tap_last;
         ts_we     <= tap_kind == OP_SAVE;
-        ts_addr   <= {tap_bank, tap_index};
-        ts_wdata  <= save_word;
       end
     end
   end
 
+  // The tap store's select, address and data registers have no reset, so
+  // that rst_n can only lower the enables of a tap store access under way
+  // (see the SRAM port). ts_sel is a copy of ts_en.
+  always_ff @(posedge clk_filter) begin
+    ts_sel <= tap_issue;
+    if (!tap_start && tap_issue) begin
+      ts_addr  <= {tap_bank, tap_index};
+      ts_wdata <= save_word;
+    end
+  end
+
   // -------------------------------------------------------------------------
   // Input conditions
   // -------------------------------------------------------------------------
--- a/rtl/kb_history.sv
+++ b/rtl/kb_history.sv
@@ -35,19 +35,27 @@
   input  logic        hist_rearm,
   input  logic        arm_rise,
 
+  // Each bank's *_sel is a copy of its *_en from a register without reset,
+  // and the address and data registers have no reset, so that rst_n can only
+  // lower the enable of a bank write under way (see the SRAM port).
   output logic        raw0_en,
+  output logic        raw0_sel,
   output logic [8:0]  raw0_addr,
   output logic [31:0] raw0_wdata,
   output logic        raw1_en,
+  output logic        raw1_sel,
   output logic [8:0]  raw1_addr,
   output logic [31:0] raw1_wdata,
   output logic        interp_en,
+  output logic        interp_sel,
   output logic [8:0]  interp_addr,
   output logic [31:0] interp_wdata,
   output logic        equalized_en,
+  output logic        equalized_sel,
   output logic [8:0]  equalized_addr,
   output logic [31:0] equalized_wdata,
   output logic        measure_en,
+  output logic        measure_sel,
   output logic [8:0]  measure_addr,
   output logic [31:0] measure_wdata,
 
@@ -177,18 +185,21 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      raw0_en   <= 1'b0;
-      raw1_en   <= 1'b0;
-      raw_addr  <= 9'd0;
-      raw_wdata <= 32'd0;
+      raw0_en <= 1'b0;
+      raw1_en <= 1'b0;
     end else begin
       raw0_en <= raw_write & ~smp_index[0];
       raw1_en <= raw_write & smp_index[0];
+    end
+  end
 
-      if (smp_valid) begin
-        raw_addr  <= smp_index[9:1];
-        raw_wdata <= {smp_i, smp_q};
-      end
+  always_ff @(posedge clk) begin
+    raw0_sel <= raw_write & ~smp_index[0];
+    raw1_sel <= raw_write & smp_index[0];
+
+    if (smp_valid) begin
+      raw_addr  <= smp_index[9:1];
+      raw_wdata <= {smp_i, smp_q};
     end
   end
 
@@ -199,34 +210,34 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      interp_en       <= 1'b0;
-      interp_addr     <= 9'd0;
-      interp_wdata    <= 32'd0;
-      equalized_en    <= 1'b0;
-      equalized_addr  <= 9'd0;
-      equalized_wdata <= 32'd0;
-      measure_en      <= 1'b0;
-      measure_addr    <= 9'd0;
-      measure_wdata   <= 32'd0;
+      interp_en    <= 1'b0;
+      equalized_en <= 1'b0;
+      measure_en   <= 1'b0;
     end else begin
       interp_en    <= ontime & interp_allowed;
       equalized_en <= sym_valid & equalized_allowed;
       measure_en   <= meas_valid & measure_allowed;
+    end
+  end
 
-      if (ontime) begin
-        interp_addr  <= interp_count[8:0];
-        interp_wdata <= {int_i, int_q};
-      end
+  always_ff @(posedge clk) begin
+    interp_sel    <= ontime & interp_allowed;
+    equalized_sel <= sym_valid & equalized_allowed;
+    measure_sel   <= meas_valid & measure_allowed;
+
+    if (ontime) begin
+      interp_addr  <= interp_count[8:0];
+      interp_wdata <= {int_i, int_q};
+    end
 
-      if (sym_valid) begin
-        equalized_addr  <= equalized_count[8:0];
-        equalized_wdata <= {sym_i, sym_q};
-      end
+    if (sym_valid) begin
+      equalized_addr  <= equalized_count[8:0];
+      equalized_wdata <= {sym_i, sym_q};
+    end
 
-      if (meas_valid) begin
-        measure_addr  <= meas_index[8:0];
-        measure_wdata <= meas_word;
-      end
+    if (meas_valid) begin
+      measure_addr  <= meas_index[8:0];
+      measure_wdata <= meas_word;
     end
   end
 
--- a/rtl/kb_measure.sv
+++ b/rtl/kb_measure.sv
@@ -12,6 +12,8 @@
   input  logic signed [15:0] dec_i,
   input  logic signed [15:0] dec_q,
   input  logic        [7:0]  sym_point,
+  input  logic               table_sel,
+  input  logic        [7:0]  table_addr,
   input  logic               sym_overrun,
   input  logic               arm_rise,
 
@@ -21,6 +23,7 @@
   input  logic        [7:0]  cfg_burst_len,
 
   output logic               lt_en,
+  output logic               lt_sel,
   output logic        [7:0]  lt_addr,
   input  logic        [15:0] lt_rdata,
 
@@ -35,9 +38,11 @@
   // --------------------------------------------------------------------------
 
   // The carrier's output flops drive the table port directly, so the entry
-  // arrives two cycles after the strobe, in the compare cycle.
+  // arrives two cycles after the strobe, in the compare cycle. The select
+  // and address come from the carrier's copies without reset.
   assign lt_en   = sym_valid;
-  assign lt_addr = sym_point;
+  assign lt_sel  = table_sel;
+  assign lt_addr = table_addr;
 
   // --------------------------------------------------------------------------
   // Symbol index
--- a/rtl/kb_registers.sv
+++ b/rtl/kb_registers.sv
@@ -21,7 +21,7 @@
   output logic        bist_enable
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4B42_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4B42_0102;
 
   localparam logic [7:0] ADDR_ID          = 8'h00;
   localparam logic [7:0] ADDR_STATUS      = 8'h04;
--- a/rtl/kb_sram_256x16.sv
+++ b/rtl/kb_sram_256x16.sv
@@ -9,6 +9,7 @@
   input  logic        scan_en,
 
   input  logic        fn_en,
+  input  logic        fn_sel,
   input  logic        fn_we,
   input  logic [7:0]  fn_addr,
   input  logic [15:0] fn_wdata,
@@ -52,8 +53,9 @@
   // Reset opening
   // The gate is held open while rst_n is low. Simulation evaluates an
   // asynchronous reset only on its own edge or on a clock edge, so every flop
-  // behind the gate then starts from its reset value whatever its power-up
-  // state; in silicon the reset acts without the clock.
+  // with a reset behind the gate then starts from its reset value whatever
+  // its power-up state; in silicon the reset acts without the clock. The
+  // port's registers without reset settle in these edges.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       reset_hold <= 1'b1;
@@ -78,6 +80,7 @@
     .gated_clk                (gated_clk),
     .rst_n                    (rst_n),
     .fn_en                    (fn_en),
+    .fn_sel                   (fn_sel),
     .fn_we                    (fn_we),
     .fn_addr                  (fn_addr),
     .fn_wdata                 (fn_wdata),
--- a/rtl/kb_sram_256x32.sv
+++ b/rtl/kb_sram_256x32.sv
@@ -9,6 +9,7 @@
   input  logic        scan_en,
 
   input  logic        fn_en,
+  input  logic        fn_sel,
   input  logic        fn_we,
   input  logic [7:0]  fn_addr,
   input  logic [31:0] fn_wdata,
@@ -52,8 +53,9 @@
   // Reset opening
   // The gate is held open while rst_n is low. Simulation evaluates an
   // asynchronous reset only on its own edge or on a clock edge, so every flop
-  // behind the gate then starts from its reset value whatever its power-up
-  // state; in silicon the reset acts without the clock.
+  // with a reset behind the gate then starts from its reset value whatever
+  // its power-up state; in silicon the reset acts without the clock. The
+  // port's registers without reset settle in these edges.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       reset_hold <= 1'b1;
@@ -78,6 +80,7 @@
     .gated_clk                (gated_clk),
     .rst_n                    (rst_n),
     .fn_en                    (fn_en),
+    .fn_sel                   (fn_sel),
     .fn_we                    (fn_we),
     .fn_addr                  (fn_addr),
     .fn_wdata                 (fn_wdata),
--- a/rtl/kb_sram_512x32.sv
+++ b/rtl/kb_sram_512x32.sv
@@ -9,6 +9,7 @@
   input  logic        scan_en,
 
   input  logic        fn_en,
+  input  logic        fn_sel,
   input  logic        fn_we,
   input  logic [8:0]  fn_addr,
   input  logic [31:0] fn_wdata,
@@ -52,8 +53,9 @@
   // Reset opening
   // The gate is held open while rst_n is low. Simulation evaluates an
   // asynchronous reset only on its own edge or on a clock edge, so every flop
-  // behind the gate then starts from its reset value whatever its power-up
-  // state; in silicon the reset acts without the clock.
+  // with a reset behind the gate then starts from its reset value whatever
+  // its power-up state; in silicon the reset acts without the clock. The
+  // port's registers without reset settle in these edges.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       reset_hold <= 1'b1;
@@ -78,6 +80,7 @@
     .gated_clk                (gated_clk),
     .rst_n                    (rst_n),
     .fn_en                    (fn_en),
+    .fn_sel                   (fn_sel),
     .fn_we                    (fn_we),
     .fn_addr                  (fn_addr),
     .fn_wdata                 (fn_wdata),
--- a/rtl/kb_sram_port.sv
+++ b/rtl/kb_sram_port.sv
@@ -11,7 +11,10 @@
   input  logic                    rst_n,
 
   // Functional port
+  // fn_sel is a copy of fn_en from a register without reset: it selects the
+  // macro's address and data, which therefore never change with rst_n.
   input  logic                    fn_en,
+  input  logic                    fn_sel,
   input  logic                    fn_we,
   input  logic [ADDRESS_BITS-1:0] fn_addr,
   input  logic [DATA_BITS-1:0]    fn_wdata,
@@ -54,6 +57,7 @@
 );
 
   logic                    fn_access;
+  logic                    fn_route;
   logic                    host_request;
   logic                    host_write;
   logic [ADDRESS_BITS-1:0] host_address;
@@ -77,47 +81,63 @@
 
   // Host input registers
   // The host port comes from the bridge at the far end of the die, so its
-  // inputs are registered at the macro before they meet the access mux.
+  // inputs are registered at the macro before they meet the access mux. The
+  // address and data registers have no reset (see the selection below).
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       host_request <= 1'b0;
       host_write   <= 1'b0;
-      host_address <= '0;
-      host_data    <= '0;
     end else begin
       host_request <= host_req;
       host_write   <= host_we;
-      host_address <= host_addr;
-      host_data    <= host_wdata;
     end
   end
 
+  always_ff @(posedge gated_clk) begin
+    host_address <= host_addr;
+    host_data    <= host_wdata;
+  end
+
   // Functional and host selection
+  // rst_n is asserted asynchronously, also just before an edge at which the
+  // macro writes. Every register that selects or drives the macro's address
+  // and data has no reset: fn_sel, fn_addr and fn_wdata in the functional
+  // unit, host_address and host_data here, and host_busy, which would
+  // otherwise reissue a finished host access as it falls. A reset can then
+  // only lower the enables of the access under way, so a write in flight is
+  // made at its own word with its own data or not made, and no other word
+  // changes. In functional operation fn_sel equals fn_en, and bist_enable is
+  // 0 through the reset. The registers without reset settle in the first
+  // edges of the reset, since the gate is held open while rst_n is low.
   assign fn_access   = fn_en & ~bist_enable;
-  assign host_issue  = host_request & ~host_busy & ~fn_access;
+  assign fn_route    = fn_sel & ~bist_enable;
+  assign host_issue  = host_request & ~host_busy & ~fn_route;
   assign host_access = host_issue & ~bist_enable;
 
-  assign macro_memory_enable = fn_access | host_access;
-  assign macro_write_enable  = fn_access ? fn_we    : host_access & host_write;
-  assign macro_read_enable   = fn_access ? ~fn_we   : host_access & ~host_write;
-  assign macro_address       = fn_access ? fn_addr  : host_address;
-  assign macro_write_data    = fn_access ? fn_wdata : host_data;
+  assign macro_memory_enable = fn_sel ? fn_access            : host_access;
+  assign macro_write_enable  = fn_sel ? fn_access & fn_we    : host_access & host_write;
+  assign macro_read_enable   = fn_sel ? fn_access & ~fn_we   : host_access & ~host_write;
+  assign macro_address       = fn_sel ? fn_addr              : host_address;
+  assign macro_write_data    = fn_sel ? fn_wdata             : host_data;
 
   // Host handshake
   // A new host access needs host_req low after the previous one, so a request
-  // held over host_done is never issued twice.
+  // held over host_done is never issued twice. host_busy has no reset: it
+  // clears at the first edge of a reset, once host_request is low.
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
-      host_busy  <= 1'b0;
       host_stage <= 1'b0;
       host_done  <= 1'b0;
     end else begin
-      host_busy  <= host_issue | (host_busy & host_request);
       host_stage <= host_issue;
       host_done  <= host_stage;
     end
   end
 
+  always_ff @(posedge gated_clk) begin
+    host_busy <= host_issue | (host_busy & host_request);
+  end
+
   // Read register
   // The register has no load enable, which would sit in the block's tightest
   // path. The macro holds A_DOUT from one read to the next, so every gated
@@ -136,24 +156,26 @@
   assign host_rdata = read_register;
 
   // BIST input registers
+  // The BIST port's address and data registers have no reset either.
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       macro_bist_memory_enable <= 1'b0;
       macro_bist_write_enable  <= 1'b0;
       macro_bist_read_enable   <= 1'b0;
-      macro_bist_address       <= '0;
-      macro_bist_write_data    <= '0;
       expect_issue             <= '0;
     end else begin
       macro_bist_memory_enable <= bist_sel & (bist_we | bist_re);
       macro_bist_write_enable  <= bist_sel & bist_we;
       macro_bist_read_enable   <= bist_sel & bist_re & ~bist_we;
-      macro_bist_address       <= bist_addr;
-      macro_bist_write_data    <= bist_wdata;
       expect_issue             <= bist_expect;
     end
   end
 
+  always_ff @(posedge gated_clk) begin
+    macro_bist_address    <= bist_addr;
+    macro_bist_write_data <= bist_wdata;
+  end
+
   assign read_issue = macro_bist_read_enable;
 
   // BIST compare pipeline
--- a/rtl/kb_trigger.sv
+++ b/rtl/kb_trigger.sv
@@ -72,6 +72,7 @@
   logic        log_second_word;
 
   logic        log_en;
+  logic        log_sel;
   logic [8:0]  log_addr;
   logic [31:0] log_wdata;
 
@@ -221,26 +222,32 @@
     if (!rst_n) begin
       log_second_word <= 1'b0;
       log_en          <= 1'b0;
-      log_addr        <= 9'd0;
-      log_wdata       <= 32'd0;
       event_count     <= 32'd0;
     end else begin
       log_en <= log_valid[0];
 
       if (log_valid[0]) begin
-        log_addr        <= {event_count[7:0], log_second_word};
         log_second_word <= ~log_second_word;
 
         if (log_second_word) begin
-          log_wdata   <= {23'b0, log_event[0][40:32]};
           event_count <= event_count + 32'd1;
-        end else begin
-          log_wdata   <= log_event[0][31:0];
         end
       end
     end
   end
 
+  // The log's select, address and data registers have no reset, so that
+  // rst_n can only lower the enable of a log write under way (see the SRAM
+  // port). log_sel is a copy of log_en.
+  always_ff @(posedge clk) begin
+    log_sel <= log_valid[0];
+
+    if (log_valid[0]) begin
+      log_addr  <= {event_count[7:0], log_second_word};
+      log_wdata <= log_second_word ? {23'b0, log_event[0][40:32]} : log_event[0][31:0];
+    end
+  end
+
   assign log_pointer = event_count[7:0];
 
   // ==========================================================================
@@ -252,6 +259,7 @@
     .rst_n           (rst_n),
     .scan_en         (scan_en),
     .fn_en           (log_en),
+    .fn_sel          (log_sel),
     .fn_we           (1'b1),
     .fn_addr         (log_addr),
     .fn_wdata        (log_wdata),
