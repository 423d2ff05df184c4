diff -ruN a/model/kleve_model_pkg.sv b/model/kleve_model_pkg.sv
--- a/model/kleve_model_pkg.sv
+++ b/model/kleve_model_pkg.sv
@@ -14,6 +14,15 @@
   localparam int CAUSE_DEPTH = 2;            // start not after the running zone's
   localparam int CAUSE_WINDOW = 3;           // start not on a window of the running zone
 
+  localparam logic [31:0] CHIP_ID = 32'h4B4C4D33;   // revision 3
+
+  // REJECT_ZONE after a rejection, from what it held; the first rejection since a clear is kept
+  function automatic logic [31:0] reject_zone_next(logic [31:0] held, int entry, int cause);
+    if (cause == CAUSE_NONE || held[9:8] != 2'd0)
+      return held;
+    return {22'h0, 2'(cause), 8'(entry)};
+  endfunction
+
   function automatic logic [15:0] header_word0(bit first, bit last, bit aborted, int rows);
     logic [5:0] count;
     count = rows[5:0];
diff -ruN a/tb/kleve_tb_pkg.sv b/tb/kleve_tb_pkg.sv
--- a/tb/kleve_tb_pkg.sv
+++ b/tb/kleve_tb_pkg.sv
@@ -49,13 +49,7 @@
 
     // REJECT_ZONE as the event leaves it, given what it held before
     function logic [31:0] reject_zone(logic [31:0] previous);
-      logic [7:0] entry;
-      logic [1:0] cause;
-      if (reject_cause == CAUSE_NONE)
-        return previous;
-      entry = reject_entry[7:0];
-      cause = reject_cause[1:0];
-      return {22'h0, cause, entry};
+      return reject_zone_next(previous, reject_entry, reject_cause);
     endfunction
 
     function int rows_within(int depth);
diff -ruN a/tb/tb_kleve.sv b/tb/tb_kleve.sv
--- a/tb/tb_kleve.sv
+++ b/tb/tb_kleve.sv
@@ -14,7 +14,6 @@
   localparam int REG_ABORT_COUNT = 8'h09;
   localparam int REG_EVENT_COUNT = 8'h0A;
   localparam int REG_REJECT_ZONE = 8'h0B;
-  localparam logic [31:0] CHIP_ID = 32'h4B4C4D32;
 
   localparam int REGION_REGISTERS = 0;
   localparam int REGION_SCHEDULE = 1;
@@ -1025,6 +1024,7 @@
     wait_input_idle();
     #2000.0;
     reg_expect(REG_STATUS, 32'h2, '1, "after an invalid code");
+    reg_expect(REG_REJECT_ZONE, 32'h0000_0308, '1, "after an invalid code that followed an off-grid entry");
     reject_zone_expect("after an invalid code that followed an off-grid entry");
     reg_write(REG_STATUS, 32'h2);
     reg_write(REG_REJECT_ZONE, 32'hFFFF_FFFF);
@@ -1080,6 +1080,7 @@
     reg_expect(REG_STATUS, 32'h2, '1, "after an invalid entry that starts before the running zone");
     reject_zone_expect("after an invalid entry that starts before the running zone");
     reg_write(REG_STATUS, 32'h2);
+    reg_write(REG_REJECT_ZONE, 32'h0);
 
     // Entry 0 with an invalid code: no window opens
     mem_write(REGION_SCHEDULE, 0, schedule_entry(0, increment_a, 6, phase_a, 0, 8));
@@ -1249,6 +1250,7 @@
     wait_input_idle();
     drain_outputs();
     reg_expect(REG_STATUS, 32'h2, '1, "after the rounding event");
+    reg_expect(REG_REJECT_ZONE, 32'h0000_0100, '1, "after the rounding event, over an invalid entry 0");
     reject_zone_expect("after the rounding event, over an invalid entry 0");
     reg_write(REG_STATUS, 32'h2);
   endtask
@@ -1288,33 +1290,64 @@
     drain_outputs();
   endtask
 
-  // Three events with a rejection each and no read between them; REJECT_ZONE keeps the last
+  // Three events with a rejection each and no clear of REJECT_ZONE between them, then two more after a
+  // clear. REJECT_ZONE must keep the first of each run while every event sets STATUS.zone_reject again.
+  // The first three are then repeated after a clear with no read between them, so that a read of
+  // REJECT_ZONE cannot be what keeps the first.
   task automatic run_reject_sequence(input int phase);
     expected_event record;
-    int entries [3];
-    int causes [3];
+    int entries [5];
+    int causes [5];
+    logic [31:0] held [5];
 
     mem_write(REGION_SCHEDULE, 0, schedule_entry(0, 32'h1234_5678, 0, phase, 0, 8));
     mem_write(REGION_SCHEDULE, 1, schedule_entry(16, 32'h0765_4321, 0, phase, 0, 8));
     mem_write(REGION_SCHEDULE, 2, schedule_entry(8, 32'h0765_4321, 0, phase, 0, 8));
     reg_write(REG_ZONES, 3);
-    entries = '{2, 1, 1};
-    causes = '{CAUSE_DEPTH, CAUSE_CODE, CAUSE_WINDOW};
-    for (int k = 0; k < 3; k++) begin
+    reg_write(REG_REJECT_ZONE, 32'h0);
+    entries = '{2, 1, 1, 1, 2};
+    causes = '{CAUSE_DEPTH, CAUSE_CODE, CAUSE_WINDOW, CAUSE_WINDOW, CAUSE_DEPTH};
+    held = '{32'h0000_0202, 32'h0000_0202, 32'h0000_0202, 32'h0000_0301, 32'h0000_0301};
+    for (int k = 0; k < 5; k++) begin
       if (k == 1)
         mem_write(REGION_SCHEDULE, 1, schedule_entry(16, 32'h0765_4321, 6, phase, 0, 8));
       if (k == 2)
         mem_write(REGION_SCHEDULE, 1, schedule_entry(18, 32'h0765_4321, 0, phase, 0, 8));
+      if (k == 3)
+        reg_write(REG_REJECT_ZONE, 32'h0000_0202);
+      if (k == 4)
+        mem_write(REGION_SCHEDULE, 1, schedule_entry(16, 32'h0765_4321, 0, phase, 0, 8));
       settle_configuration();
       queue_event(30, 8191, 0, record);
       if (record.reject_entry != entries[k] || record.reject_cause != causes[k])
         fail($sformatf("model: event %0d of the sequence rejects entry %0d cause %0d, expected %0d and %0d", k,
                        record.reject_entry, record.reject_cause, entries[k], causes[k]));
       wait_input_idle();
+      #1000.0;
+      reg_expect(REG_STATUS, 32'h2, '1, $sformatf("after rejection %0d of the sequence", k));
+      reg_expect(REG_REJECT_ZONE, held[k], '1, $sformatf("after rejection %0d of the sequence", k));
+      reject_zone_expect($sformatf("after rejection %0d of the sequence", k));
+      reg_write(REG_STATUS, 32'h2);
+    end
+
+    // No read between rejections
+    reg_write(REG_REJECT_ZONE, 32'h0);
+    for (int k = 0; k < 3; k++) begin
+      if (k == 1)
+        mem_write(REGION_SCHEDULE, 1, schedule_entry(16, 32'h0765_4321, 6, phase, 0, 8));
+      if (k == 2)
+        mem_write(REGION_SCHEDULE, 1, schedule_entry(18, 32'h0765_4321, 0, phase, 0, 8));
+      settle_configuration();
+      queue_event(30, 8191, 0, record);
+      if (record.reject_entry != entries[k] || record.reject_cause != causes[k])
+        fail($sformatf("model: event %0d of the unread sequence rejects entry %0d cause %0d, expected %0d and %0d",
+                       k, record.reject_entry, record.reject_cause, entries[k], causes[k]));
+      wait_input_idle();
     end
     #1000.0;
-    reg_expect(REG_REJECT_ZONE, 32'h0000_0301, '1, "after three rejections");
-    reject_zone_expect("after three rejections");
+    reg_expect(REG_STATUS, 32'h2, '1, "after three rejections with no read between them");
+    reg_expect(REG_REJECT_ZONE, 32'h0000_0202, '1, "after three rejections with no read between them");
+    reject_zone_expect("after three rejections with no read between them");
     reg_write(REG_STATUS, 32'h2);
   endtask
 
@@ -1425,7 +1458,8 @@
   // status event in the cycle of its bit's clearing write leaves the bit set. Both registers take the
   // rejection in the same cycle, so both sweeps must change from kept to cleared at the same step. With a
   // step below one core period, a step between the first (kept) and the last (cleared) puts the write into
-  // the rejection's own cycle.
+  // the rejection's own cycle. REJECT_ZONE is empty when the write of the first step arrives and holds the
+  // same rejection at each later kept step, so a recorded rejection looks the same as a held one there.
   localparam int SWEEP_DEPTH = 18;
   localparam int SWEEP_STEPS = 12;
   localparam realtime SWEEP_FIRST = 36.5;
@@ -1516,7 +1550,8 @@
   // frame timing. The write carries the value already held, so it changes nothing but the cycle it lands in.
   // The clearing sweep's last kept step put its write into the rejection's own cycle and at most three steps
   // share a cycle, so the steps from HELD_STEPS_BEFORE below the first cleared step up to it run from the
-  // cycle before B's to the cycle after. Revision 2 records every rejection, so B must be read at each step.
+  // cycle before B's to the cycle after. Revision 3 keeps the first rejection since a clear, so A must be read
+  // at each step.
   localparam int HELD_STEPS_BEFORE = 4;
 
   task automatic run_reject_held_sweep(input int phase, input int clear_step);
@@ -1533,7 +1568,7 @@
     reg_write(REG_ZONES, 2);
     held = {22'h0, 2'(CAUSE_CODE), 8'd1};
     rejection = {22'h0, 2'(CAUSE_WINDOW), 8'd1};
-    expected = rejection;
+    expected = held;
     first_step = (clear_step > HELD_STEPS_BEFORE) ? clear_step - HELD_STEPS_BEFORE : 0;
     last_step = (clear_step < SWEEP_STEPS) ? clear_step : SWEEP_STEPS - 1;
 
diff -ruN a/tb/unit/tb_reg_bank_clear.sv b/tb/unit/tb_reg_bank_clear.sv
--- a/tb/unit/tb_reg_bank_clear.sv
+++ b/tb/unit/tb_reg_bank_clear.sv
@@ -209,8 +209,9 @@
   endtask
 
   // REJECTION AGAINST A CLEARING WRITE
-  // The offset places the rejection's cycle against the write's: -1 before, 0 in it, 1 after.
-  // REJECT_ZONE first holds an older rejection, so a kept value is told from a stale one.
+  // The offset places the rejection's cycle against the write's: -1 before, 0 in it, 1 after. A
+  // rejection is recorded only into an empty REJECT_ZONE, except in the cycle of a write to it, where
+  // it is recorded whatever was held.
   function automatic logic [31:0] rejection_value(int kind, logic [7:0] entry, logic [2:0] code);
     if (kind == KIND_EVENT)
       return 32'h100;
@@ -220,32 +221,102 @@
       return {22'd0, (code > 3'd4) ? 2'd1 : 2'd2, entry};
   endfunction
 
+  function automatic logic [5:0] rejection_events(int kind);
+    return ZONE_REJECT | ((kind == KIND_EVENT) ? EVENT_START : 6'd0) | ((kind == KIND_STEP) ? GROUP_STEP : 6'd0);
+  endfunction
+
+  // An older rejection of another entry, cause 2, so that a kept value is told from a new one
+  function automatic logic [31:0] older_value(logic [7:0] entry);
+    return {22'd0, 2'd2, ~entry};
+  endfunction
+
+  task automatic load_older(input logic [7:0] entry);
+    candidate_index = ~entry;
+    candidate_code = 3'd0;
+    event_cycle(ZONE_REJECT);
+  endtask
+
+  function automatic string holding(bit held, logic [7:0] entry);
+    if (held)
+      return $sformatf("holding %h", older_value(entry));
+    return "empty";
+  endfunction
+
   task automatic rejection_trial(input int kind, input logic [7:0] entry, input logic [2:0] code,
-                                 input logic [7:0] clear_address, input int offset);
-    logic [5:0] events;
+                                 input logic [7:0] clear_address, input int offset, input bit held);
     logic [31:0] rejection;
     logic [31:0] clear_value;
+    logic [31:0] expected;
     string what;
 
     trial_count++;
     register_write(REG_STATUS, 32'hF);
     register_write(REG_REJECT_ZONE, 32'h0);
-    candidate_index = ~entry;
-    candidate_code = 3'd0;
-    event_cycle(ZONE_REJECT);
+    if (held)
+      load_older(entry);
 
     candidate_index = entry;
     candidate_code = code;
-    events = ZONE_REJECT | ((kind == KIND_EVENT) ? EVENT_START : 6'd0) | ((kind == KIND_STEP) ? GROUP_STEP : 6'd0);
     clear_value = (clear_address == REG_STATUS) ? 32'h2 : 32'hFFFF_FFFF;
-    register_write(clear_address, clear_value, events, offset);
+    register_write(clear_address, clear_value, rejection_events(kind), offset);
 
     rejection = rejection_value(kind, entry, code);
-    what = $sformatf("after rejection %h %s a write to %s", rejection, placement(offset), register_name(clear_address));
-    register_expect(REG_REJECT_ZONE, (offset < 0 && clear_address == REG_REJECT_ZONE) ? 32'h0 : rejection, what);
+    if (clear_address == REG_REJECT_ZONE && offset < 0)
+      expected = 32'h0;
+    else if (held && (clear_address != REG_REJECT_ZONE || offset < 0))
+      expected = older_value(entry);
+    else
+      expected = rejection;
+    what = $sformatf("after rejection %h %s a write to %s, %s", rejection, placement(offset),
+                     register_name(clear_address), holding(held, entry));
+    register_expect(REG_REJECT_ZONE, expected, what);
     register_expect(REG_STATUS, (offset < 0 && clear_address == REG_STATUS) ? 32'h0 : 32'h2, what);
   endtask
 
+  // A rejection with no write near it leaves a held one, and the next after a clear is recorded
+  task automatic first_rejection_trial(input int kind, input logic [7:0] entry, input logic [2:0] code);
+    logic [31:0] rejection;
+    string what;
+
+    trial_count++;
+    register_write(REG_REJECT_ZONE, 32'h0);
+    load_older(entry);
+    candidate_index = entry;
+    candidate_code = code;
+    rejection = rejection_value(kind, entry, code);
+    event_cycle(rejection_events(kind));
+    event_cycle(rejection_events(kind));
+    what = $sformatf("after rejection %h with no write, %s", rejection, holding(1'b1, entry));
+    register_expect(REG_REJECT_ZONE, older_value(entry), what);
+
+    register_write(REG_REJECT_ZONE, 32'h0);
+    register_expect(REG_REJECT_ZONE, 32'h0, $sformatf("after a clear, %s", holding(1'b1, entry)));
+    event_cycle(rejection_events(kind));
+    register_expect(REG_REJECT_ZONE, rejection, $sformatf("after rejection %h with no write, empty", rejection));
+    load_older(entry);
+    register_expect(REG_REJECT_ZONE, rejection, $sformatf("after rejection %h with no write, holding %h",
+                                                          older_value(entry), rejection));
+    register_write(REG_STATUS, 32'hF);
+  endtask
+
+  // The datapath soft reset empties REJECT_ZONE and keeps it empty while set, so the first rejection
+  // after it is recorded
+  task automatic datapath_reset_trial();
+    trial_count++;
+    register_write(REG_REJECT_ZONE, 32'h0);
+    load_older(8'd1);
+    register_write(REG_CONTROL, 32'h2);
+    register_expect(REG_REJECT_ZONE, 32'h0, "during the datapath soft reset");
+    candidate_index = 8'd7;
+    candidate_code = 3'd6;
+    event_cycle(ZONE_REJECT);
+    register_expect(REG_REJECT_ZONE, 32'h0, "after rejection 00000107 during the datapath soft reset");
+    register_write(REG_CONTROL, 32'h0);
+    event_cycle(ZONE_REJECT);
+    register_expect(REG_REJECT_ZONE, 32'h107, "after rejection 00000107 that follows the datapath soft reset");
+    register_write(REG_STATUS, 32'hF);
+  endtask
+
   // OTHER STATUS EVENTS AND ABORT_COUNT
   task automatic status_trial(input int status_bit, input int offset);
     logic [3:0] mask;
@@ -294,12 +365,18 @@
     find_write_edge();
 
     for (int stimulus = 0; stimulus < 8; stimulus++)
-      for (int offset = -1; offset <= 1; offset++) begin
-        rejection_trial(kinds[stimulus], entries[stimulus], codes[stimulus], REG_REJECT_ZONE, offset);
-        rejection_trial(kinds[stimulus], entries[stimulus], codes[stimulus], REG_STATUS, offset);
-      end
+      for (int held = 0; held <= 1; held++)
+        for (int offset = -1; offset <= 1; offset++) begin
+          rejection_trial(kinds[stimulus], entries[stimulus], codes[stimulus], REG_REJECT_ZONE, offset, held[0]);
+          rejection_trial(kinds[stimulus], entries[stimulus], codes[stimulus], REG_STATUS, offset, held[0]);
+        end
     $display("UNIT rejections against writes to REJECT_ZONE and STATUS: %0d trials", trial_count);
 
+    for (int stimulus = 0; stimulus < 8; stimulus++)
+      first_rejection_trial(kinds[stimulus], entries[stimulus], codes[stimulus]);
+    datapath_reset_trial();
+    $display("UNIT first rejection kept: %0d trials in all", trial_count);
+
     for (int status_bit = 0; status_bit < 4; status_bit++)
       for (int offset = -1; offset <= 1; offset++)
         status_trial(status_bit, offset);
