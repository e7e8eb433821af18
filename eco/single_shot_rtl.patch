# ==============================================================================
#  single_shot_rtl.patch
#  Release 1.1 single acquisition mode and revision
# ==============================================================================

--- a/rtl/kb_channel.sv
+++ b/rtl/kb_channel.sv
@@ -35,6 +35,8 @@
   output logic        cfg_arm,
   input  logic        hist_event,
   input  logic [31:0] hist_event_index,
+  input  logic        fire_event,
+  output logic        event_hold,
 
   input  logic        bist_enable,
   input  logic        mbist_start,
@@ -203,6 +205,7 @@
     .cfg_mod           (cfg_mod),
     .cfg_hist_enable   (cfg_hist_enable),
     .cfg_freeze_enable (cfg_freeze_enable),
+    .event_hold        (event_hold),
     .cfg_hist_post     (cfg_hist_post),
     .hist_rearm        (hist_rearm),
     .cfg_tim_kp        (cfg_tim_kp),
@@ -220,6 +223,7 @@
     .tap_set           (tap_set),
     .tap_busy          (tap_busy),
     .frozen            (frozen),
+    .hist_event        (fire_event),
     .smp_dropped       (smp_dropped),
     .meas_valid        (meas_valid),
     .smp_valid         (smp_valid)
--- a/rtl/kb_channel_regs.sv
+++ b/rtl/kb_channel_regs.sv
@@ -31,6 +31,7 @@
   output logic [1:0]  cfg_mod,
   output logic        cfg_hist_enable,
   output logic        cfg_freeze_enable,
+  output logic        event_hold,
   output logic [8:0]  cfg_hist_post,
   output logic        hist_rearm,
   output logic [3:0]  cfg_tim_kp,
@@ -50,6 +51,7 @@
   input  logic        tap_busy,
 
   input  logic        frozen,
+  input  logic        hist_event,
   input  logic        smp_dropped,
   input  logic        meas_valid,
   input  logic        smp_valid
@@ -94,6 +96,8 @@
   logic        active;
   logic        sample_armed;
   logic        overrun_flag;
+  logic        cfg_single;
+  logic        fired;
   logic [31:0] symbol_count;
   logic [23:0] sample_count;
 
@@ -126,6 +130,7 @@
       cfg_mod           <= 2'd0;
       cfg_hist_enable   <= 1'b0;
       cfg_freeze_enable <= 1'b0;
+      cfg_single        <= 1'b0;
       cfg_tim_kp        <= 4'd6;
       cfg_tim_ki        <= 4'd12;
       cfg_car_kp        <= 4'd6;
@@ -145,6 +150,7 @@
           cfg_mod           <= rb_wdata[3:2];
           cfg_hist_enable   <= rb_wdata[4];
           cfg_freeze_enable <= rb_wdata[5];
+          cfg_single        <= rb_wdata[6];
         end
         ADDR_TIMING_GAIN: begin
           cfg_tim_kp <= rb_wdata[3:0];
@@ -245,6 +251,25 @@
   end
 
   // ==========================================================================
+  // Single acquisition
+  // ==========================================================================
+
+  // Fired follows the freeze: the history event sets it, and an arm rise or
+  // rearm strobe in the same cycle wins. Only the hold crosses to the
+  // qualifier.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fired <= 1'b0;
+    end else if (arm_rise || hist_rearm) begin
+      fired <= 1'b0;
+    end else if (hist_event && cfg_single) begin
+      fired <= 1'b1;
+    end
+  end
+
+  assign event_hold = cfg_single & fired;
+
+  // ==========================================================================
   // Status and counters
   // ==========================================================================
 
@@ -281,7 +306,7 @@
     read_value   = 32'h0000_0000;
 
     case (rb_addr[7:0])
