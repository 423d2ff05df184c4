diff -ruN a/rtl/datapath.sv b/rtl/datapath.sv
--- a/rtl/datapath.sv
+++ b/rtl/datapath.sv
@@ -20,6 +20,9 @@
   output logic        abort_pulse,
   output logic        zone_reject_pulse,
   output logic        event_pulse,
+  output logic        group_step_pulse,
+  output logic [7:0]  candidate_index,
+  output logic [2:0]  candidate_code,
 
   // SPI memory access
   input  logic        mem_req,
@@ -94,6 +97,8 @@
     .abort_pulse        (abort_pulse),
     .zone_reject_pulse  (zone_reject_pulse),
     .event_pulse        (event_pulse),
+    .candidate_index    (candidate_index),
+    .candidate_code_read (candidate_code),
     .mem_req            (mem_req),
     .mem_write          (mem_write),
     .mem_region         (mem_region),
@@ -287,4 +292,7 @@
   no_stray_accumulate : assert property (@(posedge clk_group[0])
     reading_enabled && !$past(sample_read, 8) |-> !accumulate_valid);
 
+  // the group step, for the record of a rejected schedule entry
+  assign group_step_pulse = group_stepped;
+
 endmodule
diff -ruN a/rtl/kleve_core.sv b/rtl/kleve_core.sv
--- a/rtl/kleve_core.sv
+++ b/rtl/kleve_core.sv
@@ -175,6 +175,9 @@
   logic        abort_pulse;
   logic        zone_reject_pulse;
   logic        event_pulse;
+  logic        group_step_pulse;
+  logic [7:0]  candidate_index;
+  logic [2:0]  candidate_code;
   logic        frame_overflow_pulse;
   logic        close_overflow_pulse;
   logic        mem_req;
@@ -206,6 +209,9 @@
     .abort_pulse       (abort_pulse),
     .zone_reject_pulse (zone_reject_pulse),
     .event_pulse       (event_pulse),
+    .group_step_pulse  (group_step_pulse),
+    .candidate_index   (candidate_index),
+    .candidate_code    (candidate_code),
     .mem_req           (mem_req),
     .mem_write         (mem_write),
     .mem_region        (mem_region),
@@ -303,6 +309,9 @@
     .abort_pulse          (abort_pulse),
     .zone_reject_pulse    (zone_reject_pulse),
     .event_pulse          (event_pulse),
+    .group_step_pulse     (group_step_pulse),
+    .candidate_index      (candidate_index),
+    .candidate_code       (candidate_code),
     .frame_overflow_pulse (frame_overflow_pulse),
     .close_overflow_pulse (close_overflow_pulse),
     .mem_req              (mem_req),
diff -ruN a/rtl/reg_bank.sv b/rtl/reg_bank.sv
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -23,6 +23,9 @@
   input  logic        abort_pulse,
   input  logic        zone_reject_pulse,
   input  logic        event_pulse,
+  input  logic        group_step_pulse,  // a group stepped in the cycle before
+  input  logic [7:0]  candidate_index,   // entry number of the last candidate fetched
+  input  logic [2:0]  candidate_code,    // its decimation code, as read
   input  logic        frame_overflow_pulse,
   input  logic        close_overflow_pulse,
 
@@ -36,7 +39,7 @@
   input  logic [63:0] mem_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4B4C4D31;
+  localparam logic [31:0] ID_VALUE = 32'h4B4C4D32;   // revision 2
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CONTROL = 8'h01;
@@ -49,6 +52,12 @@
   localparam logic [7:0] ADDR_STATUS = 8'h08;
   localparam logic [7:0] ADDR_ABORT_COUNT = 8'h09;
   localparam logic [7:0] ADDR_EVENT_COUNT = 8'h0A;
+  localparam logic [7:0] ADDR_REJECT_ZONE = 8'h0B;
+
+  // causes of a rejected schedule entry
+  localparam logic [1:0] CAUSE_CODE = 2'd1;     // invalid decimation code
+  localparam logic [1:0] CAUSE_DEPTH = 2'd2;    // start depth not greater than the running zone's
+  localparam logic [1:0] CAUSE_WINDOW = 2'd3;   // start depth not a window opening of the running zone
 
   typedef enum logic [1:0] {
     ACCESS_IDLE,
@@ -71,6 +80,10 @@
   logic [3:0]    status;
   logic [15:0]   abort_count;
   logic [15:0]   event_count;
+  logic [7:0]    reject_entry;
+  logic [1:0]    reject_cause;
+  logic [7:0]    reject_entry_next;
+  logic [1:0]    reject_cause_next;
 
   logic          register_write;
   logic [31:0]   register_value;
@@ -230,6 +243,42 @@
     end
   end
 
+  // REJECTED SCHEDULE ENTRY
+  // zone_reject_pulse comes one cycle after the rejection, and the scheduler's step registers
+  // still tell its kind in that cycle: event_pulse for entry 0 at an event start (only its code
+  // is checked there), group_step_pulse for a candidate turned away at its start depth, and
+  // neither for a candidate turned away when it was read, whose code then stands in
+  // candidate_code. The candidate's number stays in candidate_index until the next zone or event.
+  always_comb begin
+    if (event_pulse) begin
+      reject_entry_next = 8'd0;
+      reject_cause_next = CAUSE_CODE;
+    end else if (group_step_pulse) begin
+      reject_entry_next = candidate_index;
+      reject_cause_next = CAUSE_WINDOW;
+    end else begin
+      reject_entry_next = candidate_index;
+      reject_cause_next = (candidate_code > 3'd4) ? CAUSE_CODE : CAUSE_DEPTH;
+    end
+  end
+
+  // A rejection in the same cycle as a clearing write wins, as a status event does.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reject_entry <= '0;
+      reject_cause <= '0;
+    end else if (datapath_reset) begin
+      reject_entry <= '0;
+      reject_cause <= '0;
+    end else if (zone_reject_pulse) begin
+      reject_entry <= reject_entry_next;
+      reject_cause <= reject_cause_next;
+    end else if (register_write && (op_address == ADDR_REJECT_ZONE)) begin
+      reject_entry <= '0;
+      reject_cause <= '0;
+    end
+  end
+
   // REGISTER READ
   always_comb begin
     case (op_address)
@@ -244,6 +293,7 @@
       ADDR_STATUS: register_value = {28'd0, status};
       ADDR_ABORT_COUNT: register_value = {16'd0, abort_count};
       ADDR_EVENT_COUNT: register_value = {16'd0, event_count};
+      ADDR_REJECT_ZONE: register_value = {22'd0, reject_cause, reject_entry};
       default: register_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/zone_scheduler.sv b/rtl/zone_scheduler.sv
--- a/rtl/zone_scheduler.sv
+++ b/rtl/zone_scheduler.sv
@@ -25,6 +25,8 @@
   output logic        abort_pulse,
   output logic        zone_reject_pulse,
   output logic        event_pulse,
+  output logic [7:0]  candidate_index,   // entry number of the last candidate fetched
+  output logic [2:0]  candidate_code_read, // its decimation code, as read
 
   // SPI access to the schedule memory
   input  logic        mem_req,
@@ -474,6 +476,9 @@
     read_data <= ram_dout;
   end
 
+  assign candidate_index = fetch_index;
+  assign candidate_code_read = candidate_code;
+
   assign schedule_done = spi_done;
   assign schedule_rdata = read_data;
 
