diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=errors",
       "+test=resets",
       "+test=spi",
-      "+test=shift"
+      "+test=shift",
+      "+test=schedule"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/model/kleve_model_pkg.sv b/model/kleve_model_pkg.sv
--- a/model/kleve_model_pkg.sv
+++ b/model/kleve_model_pkg.sv
@@ -8,6 +8,12 @@
   localparam int TAPS = 16;
   localparam int LINES = 4;
 
+  // REJECT_ZONE CAUSES
+  localparam int CAUSE_NONE = 0;
+  localparam int CAUSE_CODE = 1;             // invalid decimation code
+  localparam int CAUSE_DEPTH = 2;            // start not after the running zone's
+  localparam int CAUSE_WINDOW = 3;           // start not on a window of the running zone
+
   function automatic logic [15:0] header_word0(bit first, bit last, bit aborted, int rows);
     logic [5:0] count;
     count = rows[5:0];
@@ -68,6 +74,8 @@
     logic [63:0] coefficients [2][256];
     int zones;
     logic [31:0] start_phase [LINES];
+    int reject_entry;                        // of the last run_event
+    int reject_cause;
 
     function new();
       foreach (quarter_table[i])
@@ -79,6 +87,8 @@
       zones = 1;
       foreach (start_phase[l])
         start_phase[l] = '0;
+      reject_entry = 0;
+      reject_cause = CAUSE_NONE;
     endfunction
 
     function int sine(logic [9:0] theta);
@@ -119,7 +129,8 @@
 
     // Runs one event of depth_count groups; samples[4n + l] is line l at depth n.
     // rows gets every row that the event completes, row_last_depth the depth whose group completes it,
-    // and reject_depth the depth at which a schedule entry was rejected (-1 if none).
+    // and reject_depth the depth at which a schedule entry was rejected (-1 if none). The entry and its
+    // cause are left in reject_entry and reject_cause (both 0 if none).
     function void run_event(const ref int samples[$], input int depth_count, output row_t rows[$],
                             output int row_last_depth[$], output int reject_depth);
       int entries;
@@ -143,12 +154,15 @@
       rows.delete();
       row_last_depth.delete();
       reject_depth = -1;
+      reject_entry = 0;
+      reject_cause = CAUSE_NONE;
       entries = (zones == 0) ? 1 : ((zones > 256) ? 256 : zones);
 
       // Zone 0
       entry = schedule[0];
       if (entry_code(entry) > 4) begin
         reject_depth = 0;
+        reject_cause = CAUSE_CODE;
         return;
       end
       zone_start = 0;
@@ -164,27 +178,34 @@
         int mi;
         int mq;
 
-        // Zone change or rejection
-        if (!frozen && candidate < entries) begin
+        // Zone change at the candidate's start depth, or rejection there if no window opens
+        if (!frozen && candidate < entries && n > zone_start && entry_start(schedule[candidate]) == n) begin
           entry = schedule[candidate];
-          if (entry_start(entry) <= zone_start) begin
+          if ((n - zone_start) % decimation == 0) begin
+            zone_start = n;
+            decimation = 4 + entry_code(entry);
+            zone_set = int'(entry[6]);
+            zone_phase = int'(entry[12:7]);
+            zone_gain = int'(entry[5:0]);
+            increment = entry[47:16];
+            candidate++;
+          end
+          else begin
             frozen = 1;
             reject_depth = n;
+            reject_entry = candidate;
+            reject_cause = CAUSE_WINDOW;
           end
-          else if (entry_start(entry) == n) begin
-            if (entry_code(entry) <= 4 && (n - zone_start) % decimation == 0) begin
-              zone_start = n;
-              decimation = 4 + entry_code(entry);
-              zone_set = int'(entry[6]);
-              zone_phase = int'(entry[12:7]);
-              zone_gain = int'(entry[5:0]);
-              increment = entry[47:16];
-              candidate++;
-            end
-            else begin
-              frozen = 1;
-              reject_depth = n;
-            end
+        end
+
+        // Candidate read as the running zone begins; an invalid code outranks a start that is not greater
+        if (!frozen && candidate < entries && n == zone_start) begin
+          entry = schedule[candidate];
+          if (entry_code(entry) > 4 || entry_start(entry) <= zone_start) begin
+            frozen = 1;
+            reject_depth = n;
+            reject_entry = candidate;
+            reject_cause = (entry_code(entry) > 4) ? CAUSE_CODE : CAUSE_DEPTH;
           end
         end
 
diff -ruN a/tb/kleve_tb_pkg.sv b/tb/kleve_tb_pkg.sv
--- a/tb/kleve_tb_pkg.sv
+++ b/tb/kleve_tb_pkg.sv
@@ -8,6 +8,8 @@
     row_t rows[$];                   // rows of all queued groups
     int row_last_depth[$];
     int reject_depth;
+    int reject_entry;
+    int reject_cause;
     realtime group_edge[$];          // rising in_clk edge that starts each group
     realtime group_time[$];          // launch of each group's last word
     int exact_rows;                  // -1 while the end point is uncertain
@@ -23,6 +25,8 @@
       this.number = number;
       depth_count = 0;
       reject_depth = -1;
+      reject_entry = 0;
+      reject_cause = CAUSE_NONE;
       exact_rows = 0;
       rows_low = 0;
       rows_high = 0;
@@ -43,6 +47,17 @@
       return count;
     endfunction
 