-      ADDR_CONTROL:      read_value = {26'b0, cfg_freeze_enable, cfg_hist_enable, cfg_mod, cfg_adapt, cfg_arm};
+      ADDR_CONTROL:      read_value = {25'b0, cfg_single, cfg_freeze_enable, cfg_hist_enable, cfg_mod, cfg_adapt, cfg_arm};
       ADDR_TAP_COMMAND:  read_value = {15'b0, tap_pending, 6'b0, tap_op, 5'b0, tap_set};
       ADDR_TIMING_GAIN:  read_value = {20'b0, cfg_tim_ki, 4'b0, cfg_tim_kp};
       ADDR_CARRIER_GAIN: read_value = {20'b0, cfg_car_ki, 4'b0, cfg_car_kp};
@@ -292,7 +317,7 @@
       ADDR_BURST_LENGTH: read_value = {24'b0, cfg_burst_len};
       ADDR_TRIGGER_MASK: read_value = {24'b0, cfg_trig_mask};
       ADDR_HISTORY:      read_value = {23'b0, cfg_hist_post};
-      ADDR_STATUS:       read_value = {28'b0, active, tap_pending, overrun_flag, frozen};
+      ADDR_STATUS:       read_value = {27'b0, fired, active, tap_pending, overrun_flag, frozen};
       ADDR_SYMBOL_COUNT: read_value = symbol_count;
       ADDR_SAMPLE_COUNT: read_value = {8'b0, sample_count};
       default:           register_hit = 1'b0;
--- a/rtl/kb_registers.sv
+++ b/rtl/kb_registers.sv
@@ -21,7 +21,7 @@
   output logic        bist_enable
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4B42_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4B42_0101;
 
   localparam logic [7:0] ADDR_ID          = 8'h00;
   localparam logic [7:0] ADDR_STATUS      = 8'h04;
--- a/rtl/kb_trigger.sv
+++ b/rtl/kb_trigger.sv
@@ -13,17 +13,21 @@
   input  logic [31:0] ch0_meas_index,
   input  logic [7:0]  ch0_trig_mask,
   input  logic        ch0_armed,
+  input  logic        ch0_hold,
   input  logic        ch1_meas_valid,
   input  logic [7:0]  ch1_meas_cause,
   input  logic [31:0] ch1_meas_index,
   input  logic [7:0]  ch1_trig_mask,
   input  logic        ch1_armed,
+  input  logic        ch1_hold,
 
   output logic        trig_valid,
   output logic [40:0] trig_event,
 
   output logic        ch0_hist_event,
   output logic        ch1_hist_event,
+  output logic        ch0_fire_event,
+  output logic        ch1_fire_event,
   output logic [31:0] hist_event_index,
 
   output logic [31:0] event_count,
@@ -58,6 +62,7 @@
   logic [1:0]  queue_valid;
   logic [40:0] queue_event [2];
   logic [1:0]  queue_valid_next;
+  logic        head_valid_copy;
   logic [40:0] queue_event_next [2];
 
   logic [1:0]  log_valid;
@@ -86,8 +91,8 @@
       qual_event[0] <= 41'd0;
       qual_event[1] <= 41'd0;
     end else begin
-      qual_valid[0] <= ch0_meas_valid & ch0_armed & (|ch0_qualified);
-      qual_valid[1] <= ch1_meas_valid & ch1_armed & (|ch1_qualified);
+      qual_valid[0] <= ch0_meas_valid & ch0_armed & (|ch0_qualified) & ~ch0_hold;
+      qual_valid[1] <= ch1_meas_valid & ch1_armed & (|ch1_qualified) & ~ch1_hold;
       qual_event[0] <= {1'b0, ch0_qualified, ch0_meas_index};
       qual_event[1] <= {1'b1, ch1_qualified, ch1_meas_index};
     end
@@ -150,6 +155,20 @@
   assign ch1_hist_event   = queue_valid[0] & queue_event[0][40];
   assign hist_event_index = queue_event[0][31:0];
 
+  // The same event again for the fired bits, from a second copy of the
+  // head's valid bit. The first copy's output is routed on the top metal
+  // layers of release 1.0, which the metal-only change leaves as they are.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      head_valid_copy <= 1'b0;
+    end else begin
+      head_valid_copy <= queue_valid_next[0];
+    end
+  end
+
+  assign ch0_fire_event = head_valid_copy & ~queue_event[0][40];
+  assign ch1_fire_event = head_valid_copy & queue_event[0][40];
+
   // ==========================================================================
   // Event log writer
   // ==========================================================================
--- a/rtl/kingbird.sv
+++ b/rtl/kingbird.sv
@@ -102,6 +102,10 @@
   logic [7:0]  ch1_trig_mask;
   logic        ch1_armed;
   logic        ch0_hist_event;
+  logic        ch0_hold;
+  logic        ch1_hold;
+  logic        ch0_fire_event;
+  logic        ch1_fire_event;
   logic        ch1_hist_event;
   logic [31:0] hist_event_index;
   logic [31:0] event_count;
@@ -267,6 +271,8 @@
     .cfg_arm            (ch0_armed),
     .hist_event         (ch0_hist_event),
     .hist_event_index   (hist_event_index),
+    .fire_event         (ch0_fire_event),
+    .event_hold         (ch0_hold),
     .bist_enable        (bist_enable),
     .mbist_start        (seg_start[0]),
     .mbist_select       (seg_select[0]),
@@ -302,6 +308,8 @@
     .cfg_arm            (ch1_armed),
     .hist_event         (ch1_hist_event),
     .hist_event_index   (hist_event_index),
+    .fire_event         (ch1_fire_event),
+    .event_hold         (ch1_hold),
     .bist_enable        (bist_enable),
     .mbist_start        (seg_start[1]),
     .mbist_select       (seg_select[1]),
@@ -324,15 +332,19 @@
     .ch0_meas_index      (ch0_meas_index),
     .ch0_trig_mask       (ch0_trig_mask),
     .ch0_armed           (ch0_armed),
+    .ch0_hold            (ch0_hold),
     .ch1_meas_valid      (ch1_meas_valid),
     .ch1_meas_cause      (ch1_meas_cause),
     .ch1_meas_index      (ch1_meas_index),
     .ch1_trig_mask       (ch1_trig_mask),
     .ch1_armed           (ch1_armed),
+    .ch1_hold            (ch1_hold),
     .trig_valid          (trig_valid),
     .trig_event          (trig_event),
     .ch0_hist_event      (ch0_hist_event),
     .ch1_hist_event      (ch1_hist_event),
+    .ch0_fire_event      (ch0_fire_event),
+    .ch1_fire_event      (ch1_fire_event),
     .hist_event_index    (hist_event_index),
     .event_count         (event_count),
     .log_pointer         (log_pointer),