+    // REJECT_ZONE as the event leaves it, given what it held before
+    function logic [31:0] reject_zone(logic [31:0] previous);
+      logic [7:0] entry;
+      logic [1:0] cause;
+      if (reject_cause == CAUSE_NONE)
+        return previous;
+      entry = reject_entry[7:0];
+      cause = reject_cause[1:0];
+      return {22'h0, cause, entry};
+    endfunction
+
     function int rows_within(int depth);
       int count;
       count = 0;
diff -ruN a/tb/tb_kleve.sv b/tb/tb_kleve.sv
--- a/tb/tb_kleve.sv
+++ b/tb/tb_kleve.sv
@@ -13,7 +13,8 @@
   localparam int REG_STATUS = 8'h08;
   localparam int REG_ABORT_COUNT = 8'h09;
   localparam int REG_EVENT_COUNT = 8'h0A;
-  localparam logic [31:0] CHIP_ID = 32'h4B4C4D31;
+  localparam int REG_REJECT_ZONE = 8'h0B;
+  localparam logic [31:0] CHIP_ID = 32'h4B4C4D32;
 
   localparam int REGION_REGISTERS = 0;
   localparam int REGION_SCHEDULE = 1;
@@ -137,6 +138,7 @@
   int expected_aborts = 0;
   int flush_cycles = 2048;
   realtime flush_set_time = 0.0;
+  logic [31:0] reject_zone_expected = '0;
   bit output_check_on = 1'b0;
   bit timing_check_on = 1'b0;
   bit cut_allowed = 1'b0;
@@ -155,6 +157,7 @@
       model.start_phase[l] = '0;
     flush_cycles = 2048;
     flush_set_time = $realtime;
+    reject_zone_expected = '0;
   endfunction
 
   // INPUT DRIVER
@@ -264,6 +267,8 @@
     event_record = new(number);
     model.run_event(samples, depth_count, event_record.rows, event_record.row_last_depth,
                     event_record.reject_depth);
+    event_record.reject_entry = model.reject_entry;
+    event_record.reject_cause = model.reject_cause;
     event_record.depth_count = depth_count;
     event_record.exact_rows = event_record.rows.size();
     event_record.rows_low = event_record.exact_rows;
@@ -276,6 +281,7 @@
       events_started++;
       pending.push_back(event_record);
       all_events.push_back(event_record);
+      reject_zone_expected = event_record.reject_zone(reject_zone_expected);
     end
     for (int n = 0; n < depth_count; n++) begin
       int tag;
@@ -437,6 +443,8 @@
       flush_cycles = int'(value[15:0]);
       flush_set_time = spi_last_bit_time + WRITE_LATENCY;
     end
+    if (address == REG_REJECT_ZONE || (address == REG_CONTROL && value[1]))
+      reject_zone_expected = '0;
   endtask
 
   task automatic reg_expect(input int address, input logic [31:0] expected, input logic [31:0] mask = '1,
@@ -447,6 +455,20 @@
       fail($sformatf("register 0x%02h %s: expected %h (mask %h), got %h", address, what, expected, mask, data));
   endtask
 
+  task automatic reject_zone_expect(input string what);
+    reg_expect(REG_REJECT_ZONE, reject_zone_expected, '1, what);
+  endtask
+
+  // The model's rejection for an event, against what the run's schedule implies
+  function automatic void model_reject_check(expected_event event_record, int depth, int entry, int cause,
+                                             string what);
+    if (event_record.reject_depth != depth || event_record.reject_entry != entry ||
+        event_record.reject_cause != cause)
+      fail($sformatf("model: %s rejected at depth %0d as entry %0d cause %0d, expected %0d, %0d and %0d", what,
+                     event_record.reject_depth, event_record.reject_entry, event_record.reject_cause, depth, entry,
+                     cause));
+  endfunction
+
   task automatic mem_write(input int region, input int address, input logic [63:0] value,
                            input bit effective = 1'b1);
     spi_write(region, address, value);
@@ -962,26 +984,42 @@
     reg_write(REG_ZONES, 10);
     configure_start_phases();
     settle_configuration();
+    reg_expect(REG_REJECT_ZONE, 32'h0, '1, "after reset");
 
     // Off-grid entry rejected; zone 7 runs to the end
     queue_event(220, 8191, 0, record);
     if (record.reject_depth != 181)
       fail($sformatf("model: off-grid entry rejected at %0d", record.reject_depth));
+    model_reject_check(record, 181, 8, CAUSE_WINDOW, "off-grid entry 8");
     wait_input_idle();
     #2000.0;
     reg_expect(REG_STATUS, 32'h2, '1, "after an off-grid entry");
+    reject_zone_expect("after an off-grid entry");
     reg_write(REG_STATUS, 32'h2);
     reg_expect(REG_STATUS, 32'h0, '1, "after clearing zone_reject");
+    reject_zone_expect("after a write to STATUS");
 
-    // Entry 8 on the grid but with an invalid code; entry 9 must stay unused
+    // Entry 8 on the grid but with an invalid code; entry 9 must stay unused. The code is checked when
+    // the entry is read, as zone 7 begins at 152, and the event that follows ends before 184.
     mem_write(REGION_SCHEDULE, 8, schedule_entry(184, increment_a, 5, phase_a, 0, 8));
     settle_configuration();
     queue_event(230, 8191, 4, record);
-    if (record.reject_depth != 184)
+    if (record.reject_depth != 152)
       fail($sformatf("model: invalid code rejected at %0d", record.reject_depth));
+    model_reject_check(record, 152, 8, CAUSE_CODE, "entry 8 with code 5");
     wait_input_idle();
     #2000.0;
     reg_expect(REG_STATUS, 32'h2, '1, "after an invalid code");
+    reject_zone_expect("after an invalid code that followed an off-grid entry");
+    reg_write(REG_STATUS, 32'h2);
+    reg_write(REG_REJECT_ZONE, 32'hFFFF_FFFF);
+    reject_zone_expect("after a write of all ones");
+    queue_event(170, 8191, 0, record);
+    model_reject_check(record, 152, 8, CAUSE_CODE, "entry 8 with code 5 beyond the event");
+    wait_input_idle();
+    #2000.0;
+    reg_expect(REG_STATUS, 32'h2, '1, "after an invalid code beyond the event");
+    reject_zone_expect("after an invalid code beyond the event");
     reg_write(REG_STATUS, 32'h2);
 
     // Entry 8 back on the grid and valid, from D 8 back to D 4
@@ -991,12 +1029,16 @@
     wait_input_idle();
     #2000.0;
     reg_expect(REG_STATUS, 32'h0, '1, "after a schedule without rejection");
+    reject_zone_expect("after an event without rejection");
+    reg_write(REG_REJECT_ZONE, 32'h0000_03FF);
+    reject_zone_expect("after a write of 0x3FF");
 
     // ZONES 0 acts as 1
     reg_write(REG_ZONES, 0);
     settle_configuration();
     queue_event(70, 8191, 0, record);
     wait_input_idle();
+    reg_expect(REG_REJECT_ZONE, 32'h0, '1, "after an event without rejection, cleared before");
 
     // A candidate that does not start after the running zone is rejected
     reg_write(REG_ZONES, 3);
@@ -1004,9 +1046,24 @@
     mem_write(REGION_SCHEDULE, 2, schedule_entry(24, increment_a, 0, phase_a, 0, 9));
     settle_configuration();
     queue_event(60, 8191, 0, record);
+    model_reject_check(record, 24, 2, CAUSE_DEPTH, "entry 2 starting with zone 1");
     wait_input_idle();
     #2000.0;
     reg_expect(REG_STATUS, 32'h2, '1, "after an entry that starts with the running zone");
+    reject_zone_expect("after an entry that starts with the running zone");
+    reg_write(REG_STATUS, 32'h2);
+    reg_write(REG_REJECT_ZONE, 32'h0);
+    reject_zone_expect("after a write of 0");
+
+    // An invalid code outranks a start that is not greater
+    mem_write(REGION_SCHEDULE, 2, schedule_entry(16, increment_a, 7, phase_a, 0, 9));
+    settle_configuration();
+    queue_event(60, 8191, 0, record);
+    model_reject_check(record, 24, 2, CAUSE_CODE, "entry 2 with code 7 starting before zone 1");
+    wait_input_idle();
+    #2000.0;
+    reg_expect(REG_STATUS, 32'h2, '1, "after an invalid entry that starts before the running zone");
+    reject_zone_expect("after an invalid entry that starts before the running zone");
     reg_write(REG_STATUS, 32'h2);
 
     // Entry 0 with an invalid code: no window opens
@@ -1015,10 +1072,13 @@
     queue_event(40, 8191, 0, record);
     if (record.rows.size() != 0)
       fail("model: rows from an invalid entry 0");
+    model_reject_check(record, 0, 0, CAUSE_CODE, "entry 0 with code 6");
     queue_event(1, 100, 0, record);
     wait_input_idle();
     drain_outputs();
     reg_expect(REG_STATUS, 32'h2, '1, "after an invalid entry 0");
+    reg_expect(REG_REJECT_ZONE, 32'h0000_0100, '1, "after an invalid entry 0");
+    reject_zone_expect("after an invalid entry 0");
     reg_expect(REG_EVENT_COUNT, events_started, '1, "after the zone events");
     reg_write(REG_STATUS, 32'h2);
 
@@ -1026,6 +1086,11 @@
     run_table_sweep();
     reg_expect(REG_STATUS, 32'h0, '1, "after the rounding and table events");
     reg_expect(REG_EVENT_COUNT, events_started, '1, "after the rounding and table events");
+    reject_zone_expect("after the table events, which reject nothing");
+
+    run_reject_sequence(phase_a);
+    run_reject_clear_sweep(phase_a);
+    reg_expect(REG_EVENT_COUNT, events_started, '1, "after the clearing sweep");
   endtask
 
   // ARITHMETIC STIMULUS
@@ -1163,10 +1228,12 @@
     queue_event_samples(samples, 0, record);
     if (record.reject_depth < 256)
       fail($sformatf("model: entry 5 rejected at %0d, before zone 4 began", record.reject_depth));
+    model_reject_check(record, 256, 5, CAUSE_DEPTH, "entry 5 starting before zone 4");
     queue_event(1, 8191, 0, record);
     wait_input_idle();
     drain_outputs();
     reg_expect(REG_STATUS, 32'h2, '1, "after the rounding event");
+    reject_zone_expect("after the rounding event, over an invalid entry 0");
     reg_write(REG_STATUS, 32'h2);
   endtask
 
@@ -1205,6 +1272,256 @@
     drain_outputs();
   endtask
 
+  // Three events with a rejection each and no read between them; REJECT_ZONE keeps the last
+  task automatic run_reject_sequence(input int phase);
+    expected_event record;
+    int entries [3];
+    int causes [3];
+
+    mem_write(REGION_SCHEDULE, 0, schedule_entry(0, 32'h1234_5678, 0, phase, 0, 8));
+    mem_write(REGION_SCHEDULE, 1, schedule_entry(16, 32'h0765_4321, 0, phase, 0, 8));
+    mem_write(REGION_SCHEDULE, 2, schedule_entry(8, 32'h0765_4321, 0, phase, 0, 8));
+    reg_write(REG_ZONES, 3);
+    entries = '{2, 1, 1};
+    causes = '{CAUSE_DEPTH, CAUSE_CODE, CAUSE_WINDOW};
+    for (int k = 0; k < 3; k++) begin
+      if (k == 1)
+        mem_write(REGION_SCHEDULE, 1, schedule_entry(16, 32'h0765_4321, 6, phase, 0, 8));
+      if (k == 2)
+        mem_write(REGION_SCHEDULE, 1, schedule_entry(18, 32'h0765_4321, 0, phase, 0, 8));
+      settle_configuration();
+      queue_event(30, 8191, 0, record);
+      if (record.reject_entry != entries[k] || record.reject_cause != causes[k])
+        fail($sformatf("model: event %0d of the sequence rejects entry %0d cause %0d, expected %0d and %0d", k,
+                       record.reject_entry, record.reject_cause, entries[k], causes[k]));
+      wait_input_idle();
+    end
+    #1000.0;
+    reg_expect(REG_REJECT_ZONE, 32'h0000_0301, '1, "after three rejections");
+    reject_zone_expect("after three rejections");
+    reg_write(REG_STATUS, 32'h2);
+  endtask
+
+  // ALIGNED TRIALS
+  // clk and in_clk come back to the same relative phase after the least common multiple of their
+  // periods (18.18 us at 7.272 ns). Each trial of a sweep starts on that grid, so every trial sees the
+  // same input crossing and only the swept offset of the held frame bit changes. The grid starts at an
+  // in_clk edge that comes TRIAL_CLK_PHASE after a clk edge, so a sweep gives the same steps in every run.
+  localparam realtime TRIAL_CLK_PHASE = 2.0;
+  localparam int TRIAL_SEARCH = 1000;       // in_clk edges
+
+  realtime trial_origin = 0.0;
+  realtime trial_spacing = 0.0;
+  realtime trial_clk_phase = 0.0;
+  realtime trial_in_clk_phase = 0.0;
+
+  function automatic realtime clocks_common_period();
+    longint clk_ps;
+    longint in_clk_ps;
+    longint a;
+    longint b;
+    longint rest;
+    clk_ps = 2 * longint'(clk_period * 500.0);
+    in_clk_ps = 2 * longint'(in_clk_period * 500.0);
+    a = clk_ps;
+    b = in_clk_ps;
+    while (b != 0) begin
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return real'(clk_ps / a * in_clk_ps) / 1000.0;
+  endfunction
+
+  // Phase of the last edge before now, in [0, period)
+  function automatic realtime edge_phase(realtime last_edge, realtime period);
+    realtime phase;
+    phase = $realtime - last_edge;
+    while (phase >= period - 0.0005)
+      phase -= period;
+    return phase;
+  endfunction
+
+  task automatic start_trials(input realtime length);
+    realtime common;
+    common = clocks_common_period();
+    trial_spacing = common * $ceil(length / common);
+    if (trial_spacing > 4.0 * length)
+      fail($sformatf("bench: clk and in_clk repeat their phase only every %0.1f ns", common));
+    for (int edge_count = 0; edge_count <= TRIAL_SEARCH; edge_count++) begin
+      @(posedge in_clk);
+      if (edge_phase(last_clk_rise, clk_period) >= TRIAL_CLK_PHASE &&
+          edge_phase(last_clk_rise, clk_period) < TRIAL_CLK_PHASE + 0.25)
+        break;
+      if (edge_count == TRIAL_SEARCH)
+        fail($sformatf("bench: no in_clk edge in %0d comes %0.2f ns after a clk edge", TRIAL_SEARCH,
+                       TRIAL_CLK_PHASE));
+    end
+    #1.0;
+    trial_origin = $realtime;
+    trial_clk_phase = edge_phase(last_clk_rise, clk_period);
+    trial_in_clk_phase = edge_phase(last_in_clk_rise, in_clk_period);
+  endtask
+
+  task automatic wait_trial(input int trial);
+    realtime start;
+    realtime clk_drift;
+    realtime in_clk_drift;
+    start = trial_origin + trial * trial_spacing;
+    if ($realtime > start)
+      fail($sformatf("bench: trial %0d starts %0.1f ns late", trial, $realtime - start));
+    else
+      #(start - $realtime);
+    clk_drift = edge_phase(last_clk_rise, clk_period) - trial_clk_phase;
+    in_clk_drift = edge_phase(last_in_clk_rise, in_clk_period) - trial_in_clk_phase;
+    if (clk_drift > 0.0005 || clk_drift < -0.0005 || in_clk_drift > 0.0005 || in_clk_drift < -0.0005)
+      fail($sformatf("bench: trial %0d starts with clk %0.3f ns and in_clk %0.3f ns off the first trial", trial,
+                     clk_drift, in_clk_drift));
+  endtask
+
+  // A register write frame that waits before its last bit until release_held_write
+  task automatic start_held_write(input int address, input logic [31:0] value);
+    logic [255:0] bits;
+    logic [63:0] unused;
+    wait (!spi_busy);
+    bits = {spi_command(1'b0, REGION_REGISTERS), 8'(address), 32'h0, value, 176'h0};
+    fork
+      spi_raw(bits, 80, 1'b0, unused, 50.0, 60.0, 0, 100.0, 80);
+    join_none
+    wait (spi_busy && spi_bits_sent == 79);
+    #(2.0 * SPI_HALF);
+  endtask
+
+  task automatic release_held_write(input realtime release_time);
+    if (release_time < $realtime)
+      fail($sformatf("bench: held frame bit due at %0.3f ns, %0.3f ns ago", release_time,
+                     $realtime - release_time));
+    else
+      #(release_time - $realtime);
+    spi_release = 1'b1;
+    wait (!spi_busy);
+  endtask
+
+  // CLEARING WRITE AGAINST A REJECTION
+  // Entry 1 is off the grid at depth SWEEP_DEPTH, and the last bit of a write frame is swept across that
+  // depth's group, once with a write to REJECT_ZONE and once with a write-one-to-clear of
+  // STATUS.zone_reject, with the same frame timing at each step. The check rests on the STATUS rule that a
+  // status event in the cycle of its bit's clearing write leaves the bit set. Both registers take the
+  // rejection in the same cycle, so both sweeps must change from kept to cleared at the same step. With a
+  // step below one core period, a step between the first (kept) and the last (cleared) puts the write into
+  // the rejection's own cycle.
+  localparam int SWEEP_DEPTH = 18;
+  localparam int SWEEP_STEPS = 12;
+  localparam realtime SWEEP_FIRST = 36.5;
+  localparam realtime SWEEP_STEP = 3.5;
+
+  task automatic run_reject_clear_sweep(input int phase);
+    expected_event record;
+    logic [63:0] data;
+    logic [31:0] rejection;
+    bit kept [2][SWEEP_STEPS];
+    int flip [2];
+    string names [2];
+
+    mem_write(REGION_SCHEDULE, 0, schedule_entry(0, 32'h1234_5678, 0, phase, 0, 8));
+    mem_write(REGION_SCHEDULE, 1, schedule_entry(SWEEP_DEPTH, 32'h0765_4321, 0, phase, 0, 8));
+    reg_write(REG_ZONES, 2);
+    reg_write(REG_REJECT_ZONE, 32'h0);
+    settle_configuration();
+    if (SWEEP_STEP >= clk_period)
+      fail($sformatf("bench: sweep step %0.3f ns is not below the core period", SWEEP_STEP));
+    rejection = {22'h0, 2'(CAUSE_WINDOW), 8'd1};
+    names = '{"REJECT_ZONE", "STATUS.zone_reject"};
+
+    // Sweep 0 clears REJECT_ZONE, sweep 1 clears STATUS.zone_reject
+    start_trials(11000.0);
+    for (int sweep = 0; sweep < 2; sweep++) begin
+      for (int step = 0; step < SWEEP_STEPS; step++) begin
+        wait_trial(sweep * SWEEP_STEPS + step);
+        if (sweep == 0)
+          start_held_write(REG_REJECT_ZONE, $urandom);
+        else
+          start_held_write(REG_STATUS, 32'h2);
+        queue_event(30, 8191, 0, record);
+        model_reject_check(record, SWEEP_DEPTH, 1, CAUSE_WINDOW, "off-grid entry 1 of the sweep");
+        while (record.group_edge.size() == 0)
+          @(posedge in_clk);
+        release_held_write(record.group_edge[0] + 2.0 * in_clk_period * SWEEP_DEPTH + SWEEP_FIRST +
+                           SWEEP_STEP * step);
+        wait_input_idle();
+        #500.0;
+
+        if (sweep == 0) begin
+          spi_read(REGION_REGISTERS, REG_REJECT_ZONE, data);
+          kept[sweep][step] = (data == 64'(rejection));
+          if (data != 64'(rejection) && data != 64'h0)
+            fail($sformatf("REJECT_ZONE at sweep step %0d: expected %h or 0, got %h", step, rejection, data));
+        end
+        else begin
+          spi_read(REGION_REGISTERS, REG_STATUS, data);
+          kept[sweep][step] = data[1];
+          if (data != 64'h2 && data != 64'h0)
+            fail($sformatf("STATUS at sweep step %0d: expected 2 or 0, got %h", step, data));
+        end
+      end
+    end
+
+    // Each sweep keeps the rejection up to one step and clears it from there on
+    foreach (flip[sweep]) begin
+      flip[sweep] = SWEEP_STEPS;
+      for (int step = SWEEP_STEPS - 1; step >= 0 && !kept[sweep][step]; step--)
+        flip[sweep] = step;
+      for (int step = 0; step < flip[sweep]; step++)
+        if (!kept[sweep][step])
+          fail($sformatf("%s cleared at sweep step %0d but kept at a later step", names[sweep], step));
+      if (!kept[sweep][0])
+        fail($sformatf("%s cleared at the first sweep step, which must keep the rejection", names[sweep]));
+      if (kept[sweep][SWEEP_STEPS - 1])
+        fail($sformatf("%s kept at the last sweep step, which must clear it", names[sweep]));
+    end
+    $display("clearing sweep: REJECT_ZONE cleared from step %0d, STATUS.zone_reject from step %0d of %0d",
+             flip[0], flip[1], SWEEP_STEPS);
+    if (flip[0] != flip[1])
+      fail($sformatf("the clearing write to REJECT_ZONE takes effect from sweep step %0d, that to STATUS from %0d",
+                     flip[0], flip[1]));
+
+    reject_zone_expected = rejection;
+    reject_zone_expect("after the clearing sweep");
+    queue_event(1, 8191, 0, record);
+    wait_input_idle();
+    drain_outputs();
+    reg_write(REG_STATUS, 32'h2);
+  endtask
+
+  // RUN: SCHEDULE
+  // Every entry in use, zone z four deep from depth 4z; entry 255 is off the grid of zone 254, so the
+  // rejection sets every bit of the entry field
+  task automatic run_schedule();
+    expected_event record;
+    int phase;
+
+    power_up();
+    phase = 21;
+    configure_phase(1, phase, 6000);
+    for (int z = 0; z < 255; z++)
+      mem_write(REGION_SCHEDULE, z,
+                schedule_entry(4 * z, 32'h0101_0101 * z + 32'h0800_0000, 0, phase, 1, 8 + z % 8));
+    mem_write(REGION_SCHEDULE, 255, schedule_entry(4 * 254 + 6, 32'h1000_0000, 0, phase, 1, 8));
+    reg_write(REG_ZONES, 256);
+    configure_start_phases();
+    settle_configuration();
+
+    queue_event(4 * 255 + 10, 8191, 0, record);
+    model_reject_check(record, 4 * 254 + 6, 255, CAUSE_WINDOW, "off-grid entry 255");
+    queue_event(1, 8191, 0, record);
+    wait_input_idle();
+    drain_outputs();
+    reg_expect(REG_STATUS, 32'h2, '1, "after entry 255 off the grid");
+    reg_expect(REG_REJECT_ZONE, 32'h0000_03FF, '1, "after entry 255 off the grid");
+    reject_zone_expect("after entry 255 off the grid");
+    reg_expect(REG_EVENT_COUNT, events_started, '1, "after the full schedule");
+  endtask
+
   // RUN: EVENTS
   task automatic run_events();
     expected_event record;
@@ -1413,6 +1730,94 @@
     reg_expect(REG_STATUS, 32'h0, '1, "after clearing abort");
     reg_write(REG_ABORT_COUNT, 32'h0);
     reg_expect(REG_ABORT_COUNT, 32'h0, '1, "after a write");
+
+    // An abort right behind the event-start group, with entry 1 rejected for its code as the event starts
+    mem_write(REGION_SCHEDULE, 1, schedule_entry(500, 32'h0, 5, phase, 0, 8));
+    reg_write(REG_ZONES, 2);
+    settle_configuration();
+    queue_event(1, 8191, 0, record);
+    model_reject_check(record, 0, 1, CAUSE_CODE, "entry 1 with code 5");
+    queue_cycle(input_word(TAG_CONTINUATION, 1), input_word(TAG_CONTINUATION, 2));
+    queue_cycle(input_word(TAG_CONTINUATION, 3), input_word(TAG_CONTINUATION, 4));
+    abort_current(1'b1, 1'b1);
+    queue_idle(4);
+    wait_input_idle();
+    #1000.0;
+    reg_expect(REG_STATUS, 32'h3, '1, "after an abort right behind the event start");
+    reg_expect(REG_ABORT_COUNT, 32'h1, '1, "after an abort right behind the event start");
+    reg_expect(REG_REJECT_ZONE, 32'h0000_0101, '1, "after an abort right behind the event start");
+
+    // Input soft reset swept across a lone event-start group, with entry 1 rejected for its code. Entry 1
+    // is read as zone 0 begins, so every event that EVENT_COUNT counts must leave the rejection, even when
+    // the reset ends it before the read comes back. With a step below one core period, the first counted
+    // step has the reset arrive within a cycle of the event start, while the group is still being read.
+    reg_write(REG_STATUS, 32'h3);
+    reg_write(REG_ABORT_COUNT, 32'h0);
+    reg_write(REG_REJECT_ZONE, 32'h0);
+    reject_zone_expected = '0;
+    run_reset_candidate_sweep();
+  endtask
+
+  localparam int CUT_STEPS = 12;
+  localparam realtime CUT_FIRST = 37.0;
+  localparam realtime CUT_STEP = 3.5;
+
+  task automatic run_reset_candidate_sweep();
+    expected_event record;
+    logic [63:0] count;
+    logic [63:0] status;
+    logic [63:0] rejection;
+    bit counted [CUT_STEPS];
+    int first_counted;
+
+    if (CUT_STEP >= clk_period)
+      fail($sformatf("bench: sweep step %0.3f ns is not below the core period", CUT_STEP));
+    reg_expect(REG_EVENT_COUNT, events_started, '1, "before the input soft reset sweep");
+    start_trials(31000.0);
+    for (int step = 0; step < CUT_STEPS; step++) begin
+      wait_trial(step);
+      start_held_write(REG_CONTROL, 32'h1);
+      queue_event(1, 8191, 0, record, 1'b0);
+      model_reject_check(record, 0, 1, CAUSE_CODE, "entry 1 with code 5 in the input soft reset sweep");
+      while (record.group_edge.size() == 0)
+        @(posedge in_clk);
+      release_held_write(record.group_edge[0] + CUT_FIRST + CUT_STEP * step);
+      reg_write(REG_CONTROL, 32'h0);
+
+      spi_read(REGION_REGISTERS, REG_EVENT_COUNT, count);
+      spi_read(REGION_REGISTERS, REG_STATUS, status);
+      spi_read(REGION_REGISTERS, REG_REJECT_ZONE, rejection);
+      counted[step] = (count == 64'(events_started + 1));
+      if (counted[step]) begin
+        events_started++;
+        next_event_number = (next_event_number + 1) % 65536;
+        if (status != 64'h2 || rejection != 64'h101)
+          fail($sformatf("input soft reset at sweep step %0d after the event start: STATUS %h and REJECT_ZONE %h, %s",
+                         step, status, rejection, "expected 2 and 101"));
+        reg_write(REG_STATUS, 32'h2);
+        reg_write(REG_REJECT_ZONE, 32'h0);
+      end
+      else begin
+        if (count != 64'(events_started))
+          fail($sformatf("EVENT_COUNT at sweep step %0d: expected %0d or %0d, got %h", step, events_started,
+                         events_started + 1, count));
+        if (status != 64'h0 || rejection != 64'h0)
+          fail($sformatf("input soft reset at sweep step %0d before the event start: STATUS %h and REJECT_ZONE %h, %s",
+                         step, status, rejection, "expected 0"));
+      end
+    end
+
+    first_counted = CUT_STEPS;
+    for (int step = CUT_STEPS - 1; step >= 0 && counted[step]; step--)
+      first_counted = step;
+    for (int step = 0; step < first_counted; step++)
+      if (counted[step])
+        fail($sformatf("input soft reset sweep: event counted at step %0d but not at a later step", step));
+    $display("input soft reset sweep: event counted from step %0d of %0d", first_counted, CUT_STEPS);
+    if (counted[0] || !counted[CUT_STEPS - 1])
+      fail("bench: the input soft reset sweep does not reach both sides of the event start");
+    reg_expect(REG_ABORT_COUNT, 32'h0, '1, "after the input soft reset sweep");
+    reg_expect(REG_EVENT_COUNT, events_started, '1, "after the input soft reset sweep");
   endtask
 
   // A soft reset at its shortest: set, and cleared by the next frame 50 ns later. An event start launched
@@ -1576,6 +1981,17 @@
     short_soft_reset(1);
     reg_expect(REG_EVENT_COUNT, 32'd2, '1, "after the shortest datapath soft reset");
 
+    // From here to the next rst_n every event rejects entry 1, whose code is invalid, as it starts.
+    // Zone 0 runs on unchanged.
+    mem_write(REGION_SCHEDULE, 1, schedule_entry(1000, 32'h0, 7, phase, 0, 8));
+    reg_write(REG_ZONES, 2);
+    settle_configuration();
+    queue_event(10, 8191, 0, record);
+    model_reject_check(record, 0, 1, CAUSE_CODE, "entry 1 with code 7");
+    wait_input_idle();
+    #1000.0;
+    reg_expect(REG_REJECT_ZONE, 32'h0000_0101, '1, "before the datapath soft reset");
+
     // Datapath soft reset alone, during a burst: the frame waits before its last bit until a burst is
     // half sent, then out_valid must fall within two word times of the write taking effect
     queue_event(400, 8191, 0, record);
@@ -1600,6 +2016,8 @@
     reg_expect(REG_STATUS, 32'h0, '1, "during the datapath soft reset");
     reg_expect(REG_EVENT_COUNT, 32'h0, '1, "during the datapath soft reset");
     reg_expect(REG_ABORT_COUNT, 32'h0, '1, "during the datapath soft reset");
+    reg_expect(REG_REJECT_ZONE, 32'h0, '1, "during the datapath soft reset");
+    reject_zone_expected = '0;
     mem_expect_value(REGION_SCHEDULE, 200, 64'h0, "read during the datapath soft reset");
     mem_write(REGION_SCHEDULE, 200, 64'hFFFF_0000_FFFF_0000, 1'b0);
     clear_input_queue();
@@ -1621,6 +2039,7 @@
     wait (!spi_busy);
     drain_outputs();
     reg_expect(REG_EVENT_COUNT, 32'd2, '1, "after the datapath soft reset");
+    reg_expect(REG_REJECT_ZONE, 32'h0000_0101, '1, "after the datapath soft reset");
 
     // spi_cs_n: a cut frame is ignored, the next frame follows after 50 ns, a short frame is ignored,
     // extra bits are ignored, and a write survives spi_cs_n rising 25 ns after its last bit
@@ -1638,11 +2057,13 @@
     mem_expect(REGION_SCHEDULE, 202, "after spi_cs_n rose 25 ns behind the last bit");
 
     // rst_n inside a frame; what follows the reset is a whole write frame, which must be ignored
+    reg_expect(REG_REJECT_ZONE, 32'h0000_0101, '1, "before rst_n");
     bits = {spi_command(1'b0, REGION_REGISTERS), 8'(REG_START_PHASE0 + 1), 4'h0,
             spi_command(1'b0, REGION_REGISTERS), 8'(REG_START_PHASE0 + 2), 64'h0000_0000_CAFE_F00D, 156'h0};
     spi_raw(bits, 100, 1'b0, data, 50.0, 60.0, 20, 100.0);
     reg_expect(REG_START_PHASE0 + 1, 32'h0, '1, "after a frame cut by rst_n");
     reg_expect(REG_START_PHASE0 + 2, 32'h0, '1, "after a frame cut by rst_n");
+    reg_expect(REG_REJECT_ZONE, 32'h0, '1, "after rst_n");
 
     // rst_n at offsets across the crossing of a memory write; the read is the first frame after rst_n
     old_word = model.schedule[201];
@@ -1708,7 +2129,8 @@
     reg_expect(REG_STATUS, 32'h0, '1, "reset value");
     reg_expect(REG_ABORT_COUNT, 32'h0, '1, "reset value");
     reg_expect(REG_EVENT_COUNT, 32'h0, '1, "reset value");
-    reg_expect(8'h0B, 32'h0, '1, "unmapped");
+    reg_expect(REG_REJECT_ZONE, 32'h0, '1, "reset value");
+    reg_expect(8'h0C, 32'h0, '1, "unmapped");
     reg_expect(8'hFF, 32'h0, '1, "unmapped");
 
     // Read and write
@@ -1733,8 +2155,10 @@
     reg_write(REG_CONTROL, 32'h0);
     reg_write(REG_ID, 32'h0);
     reg_expect(REG_ID, CHIP_ID, '1, "after a write");
-    reg_write(8'h0B, 32'hFFFF_FFFF);
-    reg_expect(8'h0B, 32'h0, '1, "unmapped after a write");
+    reg_write(REG_REJECT_ZONE, 32'hFFFF_FFFF);
+    reg_expect(REG_REJECT_ZONE, 32'h0, '1, "after a write");
+    reg_write(8'h0C, 32'hFFFF_FFFF);
+    reg_expect(8'h0C, 32'h0, '1, "unmapped after a write");
     reg_write(REG_ZONES, 32'd1);
 
     // Frames longer than 128 bits: from bit 128 on they carry a second write, which must be ignored
@@ -1763,6 +2187,7 @@
     #1000.0;
     reg_expect(REG_STATUS, 32'h3, '1, "after an abort and a rejected entry");
     reg_expect(REG_ABORT_COUNT, 32'h1, '1, "after an abort");
+    reg_expect(REG_REJECT_ZONE, 32'h0000_0100, '1, "after a rejected entry 0");
     reg_write(REG_STATUS, 32'h0);
     reg_expect(REG_STATUS, 32'h3, '1, "after writing 0");
     reg_write(REG_STATUS, 32'h1);
@@ -1773,6 +2198,10 @@
     reg_expect(REG_EVENT_COUNT, 32'h1, '1, "after a write");
     reg_write(REG_ABORT_COUNT, 32'h1234);
     reg_expect(REG_ABORT_COUNT, 32'h0, '1, "after a write");
+    reg_write(8'h0C, 32'hFFFF_FFFF);
+    reg_expect(REG_REJECT_ZONE, 32'h0000_0100, '1, "after writes to STATUS, the counters and 0x0C");
+    reg_write(REG_REJECT_ZONE, 32'h0);
+    reg_expect(REG_REJECT_ZONE, 32'h0, '1, "after a write of 0");
 
     // Memory words of every region, the same addresses in each
     addresses = '{0, 255};
@@ -1943,6 +2372,7 @@
       "resets": run_resets();
       "spi": run_spi();
       "shift": run_shift();
+      "schedule": run_schedule();
       default: fail($sformatf("unknown test %s", test));
     endcase
     if (out_state != 0 && out_state != 4)
diff -ruN a/tb/unit/tb_reg_bank_clear.sv b/tb/unit/tb_reg_bank_clear.sv
--- a/tb/unit/tb_reg_bank_clear.sv
+++ b/tb/unit/tb_reg_bank_clear.sv
@@ -0,0 +1,312 @@
+`timescale 1ns / 1ps
+
+module tb_reg_bank_clear;
+  localparam realtime CLK_PERIOD = 7.272;
+  localparam int ACCESS_EDGES = 20;          // an access that takes longer fails
+
+  localparam logic [7:0] REG_CONTROL = 8'h01;
+  localparam logic [7:0] REG_STATUS = 8'h08;
+  localparam logic [7:0] REG_ABORT_COUNT = 8'h09;
+  localparam logic [7:0] REG_REJECT_ZONE = 8'h0B;
+
+  // EVENT INPUTS
+  // The low four bits follow the STATUS bits.
+  localparam logic [5:0] ABORT = 6'b000001;
+  localparam logic [5:0] ZONE_REJECT = 6'b000010;
+  localparam logic [5:0] FRAME_OVERFLOW = 6'b000100;
+  localparam logic [5:0] CLOSE_OVERFLOW = 6'b001000;
+  localparam logic [5:0] EVENT_START = 6'b010000;
+  localparam logic [5:0] GROUP_STEP = 6'b100000;
+
+  // Kinds of rejection as the scheduler reports them to the bank
+  localparam int KIND_EVENT = 0;             // entry 0 at an event start
+  localparam int KIND_READ = 1;              // candidate turned away when it is read
+  localparam int KIND_STEP = 2;              // candidate turned away at its start depth
+
+  // PORTS
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic request_toggle = 1'b0;
+  logic request_write = 1'b0;
+  logic [1:0] request_region = 2'd0;
+  logic [7:0] request_address = 8'd0;
+  logic [63:0] request_data = 64'd0;
+  logic acknowledge_toggle;
+  logic [63:0] response_data;
+  logic input_reset;
+  logic datapath_reset;
+  logic [8:0] zones;
+  logic [31:0] start_phase [4];
+  logic [15:0] idle_flush;
+  logic abort_pulse = 1'b0;
+  logic zone_reject_pulse = 1'b0;
+  logic event_pulse = 1'b0;
+  logic group_step_pulse = 1'b0;
+  logic [7:0] candidate_index = 8'd0;
+  logic [2:0] candidate_code = 3'd0;
+  logic frame_overflow_pulse = 1'b0;
+  logic close_overflow_pulse = 1'b0;
+  logic mem_req;
+  logic mem_write;
+  logic [1:0] mem_region;
+  logic [7:0] mem_addr;
+  logic [63:0] mem_wdata;
+  logic mem_done = 1'b0;
+  logic [63:0] mem_rdata = 64'd0;
+
+  reg_bank dut (
+    .clk                  (clk),
+    .rst_n                (rst_n),
+    .request_toggle       (request_toggle),
+    .request_write        (request_write),
+    .request_region       (request_region),
+    .request_address      (request_address),
+    .request_data         (request_data),
+    .acknowledge_toggle   (acknowledge_toggle),
+    .response_data        (response_data),
+    .input_reset          (input_reset),
+    .datapath_reset       (datapath_reset),
+    .zones                (zones),
+    .start_phase          (start_phase),
+    .idle_flush           (idle_flush),
+    .abort_pulse          (abort_pulse),
+    .zone_reject_pulse    (zone_reject_pulse),
+    .event_pulse          (event_pulse),
+    .group_step_pulse     (group_step_pulse),
+    .candidate_index      (candidate_index),
+    .candidate_code       (candidate_code),
+    .frame_overflow_pulse (frame_overflow_pulse),
+    .close_overflow_pulse (close_overflow_pulse),
+    .mem_req              (mem_req),
+    .mem_write            (mem_write),
+    .mem_region           (mem_region),
+    .mem_addr             (mem_addr),
+    .mem_wdata            (mem_wdata),
+    .mem_done             (mem_done),
+    .mem_rdata            (mem_rdata)
+  );
+
+  always #(CLK_PERIOD / 2.0) clk = ~clk;
+
+  // RESULTS
+  int error_count = 0;
+  int trial_count = 0;
+
+  function automatic void fail(string message);
+    error_count++;
+    if (error_count <= 40)
+      $display("MISMATCH at %0.3f ns: %s", $realtime, message);
+  endfunction
+
+  task automatic finish_run();
+    if (error_count == 0) begin
+      $display("UNIT PASS");
+    end
+    else begin
+      $display("UNIT FAIL: %0d mismatches in %0d trials", error_count, trial_count);
+      $error("unit bench failed");
+    end
+    $finish;
+  endtask
+
+  // REGISTER ACCESS
+  // Inputs change on falling edges only. Edges are counted from the falling edge that flips
+  // request_toggle, and events given with an access are driven for the one cycle that ends on
+  // rising edge event_edge.
+  int write_edge = 0;                        // rising edge that updates a written register
+  int acknowledge_edge;
+  int control_edge;
+
+  task automatic drive_events(input logic [5:0] events);
+    {group_step_pulse, event_pulse, close_overflow_pulse, frame_overflow_pulse, zone_reject_pulse, abort_pulse} = events;
+  endtask
+
+  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] value,
+                        input logic [5:0] events, input int event_edge, output logic [63:0] data);
+    logic acknowledge_before;
+    logic [1:0] control_before;
+
+    @(negedge clk);
+    request_write = write;
+    request_region = 2'd0;
+    request_address = address;
+    request_data = {32'd0, value};
+    @(negedge clk);
+    acknowledge_before = acknowledge_toggle;
+    control_before = {datapath_reset, input_reset};
+    request_toggle = ~request_toggle;
+    acknowledge_edge = 0;
+    control_edge = 0;
+    for (int edge_count = 1; edge_count <= ACCESS_EDGES; edge_count++) begin
+      drive_events((edge_count == event_edge) ? events : 6'd0);
+      @(negedge clk);
+      if (acknowledge_edge == 0 && acknowledge_toggle != acknowledge_before)
+        acknowledge_edge = edge_count;
+      if (control_edge == 0 && {datapath_reset, input_reset} != control_before)
+        control_edge = edge_count;
+      if (acknowledge_edge != 0 && edge_count >= event_edge)
+        break;
+    end
+    drive_events(6'd0);
+    data = response_data;
+    if (acknowledge_edge == 0)
+      fail($sformatf("access to 0x%02h not acknowledged within %0d edges", address, ACCESS_EDGES));
+    else if (write_edge != 0 && acknowledge_edge != write_edge)
+      fail($sformatf("access to 0x%02h acknowledged at edge %0d, not %0d", address, acknowledge_edge, write_edge));
+  endtask
+
+  task automatic register_write(input logic [7:0] address, input logic [31:0] value,
+                                input logic [5:0] events = 6'd0, input int offset = 0);
+    logic [63:0] unused;
+    access(1'b1, address, value, events, (events == 6'd0) ? 0 : write_edge + offset, unused);
+  endtask
+
+  function automatic string register_name(logic [7:0] address);
+    case (address)
+      REG_STATUS: return "STATUS";
+      REG_ABORT_COUNT: return "ABORT_COUNT";
+      REG_REJECT_ZONE: return "REJECT_ZONE";
+      default: return $sformatf("0x%02h", address);
+    endcase
+  endfunction
+
+  function automatic string placement(int offset);
+    if (offset < 0)
+      return "a cycle before";
+    else if (offset == 0)
+      return "in the cycle of";
+    else
+      return "a cycle after";
+  endfunction
+
+  task automatic register_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
+    logic [63:0] data;
+    access(1'b0, address, 32'd0, 6'd0, 0, data);
+    if (data !== {32'd0, expected})
+      fail($sformatf("%s %s: expected %h, got %h", register_name(address), what, expected, data[31:0]));
+  endtask
+
+  task automatic event_cycle(input logic [5:0] events);
+    @(negedge clk);
+    drive_events(events);
+    @(negedge clk);
+    drive_events(6'd0);
+  endtask
+
+  // The rising edge of a write's update, seen on input_reset, which the acknowledge must match.
+  // Events are placed against this edge, so the trials hold only while every register of the bank
+  // takes its write on the edge of the acknowledge.
+  task automatic find_write_edge();
+    register_write(REG_CONTROL, 32'h1);
+    if (control_edge == 0 || control_edge != acknowledge_edge)
+      fail($sformatf("CONTROL write updated at edge %0d and acknowledged at edge %0d", control_edge,
+                     acknowledge_edge));
+    write_edge = acknowledge_edge;
+    register_write(REG_CONTROL, 32'h0);
+    if (control_edge != write_edge)
+      fail($sformatf("CONTROL write of 0 updated at edge %0d, not %0d", control_edge, write_edge));
+    $display("UNIT a register write updates on rising edge %0d after its request", write_edge);
+  endtask
+
+  // REJECTION AGAINST A CLEARING WRITE
+  // The offset places the rejection's cycle against the write's: -1 before, 0 in it, 1 after.
+  // REJECT_ZONE first holds an older rejection, so a kept value is told from a stale one.
+  function automatic logic [31:0] rejection_value(int kind, logic [7:0] entry, logic [2:0] code);
+    if (kind == KIND_EVENT)
+      return 32'h100;
+    else if (kind == KIND_STEP)
+      return {22'd0, 2'd3, entry};
+    else
+      return {22'd0, (code > 3'd4) ? 2'd1 : 2'd2, entry};
+  endfunction
+
+  task automatic rejection_trial(input int kind, input logic [7:0] entry, input logic [2:0] code,
+                                 input logic [7:0] clear_address, input int offset);
+    logic [5:0] events;
+    logic [31:0] rejection;
+    logic [31:0] clear_value;
+    string what;
+
+    trial_count++;
+    register_write(REG_STATUS, 32'hF);
+    register_write(REG_REJECT_ZONE, 32'h0);
+    candidate_index = ~entry;
+    candidate_code = 3'd0;
+    event_cycle(ZONE_REJECT);
+
+    candidate_index = entry;
+    candidate_code = code;
+    events = ZONE_REJECT | ((kind == KIND_EVENT) ? EVENT_START : 6'd0) | ((kind == KIND_STEP) ? GROUP_STEP : 6'd0);
+    clear_value = (clear_address == REG_STATUS) ? 32'h2 : 32'hFFFF_FFFF;
+    register_write(clear_address, clear_value, events, offset);
+
+    rejection = rejection_value(kind, entry, code);
+    what = $sformatf("after rejection %h %s a write to %s", rejection, placement(offset), register_name(clear_address));
+    register_expect(REG_REJECT_ZONE, (offset < 0 && clear_address == REG_REJECT_ZONE) ? 32'h0 : rejection, what);
+    register_expect(REG_STATUS, (offset < 0 && clear_address == REG_STATUS) ? 32'h0 : 32'h2, what);
+  endtask
+
+  // OTHER STATUS EVENTS AND ABORT_COUNT
+  task automatic status_trial(input int status_bit, input int offset);
+    logic [3:0] mask;
+
+    trial_count++;
+    mask = 4'(1 << status_bit);
+    register_write(REG_STATUS, 32'hF);
+    register_write(REG_STATUS, {28'd0, mask}, {2'd0, mask}, offset);
+    register_expect(REG_STATUS, (offset < 0) ? 32'h0 : {28'd0, mask},
+                    $sformatf("after status event %0d %s its clear", status_bit, placement(offset)));
+  endtask
+
+  // Three aborts first, so a write that is lost shows as 4
+  task automatic abort_count_trial(input int offset);
+    trial_count++;
+    register_write(REG_ABORT_COUNT, 32'h0);
+    repeat (3)
+      event_cycle(ABORT);
+    register_write(REG_ABORT_COUNT, 32'h1234, ABORT, offset);
+    register_expect(REG_ABORT_COUNT, (offset < 0) ? 32'h0 : 32'h1,
+                    $sformatf("after an abort %s a write", placement(offset)));
+    register_write(REG_STATUS, 32'hF);
+  endtask
+
+  // MAIN
+  // Rejections by kind, entry and code
+  int kinds [8] = '{KIND_EVENT, KIND_EVENT, KIND_READ, KIND_READ, KIND_READ, KIND_READ, KIND_STEP, KIND_STEP};
+  logic [7:0] entries [8] = '{8'd0, 8'd165, 8'd1, 8'd255, 8'd2, 8'd255, 8'd1, 8'd255};
+  logic [2:0] codes [8] = '{3'd0, 3'd7, 3'd5, 3'd7, 3'd4, 3'd0, 3'd2, 3'd0};
+
+  initial begin
+    fork
+      begin
+        #200000.0;
+        fail("watchdog: the run did not finish");
+        finish_run();
+      end
+    join_none
+
+    repeat (4)
+      @(negedge clk);
+    rst_n = 1'b1;
+    repeat (4)
+      @(negedge clk);
+    register_expect(REG_REJECT_ZONE, 32'h0, "after reset");
+    find_write_edge();
+
+    for (int stimulus = 0; stimulus < 8; stimulus++)
+      for (int offset = -1; offset <= 1; offset++) begin
+        rejection_trial(kinds[stimulus], entries[stimulus], codes[stimulus], REG_REJECT_ZONE, offset);
+        rejection_trial(kinds[stimulus], entries[stimulus], codes[stimulus], REG_STATUS, offset);
+      end
+    $display("UNIT rejections against writes to REJECT_ZONE and STATUS: %0d trials", trial_count);
+
+    for (int status_bit = 0; status_bit < 4; status_bit++)
+      for (int offset = -1; offset <= 1; offset++)
+        status_trial(status_bit, offset);
+    for (int offset = -1; offset <= 1; offset++)
+      abort_count_trial(offset);
+    $display("UNIT all trials: %0d", trial_count);
+    finish_run();
+  end
+
+endmodule
