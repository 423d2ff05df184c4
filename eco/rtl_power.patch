diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -16,6 +16,7 @@
     "rtl/nco_mixer.sv",
     "rtl/output_stage.sv",
     "rtl/reg_bank.sv",
+    "rtl/register_clock_gate.sv",
     "rtl/reset_mux.sv",
     "rtl/reset_sync.sv",
     "rtl/reset_sync_clocked.sv",
diff -ruN a/rtl/coef_fetch.sv b/rtl/coef_fetch.sv
--- a/rtl/coef_fetch.sv
+++ b/rtl/coef_fetch.sv
@@ -2,6 +2,7 @@
 module coef_fetch (
   input  logic                  clk,
   input  logic                  rst_n,   // asserted and released at clock edges
+  input  logic                  scan_enable,
   input  logic                  test_mode,
 
   // group step from the zone scheduler
@@ -113,12 +114,33 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // slot descriptor clock gates
+  logic descriptor_clk;
+  logic fetch_tap_clk;
+
+  register_clock_gate u_slot_phase_clock_gate (
+    .clk         (clk),
+    .enable      (opening_read),
+    .scan_enable (scan_enable),
+    .gated_clk   (descriptor_clk)
+  );
+
+  register_clock_gate u_fetch_tap_clock_gate (
+    .clk         (clk),
+    .enable      (opening_read || continue_read),
+    .scan_enable (scan_enable),
+    .gated_clk   (fetch_tap_clk)
+  );
+
+  always_ff @(posedge descriptor_clk) begin
+    slot_set[opening_slot] <= opening_set;
+    slot_phase[opening_slot] <= opening_phase;
+  end
+
+  always_ff @(posedge fetch_tap_clk) begin
     if (opening_read) begin
-      slot_set[opening_slot] <= opening_set;
-      slot_phase[opening_slot] <= opening_phase;
       fetch_tap[opening_slot] <= 4'd1;
-    end else if (continue_read) begin
+    end else begin
       fetch_tap[continue_slot] <= fetch_tap[continue_slot] + 4'd1;
     end
   end
@@ -148,17 +170,11 @@
       ram_men <= 2'd0;
       ram_wen <= 2'd0;
       ram_ren <= 2'd0;
-      ram_addr <= '0;
     end else begin
       for (int m = 0; m < 2; m++) begin
         ram_men[m] <= datapath_use[m] || (issue_spi && (spi_set_wanted == m[0]));
         ram_wen[m] <= issue_spi && (spi_set_wanted == m[0]) && mem_write;
         ram_ren[m] <= datapath_use[m] || (issue_spi && (spi_set_wanted == m[0]) && !mem_write);
-        if (datapath_use[m]) begin
-          ram_addr[m] <= read_addr;
-        end else if (issue_spi && (spi_set_wanted == m[0])) begin
-          ram_addr[m] <= mem_addr;
-        end
       end
     end
   end
@@ -202,6 +218,28 @@
 
   assign memory_hold = wait_count >= 3'd4;
 
+  // one address clock gate for each memory
+  for (genvar m = 0; m < 2; m++) begin : g_ram_addr
+    logic address_clk;
+
+    register_clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (!rst_n || datapath_use[m] || (issue_spi && (spi_set_wanted == 1'(m)))),
+      .scan_enable (scan_enable),
+      .gated_clk   (address_clk)
+    );
+
+    always_ff @(posedge address_clk) begin
+      if (!rst_n) begin
+        ram_addr[m] <= 8'd0;
+      end else if (datapath_use[m]) begin
+        ram_addr[m] <= read_addr;
+      end else begin
+        ram_addr[m] <= mem_addr;
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     tap_set <= {tap_set[1:0], read_set};
     tap_slot <= {tap_slot[1:0], read_slot};
@@ -223,9 +261,22 @@
 
   assign tap_word = read_data[tap_set[2]];
 
-  always_ff @(posedge clk) begin
-    if (tap_valid[2]) begin
-      coefficients[tap_parity[2]][tap_slot[2]] <= tap_word[16 * tap_select[2] +: 16];
+  // one clock gate for each buffer and slot
+  for (genvar i = 0; i < 8; i++) begin : g_coefficients
+    localparam int BUFFER = i / 4;
+    localparam int SLOT = i % 4;
+
+    logic coefficient_clk;
+
+    register_clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (tap_valid[2] && (tap_parity[2] == 1'(BUFFER)) && (tap_slot[2] == 2'(SLOT))),
+      .scan_enable (scan_enable),
+      .gated_clk   (coefficient_clk)
+    );
+
+    always_ff @(posedge coefficient_clk) begin
+      coefficients[BUFFER][SLOT] <= tap_word[16 * tap_select[2] +: 16];
     end
   end
 
diff -ruN a/rtl/datapath.sv b/rtl/datapath.sv
--- a/rtl/datapath.sv
+++ b/rtl/datapath.sv
@@ -5,6 +5,7 @@
   input  logic [3:0]  clk_group,
   input  logic        rst_n,
   input  logic        test_mode,
+  input  logic        scan_enable,
 
   // input FIFO read side
   input  logic        fifo_group_ready,
@@ -85,6 +86,7 @@
   ) u_zone_scheduler (
     .clk                (clk_group[0]),
     .rst_n              (rst_n),
+    .scan_enable        (scan_enable),
     .test_mode          (test_mode),
     .fifo_group_ready   (fifo_group_ready),
     .fifo_kind          (fifo_kind),
@@ -158,6 +160,7 @@
   ) u_nco_mixer (
     .clk                (clk_group[1]),
     .rst_n              (rst_n),
+    .scan_enable        (scan_enable),
     .start_phase        (start_phase_packed),
     .sample_valid       (sample_valid),
     .sample_line        (sample_line),
@@ -196,6 +199,7 @@
   coef_fetch u_coef_fetch (
     .clk            (clk_group[1]),
     .rst_n          (rst_n),
+    .scan_enable    (scan_enable),
     .test_mode      (test_mode),
     .group_stepped  (group_stepped),
     .group_parity   (group_parity),
@@ -232,6 +236,7 @@
   ) u_mac_array (
     .clk              (clk_group[2]),
     .rst_n            (rst_n),
+    .scan_enable      (scan_enable),
     .mix_valid        (mix_valid),
     .mix_line         (mix_line),
     .mix_i            (mix_i),
diff -ruN a/rtl/framer.sv b/rtl/framer.sv
--- a/rtl/framer.sv
+++ b/rtl/framer.sv
@@ -2,6 +2,7 @@
 module framer (
   input  logic        clk,               // clk_group[3]
   input  logic        rst_n,             // chip reset: divider, out_clk and output registers
+  input  logic        scan_enable,
   input  logic        datapath_rst_n,    // datapath reset: buffers, events and bursts
   input  logic        test_mode,
   input  logic [15:0] idle_flush,
@@ -89,6 +90,17 @@
   logic        queue_full;
   logic        queue_empty;
   logic        idle_due;
+  logic        queue_write;
+
+  // clock gates
+  logic        reset_active;
+  logic        write_row_clk;
+  logic        idle_timer_clk;
+  logic        open_number_clk;
+  logic        burst_clk;
+  logic        word_next_clk;
+  logic        ram_read_addr_clk;
+  logic        free_row_clk;
 
   assign occupancy = write_row - free_row;
   assign buffers_full = (occupancy == 9'd256);
@@ -100,6 +112,12 @@
   assign queue_full = ((queue_tail - queue_head) == 4'(QUEUE_DEPTH));
   assign queue_empty = (queue_tail == queue_head);
   assign idle_due = (idle_flush != 16'd0) && (idle_timer >= idle_flush);
+  assign queue_write = event_end && event_rows && !queue_full;
+
+  // Every gate is also open while the datapath reset is asserted. Simulators take the
+  // asynchronous reset only at its edge, and a register behind a closed gate would keep its
+  // start value.
+  assign reset_active = !datapath_rst_n;
 
   // FRAME BUFFER WRITE
   // Room for a row is judged at its line 0, and a full buffer drops the whole row. Space freed
@@ -122,12 +140,10 @@
 
   always_ff @(posedge clk or negedge datapath_rst_n) begin
     if (!datapath_rst_n) begin
-      write_row <= '0;
       row_open <= 1'b0;
       row_drop <= 1'b0;
       frame_overflow_pulse <= 1'b0;
     end else begin
-      write_row <= write_row_next;
       frame_overflow_pulse <= line3 && row_open && row_drop;
 
       if (line0) begin
@@ -139,38 +155,38 @@
     end
   end
 
+  // ROW POINTER
+  register_clock_gate u_write_row_clock_gate (
+    .clk         (clk),
+    .enable      (reset_active || commit),
+    .scan_enable (scan_enable),
+    .gated_clk   (write_row_clk)
+  );
+
+  always_ff @(posedge write_row_clk or negedge datapath_rst_n) begin
+    if (!datapath_rst_n) begin
+      write_row <= '0;
+    end else begin
+      write_row <= write_row + 9'd1;
+    end
+  end
+
   // EVENTS AND THE QUEUE OF ENDED EVENTS
   always_ff @(posedge clk or negedge datapath_rst_n) begin
     if (!datapath_rst_n) begin
       open_active <= 1'b0;
       open_has_rows <= 1'b0;
-      open_number <= '0;
       event_seen <= 1'b0;
-      idle_timer <= '0;
       queue_tail <= '0;
-      for (int k = 0; k < QUEUE_DEPTH; k++) begin
-        queue_end_row[k] <= '0;
-        queue_number[k] <= '0;
-        queue_aborted[k] <= 1'b0;
-      end
       close_overflow_pulse <= 1'b0;
     end else begin
       close_overflow_pulse <= 1'b0;
 
-      if (commit) begin
-        idle_timer <= '0;
-      end else if (idle_timer != 16'hffff) begin
-        idle_timer <= idle_timer + 16'd1;
-      end
-
       // An event's end and the next one's start may come in the same cycle; the end is taken
       // first. A ninth ended event is not queued, and its rows stay with the open event.
       if (event_end) begin
         open_active <= 1'b0;
         if (event_rows && !queue_full) begin
-          queue_end_row[queue_tail[2:0]] <= write_row_next;
-          queue_number[queue_tail[2:0]] <= open_number;
-          queue_aborted[queue_tail[2:0]] <= event_aborted;
           queue_tail <= queue_tail + 4'd1;
           open_has_rows <= 1'b0;
         end else begin
@@ -184,9 +200,64 @@
       if (event_start) begin
         open_active <= 1'b1;
         event_seen <= 1'b1;
-        if (event_seen) begin
-          open_number <= open_number + 16'd1;
-        end
+      end
+    end
+  end
+
+  // IDLE TIMER
+  register_clock_gate u_idle_timer_clock_gate (
+    .clk         (clk),
+    .enable      (reset_active || commit || (idle_timer != 16'hffff)),
+    .scan_enable (scan_enable),
+    .gated_clk   (idle_timer_clk)
+  );
+
+  always_ff @(posedge idle_timer_clk or negedge datapath_rst_n) begin
+    if (!datapath_rst_n) begin
+      idle_timer <= '0;
+    end else if (commit) begin
+      idle_timer <= '0;
+    end else begin
+      idle_timer <= idle_timer + 16'd1;
+    end
+  end
+
+  // EVENT NUMBER
+  register_clock_gate u_open_number_clock_gate (
+    .clk         (clk),
+    .enable      (reset_active || (event_start && event_seen)),
+    .scan_enable (scan_enable),
+    .gated_clk   (open_number_clk)
+  );
+
+  always_ff @(posedge open_number_clk or negedge datapath_rst_n) begin
+    if (!datapath_rst_n) begin
+      open_number <= '0;
+    end else begin
+      open_number <= open_number + 16'd1;
+    end
+  end
+
+  // QUEUE ENTRIES
+  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
+    logic queue_clk;
+
+    register_clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (reset_active || (queue_write && (queue_tail[2:0] == 3'(k)))),
+      .scan_enable (scan_enable),
+      .gated_clk   (queue_clk)
+    );
+
+    always_ff @(posedge queue_clk or negedge datapath_rst_n) begin
+      if (!datapath_rst_n) begin
+        queue_end_row[k] <= '0;
+        queue_number[k] <= '0;
+        queue_aborted[k] <= 1'b0;
+      end else begin
+        queue_end_row[k] <= write_row_next;
+        queue_number[k] <= open_number;
+        queue_aborted[k] <= event_aborted;
       end
     end
   end
@@ -252,36 +323,17 @@
   always_ff @(posedge clk or negedge datapath_rst_n) begin
     if (!datapath_rst_n) begin
       send_state <= SEND_IDLE;
-      send_index <= '0;
-      send_first <= 1'b1;
-      burst_rows <= '0;
-      burst_header <= '0;
-      burst_number <= '0;
-      burst_index <= '0;
       rows_left <= '0;
       data_word <= '0;
-      word_next <= '0;
       valid_next <= 1'b0;
       queue_head <= '0;
-      free_row <= '0;
     end else begin
       if (strobe) begin
-        if (fetch && (fetch_line == 2'd3)) begin
-          free_row <= free_row + 9'd1;
-        end
-
         case (send_state)
           SEND_IDLE: begin
             valid_next <= 1'b0;
-            word_next <= '0;
             if (start_burst) begin
               send_state <= SEND_HEADER0;
-              burst_rows <= start_rows;
-              burst_header <= {HEADER_CODE, send_first, start_last, start_aborted, 3'b000, start_rows};
-              burst_number <= start_number;
-              burst_index <= send_index;
-              send_index <= start_last ? 16'd0 : (send_index + {10'd0, start_rows});
-              send_first <= start_last;
               if (start_last) begin
                 queue_head <= queue_head + 4'd1;
               end
@@ -290,24 +342,20 @@
 
           SEND_HEADER0: begin
             valid_next <= 1'b1;
-            word_next <= burst_header;
             send_state <= SEND_HEADER1;
           end
 
           SEND_HEADER1: begin
-            word_next <= burst_number;
             send_state <= SEND_HEADER2;
           end
 
           SEND_HEADER2: begin
-            word_next <= burst_index;
             data_word <= '0;
             rows_left <= burst_rows;
             send_state <= (burst_rows == 6'd0) ? SEND_IDLE : SEND_DATA;
           end
 
           default: begin
-            word_next <= data_word[0] ? read_data[data_line][15:0] : read_data[data_line][31:16];
             data_word <= data_word + 3'd1;
             if (data_word == 3'd7) begin
               rows_left <= rows_left - 6'd1;
@@ -321,20 +369,97 @@
     end
   end
 
+  // BURST HEADER
+  register_clock_gate u_burst_clock_gate (
+    .clk         (clk),
+    .enable      (reset_active || (strobe && (send_state == SEND_IDLE) && start_burst)),
+    .scan_enable (scan_enable),
+    .gated_clk   (burst_clk)
+  );
+
+  always_ff @(posedge burst_clk or negedge datapath_rst_n) begin
+    if (!datapath_rst_n) begin
+      send_index <= '0;
+      send_first <= 1'b1;
+      burst_rows <= '0;
+      burst_header <= '0;
+      burst_number <= '0;
+      burst_index <= '0;
+    end else begin
+      burst_rows <= start_rows;
+      burst_header <= {HEADER_CODE, send_first, start_last, start_aborted, 3'b000, start_rows};
+      burst_number <= start_number;
+      burst_index <= send_index;
+      send_index <= start_last ? 16'd0 : (send_index + {10'd0, start_rows});
+      send_first <= start_last;
+    end
+  end
+
+  // OUTPUT WORD
+  register_clock_gate u_word_next_clock_gate (
+    .clk         (clk),
+    .enable      (reset_active || strobe),
+    .scan_enable (scan_enable),
+    .gated_clk   (word_next_clk)
+  );
+
+  always_ff @(posedge word_next_clk or negedge datapath_rst_n) begin
+    if (!datapath_rst_n) begin
+      word_next <= '0;
+    end else begin
+      case (send_state)
+        SEND_IDLE: word_next <= '0;
+        SEND_HEADER0: word_next <= burst_header;
+        SEND_HEADER1: word_next <= burst_number;
+        SEND_HEADER2: word_next <= burst_index;
+        default: word_next <= data_word[0] ? read_data[data_line][15:0] : read_data[data_line][31:16];
+      endcase
+    end
+  end
+
+  // READ POINTERS
   // The macros' read inputs are cleared at clock edges, never by the reset itself.
   always_ff @(posedge clk) begin
     if (!datapath_rst_n) begin
       ram_read_enable <= '0;
-      ram_read_addr <= '0;
     end else begin
       ram_read_enable <= '0;
       if (strobe && fetch) begin
         ram_read_enable[fetch_line] <= 1'b1;
-        ram_read_addr <= free_row[7:0];
       end
     end
   end
 
+  register_clock_gate u_ram_read_addr_clock_gate (
+    .clk         (clk),
+    .enable      (reset_active || (strobe && fetch)),
+    .scan_enable (scan_enable),
+    .gated_clk   (ram_read_addr_clk)
+  );
+
+  always_ff @(posedge ram_read_addr_clk) begin
+    if (!datapath_rst_n) begin
+      ram_read_addr <= '0;
+    end else begin
+      ram_read_addr <= free_row[7:0];
+    end
+  end
+
+  register_clock_gate u_free_row_clock_gate (
+    .clk         (clk),
+    .enable      (reset_active || (strobe && fetch && (fetch_line == 2'd3))),
+    .scan_enable (scan_enable),
+    .gated_clk   (free_row_clk)
+  );
+
+  always_ff @(posedge free_row_clk or negedge datapath_rst_n) begin
+    if (!datapath_rst_n) begin
+      free_row <= '0;
+    end else begin
+      free_row <= free_row + 9'd1;
+    end
+  end
+
   // FRAME BUFFERS
   sram_tp_256x32 u_frame_ram0 (
     .clk          (clk),
diff -ruN a/rtl/in_fifo.sv b/rtl/in_fifo.sv
--- a/rtl/in_fifo.sv
+++ b/rtl/in_fifo.sv
@@ -3,6 +3,7 @@
   // WRITE SIDE, in_clk
   input  logic        write_clk,
   input  logic        write_rst_n,
+  input  logic        scan_enable,       // both sides
   input  logic        write_valid,
   input  logic [1:0]  write_kind,
   input  logic [27:0] write_data,
@@ -52,15 +53,31 @@
   endfunction
 
   // STORAGE AND WRITE POINTER
-  always_ff @(posedge write_clk or negedge write_rst_n) begin
-    if (!write_rst_n) begin
-      for (int k = 0; k < 8; k++) begin
+  // one clock gate for each entry
+  for (genvar k = 0; k < 8; k++) begin : g_entry
+    logic entry_clk;
+
+    register_clock_gate u_clock_gate (
+      .clk         (write_clk),
+      .enable      (write_valid && (write_ptr[2:0] == 3'(k))),
+      .scan_enable (scan_enable),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk or negedge write_rst_n) begin
+      if (!write_rst_n) begin
         entry[k] <= '0;
+      end else begin
+        entry[k] <= {write_kind, write_data};
       end
+    end
+  end
+
+  always_ff @(posedge write_clk or negedge write_rst_n) begin
+    if (!write_rst_n) begin
       write_ptr <= '0;
       write_gray <= '0;
     end else if (write_valid) begin
-      entry[write_ptr[2:0]] <= {write_kind, write_data};
       write_ptr <= write_ptr + 4'd1;
       write_gray <= to_gray(write_ptr + 4'd1);
     end
@@ -77,11 +94,20 @@
   assign write_level = write_ptr - read_ptr_seen;
 
   // READ POINTER
-  always_ff @(posedge read_clk or negedge read_rst_n) begin
+  logic read_ptr_clk;
+
+  register_clock_gate u_read_ptr_clock_gate (
+    .clk         (read_clk),
+    .enable      ((fifo_pop && fifo_not_empty) || orphan),
+    .scan_enable (scan_enable),
+    .gated_clk   (read_ptr_clk)
+  );
+
+  always_ff @(posedge read_ptr_clk or negedge read_rst_n) begin
     if (!read_rst_n) begin
       read_ptr <= '0;
       read_gray <= '0;
-    end else if ((fifo_pop && fifo_not_empty) || orphan) begin
+    end else begin
       read_ptr <= read_ptr + 4'd1;
       read_gray <= to_gray(read_ptr + 4'd1);
     end
diff -ruN a/rtl/kleve_core.sv b/rtl/kleve_core.sv
--- a/rtl/kleve_core.sv
+++ b/rtl/kleve_core.sv
@@ -171,6 +171,7 @@
   in_fifo u_in_fifo (
     .write_clk        (in_clk_rise),
     .write_rst_n      (input_rst_n),
+    .scan_enable      (scan_en),
     .write_valid      (capture_valid),
     .write_kind       (capture_kind),
     .write_data       (capture_data),
@@ -213,6 +214,7 @@
   datapath u_datapath (
     .clk_group         (clk_group),
     .rst_n             (datapath_rst_n),
+    .scan_enable       (scan_en),
     .test_mode         (test_mode),
     .fifo_group_ready  (fifo_group_ready),
     .fifo_kind         (fifo_kind),
@@ -249,6 +251,7 @@
   framer u_framer (
     .clk                  (clk_group[3]),
     .rst_n                (core_rst_n),
+    .scan_enable          (scan_en),
     .datapath_rst_n       (datapath_rst_n),
     .test_mode            (test_mode),
     .idle_flush           (idle_flush),
@@ -311,6 +314,7 @@
     .clk                  (clk_group[0]),
     .rst_n                (core_rst_n),
     .access_rst_n         (access_rst_n),
+    .scan_enable          (scan_en),
     .request_toggle       (request_toggle),
     .request_write        (request_write),
     .request_region       (request_region),
diff -ruN a/rtl/mac_array.sv b/rtl/mac_array.sv
--- a/rtl/mac_array.sv
+++ b/rtl/mac_array.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  scan_enable,
 
   // stage 4 mixed sample
   input  logic                  mix_valid,
@@ -204,12 +205,21 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int l = 0; l < 4; l++) begin
-      for (int m = 0; m < 8; m++) begin
-        if (valid[7] && line_select[l] && open[7][m / 2]) begin
-          accumulator[l][m] <= lane_sum[m];
-        end
+  // A slot's I and Q lanes of one line load together, so each pair has a clock gate of its own.
+  for (genvar l = 0; l < 4; l++) begin : g_line
+    for (genvar s = 0; s < 4; s++) begin : g_slot
+      logic accumulator_clk;
+
+      register_clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (valid[7] && line_select[l] && open[7][s]),
+        .scan_enable (scan_enable),
+        .gated_clk   (accumulator_clk)
+      );
+
+      always_ff @(posedge accumulator_clk) begin
+        accumulator[l][2 * s] <= lane_sum[2 * s];
+        accumulator[l][2 * s + 1] <= lane_sum[2 * s + 1];
       end
     end
   end
diff -ruN a/rtl/nco_mixer.sv b/rtl/nco_mixer.sv
--- a/rtl/nco_mixer.sv
+++ b/rtl/nco_mixer.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_enable,
   input  logic [3:0][31:0] start_phase,
 
   // stage 0 sample and marks
@@ -127,10 +128,23 @@
 
   assign phase_next = sample_depth_zero ? start_phase[sample_line] : phase[sample_line] + zone_increment;
 
-  always_ff @(posedge clk) begin
-    if (sample_valid) begin
-      phase[sample_line] <= phase_next;
+  // one clock gate for each line's phase
+  for (genvar l = 0; l < 4; l++) begin : g_phase
+    logic phase_clk;
+
+    register_clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (sample_valid && (sample_line == 2'(l))),
+      .scan_enable (scan_enable),
+      .gated_clk   (phase_clk)
+    );
+
+    always_ff @(posedge phase_clk) begin
+      phase[l] <= phase_next;
     end
+  end
+
+  always_ff @(posedge clk) begin
     theta <= phase_next[31:22];
     value_1 <= sample_value;
   end
diff -ruN a/rtl/reg_bank.sv b/rtl/reg_bank.sv
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -3,6 +3,7 @@
   input  logic        clk,               // clk_group[0]
   input  logic        rst_n,             // chip reset, synchronized
   input  logic        access_rst_n,      // chip reset, asserted and released at clock edges
+  input  logic        scan_enable,
 
   // SPI REQUEST CROSSING
   input  logic        request_toggle,
@@ -91,6 +92,24 @@
   logic [31:0]   register_value;
   logic [3:0]    status_set;
   logic [3:0]    status_clear;
+  logic          abort_clear;
+
+  // clock gates
+  logic          reset_active;
+  logic          access_reset_active;
+  logic          request_load;
+  logic          response_load;
+  logic [63:0]   response_next;
+  logic          abort_count_load;
+  logic          event_count_load;
+  logic          reject_load;
+  logic          op_clk;
+  logic          response_clk;
+  logic          zones_clk;
+  logic          idle_flush_clk;
+  logic          abort_count_clk;
+  logic          event_count_clk;
+  logic          reject_clk;
 
   // REQUEST CROSSING
   // The holding registers of the SPI port are stable from before the toggle flips until the
@@ -104,40 +123,31 @@
     .q     (request_seen)
   );
 
+  // CLOCK GATES
+  // Every gate is also open while the reset is asserted. Simulators take the asynchronous reset
+  // only at its edge, and a register behind a closed gate would keep its start value.
+  assign reset_active = !rst_n;
+  assign access_reset_active = !access_rst_n;
+
   // ACCESS SEQUENCE
+  assign request_load = (access_state == ACCESS_IDLE) && (request_seen != request_taken);
+
   always_ff @(posedge clk or negedge access_rst_n) begin
     if (!access_rst_n) begin
       access_state <= ACCESS_IDLE;
-      request_taken <= 1'b0;
       acknowledge_toggle <= 1'b0;
-      op_write <= 1'b0;
-      op_region <= '0;
       mem_req <= 1'b0;
-      response_data <= '0;
     end else begin
       case (access_state)
         ACCESS_IDLE: begin
-          if (request_seen != request_taken) begin
-            request_taken <= request_seen;
-            op_write <= request_write;
-            op_region <= request_region;
+          if (request_load) begin
             access_state <= ACCESS_EXECUTE;
           end
         end
 
-        // Memory requests are completed here while the datapath is held in reset, and a read
-        // then returns 0.
+        // Memory requests are completed here while the datapath is held in reset.
         ACCESS_EXECUTE: begin
-          if (op_region == 2'd0) begin
-            if (!op_write) begin
-              response_data <= {32'd0, register_value};
-            end
-            acknowledge_toggle <= request_taken;
-            access_state <= ACCESS_IDLE;
-          end else if (datapath_reset) begin
-            if (!op_write) begin
-              response_data <= '0;
-            end
+          if ((op_region == 2'd0) || datapath_reset) begin
             acknowledge_toggle <= request_taken;
             access_state <= ACCESS_IDLE;
           end else begin
@@ -149,9 +159,6 @@
         default: begin
           if (mem_done) begin
             mem_req <= 1'b0;
-            if (!op_write) begin
-              response_data <= mem_rdata;
-            end
             acknowledge_toggle <= request_taken;
             access_state <= ACCESS_IDLE;
           end
@@ -160,19 +167,68 @@
     end
   end
 
+  // REQUEST CAPTURE
+  register_clock_gate u_op_clock_gate (
+    .clk         (clk),
+    .enable      (access_reset_active || request_load),
+    .scan_enable (scan_enable),
+    .gated_clk   (op_clk)
+  );
+
+  always_ff @(posedge op_clk or negedge access_rst_n) begin
+    if (!access_rst_n) begin
+      request_taken <= 1'b0;
+      op_write <= 1'b0;
+      op_region <= '0;
+    end else begin
+      request_taken <= request_seen;
+      op_write <= request_write;
+      op_region <= request_region;
+    end
+  end
+
   // The address and write data drive the memories' inputs, so they are cleared at clock edges,
-  // never by the reset itself, and change only when a request is taken. The access reset clears
-  // mem_req an edge before, so a write handed over before it is made with its own data.
-  always_ff @(posedge clk) begin
+  // never by the reset itself. The access reset clears mem_req an edge before, so a write handed
+  // over before it is made with its own data.
+  always_ff @(posedge op_clk) begin
     if (!access_rst_n) begin
       op_address <= '0;
       op_data <= '0;
-    end else if ((access_state == ACCESS_IDLE) && (request_seen != request_taken)) begin
+    end else begin
       op_address <= request_address;
       op_data <= request_data;
     end
   end
 
+  // RESPONSE
+  // A memory read that is completed while the datapath is held in reset returns 0.
+  assign response_load = !op_write
+                         && (((access_state == ACCESS_EXECUTE) && ((op_region == 2'd0) || datapath_reset))
+                             || ((access_state != ACCESS_IDLE) && (access_state != ACCESS_EXECUTE) && mem_done));
+
+  always_comb begin
+    if (access_state == ACCESS_EXECUTE) begin
+      response_next = (op_region == 2'd0) ? {32'd0, register_value} : 64'd0;
+    end else begin
+      response_next = mem_rdata;
+    end
+  end
+
+  register_clock_gate u_response_data_clock_gate (
+    .clk         (clk),
+    .enable      (access_reset_active || response_load),
+    .scan_enable (scan_enable),
+    .gated_clk   (response_clk)
+  );
+
+  always_ff @(posedge response_clk or negedge access_rst_n) begin
+    if (!access_rst_n) begin
+      response_data <= '0;
+    end else begin
+      response_data <= response_next;
+    end
+  end
+
   assign mem_write = op_write;
   assign mem_region = op_region;
   assign mem_addr = op_address;
@@ -189,23 +245,52 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  register_clock_gate u_zones_value_clock_gate (
+    .clk         (clk),
+    .enable      (reset_active || (register_write && (op_address == ADDR_ZONES))),
+    .scan_enable (scan_enable),
+    .gated_clk   (zones_clk)
+  );
+
+  always_ff @(posedge zones_clk or negedge rst_n) begin
     if (!rst_n) begin
       zones_value <= 9'd1;
+    end else begin
+      zones_value <= op_data[8:0];
+    end
+  end
+
+  register_clock_gate u_idle_flush_value_clock_gate (
+    .clk         (clk),
+    .enable      (reset_active || (register_write && (op_address == ADDR_IDLE_FLUSH))),
+    .scan_enable (scan_enable),
+    .gated_clk   (idle_flush_clk)
+  );
+
+  always_ff @(posedge idle_flush_clk or negedge rst_n) begin
+    if (!rst_n) begin
       idle_flush_value <= 16'd2048;
-      for (int line = 0; line < 4; line++) begin
+    end else begin
+      idle_flush_value <= op_data[15:0];
+    end
+  end
+
+  for (genvar line = 0; line < 4; line++) begin : g_start_phase
+    logic start_phase_clk;
+
+    register_clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (reset_active || (register_write && (op_address == ADDR_START_PHASE0 + 8'(line)))),
+      .scan_enable (scan_enable),
+      .gated_clk   (start_phase_clk)
+    );
+
+    always_ff @(posedge start_phase_clk or negedge rst_n) begin
+      if (!rst_n) begin
         start_phase_value[line] <= '0;
+      end else begin
+        start_phase_value[line] <= op_data[31:0];
       end
-    end else if (register_write) begin
-      case (op_address)
-        ADDR_ZONES: zones_value <= op_data[8:0];
-        ADDR_IDLE_FLUSH: idle_flush_value <= op_data[15:0];
-        ADDR_START_PHASE0: start_phase_value[0] <= op_data[31:0];
-        ADDR_START_PHASE1: start_phase_value[1] <= op_data[31:0];
-        ADDR_START_PHASE2: start_phase_value[2] <= op_data[31:0];
-        ADDR_START_PHASE3: start_phase_value[3] <= op_data[31:0];
-        default: ;
-      endcase
     end
   end
 
@@ -233,24 +318,51 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status <= '0;
-      abort_count <= '0;
-      event_count <= '0;
     end else if (datapath_reset) begin
       status <= '0;
-      abort_count <= '0;
-      event_count <= '0;
     end else begin
       status <= (status & ~status_clear) | status_set;
+    end
+  end
 
-      if (register_write && (op_address == ADDR_ABORT_COUNT)) begin
-        abort_count <= {15'd0, abort_pulse};
-      end else if (abort_pulse && (abort_count != 16'hffff)) begin
-        abort_count <= abort_count + 16'd1;
-      end
+  assign abort_clear = register_write && (op_address == ADDR_ABORT_COUNT);
+  assign abort_count_load = datapath_reset || abort_clear || (abort_pulse && (abort_count != 16'hffff));
 
-      if (event_pulse) begin
-        event_count <= event_count + 16'd1;
-      end
+  register_clock_gate u_abort_count_clock_gate (
+    .clk         (clk),
+    .enable      (reset_active || abort_count_load),
+    .scan_enable (scan_enable),
+    .gated_clk   (abort_count_clk)
+  );
+
+  always_ff @(posedge abort_count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      abort_count <= '0;
+    end else if (datapath_reset) begin
+      abort_count <= '0;
+    end else if (abort_clear) begin
+      abort_count <= {15'd0, abort_pulse};
+    end else begin
+      abort_count <= abort_count + 16'd1;
+    end
+  end
+
+  assign event_count_load = datapath_reset || event_pulse;
+
+  register_clock_gate u_event_count_clock_gate (
+    .clk         (clk),
+    .enable      (reset_active || event_count_load),
+    .scan_enable (scan_enable),
+    .gated_clk   (event_count_clk)
+  );
+
+  always_ff @(posedge event_count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      event_count <= '0;
+    end else if (datapath_reset) begin
+      event_count <= '0;
+    end else begin
+      event_count <= event_count + 16'd1;
     end
   end
 
@@ -276,18 +388,26 @@
   // The first rejection since the last clear is kept: a cause of 0 means that none is held. A
   // rejection in the same cycle as a clearing write is recorded, as a status event is.
   assign reject_clear = register_write && (op_address == ADDR_REJECT_ZONE);
+  assign reject_load = datapath_reset || reject_clear || (zone_reject_pulse && (reject_cause == 2'd0));
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  register_clock_gate u_reject_clock_gate (
+    .clk         (clk),
+    .enable      (reset_active || reject_load),
+    .scan_enable (scan_enable),
+    .gated_clk   (reject_clk)
+  );
+
+  always_ff @(posedge reject_clk or negedge rst_n) begin
     if (!rst_n) begin
       reject_entry <= '0;
       reject_cause <= '0;
     end else if (datapath_reset) begin
       reject_entry <= '0;
       reject_cause <= '0;
-    end else if (zone_reject_pulse && ((reject_cause == 2'd0) || reject_clear)) begin
+    end else if (zone_reject_pulse) begin
       reject_entry <= reject_entry_next;
       reject_cause <= reject_cause_next;
-    end else if (reject_clear) begin
+    end else begin
       reject_entry <= '0;
       reject_cause <= '0;
     end
diff -ruN a/rtl/register_clock_gate.sv b/rtl/register_clock_gate.sv
--- a/rtl/register_clock_gate.sv
+++ b/rtl/register_clock_gate.sv
@@ -0,0 +1,16 @@
+// Clock gate for a register group, held open while the scan chains shift.
+module register_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic scan_enable,
+  output logic gated_clk
+);
+
+  (* keep *) sg13g2_slgcp_1 u_cell (
+    .CLK  (clk),
+    .GATE (enable),
+    .SCE  (scan_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
diff -ruN a/rtl/zone_scheduler.sv b/rtl/zone_scheduler.sv
--- a/rtl/zone_scheduler.sv
+++ b/rtl/zone_scheduler.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,             // asserted and released at clock edges
+  input  logic        scan_enable,
   input  logic        test_mode,
 
   // input FIFO read side
@@ -187,6 +188,7 @@
   logic [15:0] depth_next;
   logic        code_valid_cache;
   logic        code_valid_candidate;
+  logic [15:0] depth_carry;              // carries of depth + 1
   logic        candidate_hit;
   logic        candidate_fits;
   logic        zone_change;
@@ -203,12 +205,19 @@
   logic [3:0][3:0] slot_tap_next;
   logic [3:0][5:0] slot_gain_next;
 
+  // depth + 1 equals depth ^ depth_carry. The candidate's start is compared with that rather
+  // than through the adder, which would lie on the path to the zone clock gate's enable.
+  assign depth_carry[0] = 1'b1;
+  for (genvar b = 1; b < 16; b++) begin : g_depth_carry
+    assign depth_carry[b] = &depth[b - 1:0];
+  end
+
   always_comb begin
     zones_used = (zones == 9'd0) ? 9'd1 : zones;
     depth_next = head_event ? 16'd0 : depth + 16'd1;
     code_valid_cache = (cache_code <= 3'd4);
     code_valid_candidate = (candidate_code <= 3'd4);
-    candidate_hit = !head_event && event_running && zone_alive && candidate_valid && (depth_next == candidate_start);
+    candidate_hit = !head_event && event_running && zone_alive && candidate_valid && ((depth ^ candidate_start) == depth_carry);
     candidate_fits = code_valid_candidate && (candidate_start > zone_start) && (open_count == 3'd0);
     zone_change = candidate_hit && candidate_fits;
     zone_reject = (candidate_hit && !candidate_fits) || (head_event && !code_valid_cache);
@@ -325,65 +334,100 @@
   // ZONE AND SLOT STATE
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      depth <= 16'd0;
-      zone_index <= 8'd0;
       zone_alive <= 1'b0;
-      open_count <= 3'd0;
       next_slot <= 2'd0;
-      open_mask <= 4'd0;
-      slot_tap <= '0;
-      group_parity <= 1'b0;
       group_stepped <= 1'b0;
-      opening_valid <= 1'b0;
-      opening_slot <= 2'd0;
     end else begin
       group_stepped <= group_start;
       if (group_start) begin
-        depth <= depth_next;
-        open_mask <= open_mask_next;
-        slot_tap <= slot_tap_next;
-        group_parity <= !group_parity;
-        opening_valid <= window_opens;
-        opening_slot <= opening_slot_next;
         if (window_opens) begin
-          open_count <= opening_code + 3'd3;
           next_slot <= opening_slot_next + 2'd1;
-        end else begin
-          open_count <= open_count - 3'd1;
         end
         if (head_event) begin
-          zone_index <= 8'd0;
           zone_alive <= code_valid_cache;
-        end else if (zone_change) begin
-          zone_index <= zone_index + 8'd1;
         end
       end
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (group_start) begin
-      slot_gain <= slot_gain_next;
-      opening_set <= opening_set_next;
-      opening_phase <= opening_phase_next;
-      if (head_event) begin
-        zone_start <= 16'd0;
-        zone_increment <= cache_increment;
-        zone_code <= cache_code;
-        zone_phase <= cache_phase;
-        zone_set <= cache_set;
-        zone_gain <= cache_gain;
-      end else if (zone_change) begin
-        zone_start <= candidate_start;
-        zone_increment <= candidate_increment;
-        zone_code <= candidate_code;
-        zone_phase <= candidate_phase;
-        zone_set <= candidate_set;
-        zone_gain <= candidate_gain;
+  // group step clock gate
+  logic group_step_clk;
+
+  register_clock_gate u_slot_gain_clock_gate (
+    .clk         (clk),
+    .enable      (group_start),
+    .scan_enable (scan_enable),
+    .gated_clk   (group_step_clk)
+  );
+
+  always_ff @(posedge group_step_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      depth <= 16'd0;
+      open_count <= 3'd0;
+      open_mask <= 4'd0;
+      slot_tap <= '0;
+      group_parity <= 1'b0;
+      opening_valid <= 1'b0;
+      opening_slot <= 2'd0;
+    end else begin
+      depth <= depth_next;
+      open_mask <= open_mask_next;
+      slot_tap <= slot_tap_next;
+      group_parity <= !group_parity;
+      opening_valid <= window_opens;
+      opening_slot <= opening_slot_next;
+      if (window_opens) begin
+        open_count <= opening_code + 3'd3;
+      end else begin
+        open_count <= open_count - 3'd1;
       end
     end
   end
 
+  always_ff @(posedge group_step_clk) begin
+    slot_gain <= slot_gain_next;
+    opening_set <= opening_set_next;
+    opening_phase <= opening_phase_next;
+  end
+
+  // zone change clock gate
+  logic zone_clk;
+
+  register_clock_gate u_zone_increment_clock_gate (
+    .clk         (clk),
+    .enable      (group_start && (head_event || zone_change)),
+    .scan_enable (scan_enable),
+    .gated_clk   (zone_clk)
+  );
+
+  always_ff @(posedge zone_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      zone_index <= 8'd0;
+    end else if (head_event) begin
+      zone_index <= 8'd0;
+    end else begin
+      zone_index <= zone_index + 8'd1;
+    end
+  end
+
+  always_ff @(posedge zone_clk) begin
+    if (head_event) begin
+      zone_start <= 16'd0;
+      zone_increment <= cache_increment;
+      zone_code <= cache_code;
+      zone_phase <= cache_phase;
+      zone_set <= cache_set;
+      zone_gain <= cache_gain;
+    end else begin
+      zone_start <= candidate_start;
+      zone_increment <= candidate_increment;
+      zone_code <= candidate_code;
+      zone_phase <= candidate_phase;
+      zone_set <= candidate_set;
+      zone_gain <= candidate_gain;
+    end
+  end
+
   // GROUP OUTPUTS
   // The stage after the read takes these, and they hold until the next group step, so every
   // sample of a group sees the state of its own depth.
@@ -426,18 +470,10 @@
       ram_men <= 1'b0;
       ram_wen <= 1'b0;
       ram_ren <= 1'b0;
-      ram_addr <= 8'd0;
     end else begin
       ram_men <= issue_fetch || issue_refresh || issue_spi;
       ram_wen <= issue_spi && mem_write;
       ram_ren <= issue_fetch || issue_refresh || (issue_spi && !mem_write);
-      if (issue_fetch) begin
-        ram_addr <= fetch_index;
-      end else if (issue_refresh) begin
-        ram_addr <= 8'd0;
-      end else if (issue_spi) begin
-        ram_addr <= mem_addr;
-      end
     end
   end
 
@@ -472,6 +508,28 @@
     end
   end
 
+  // address clock gate
+  logic address_clk;
+
+  register_clock_gate u_ram_addr_clock_gate (
+    .clk         (clk),
+    .enable      (!rst_n || issue_fetch || issue_refresh || issue_spi),
+    .scan_enable (scan_enable),
+    .gated_clk   (address_clk)
+  );
+
+  always_ff @(posedge address_clk) begin
+    if (!rst_n) begin
+      ram_addr <= 8'd0;
+    end else if (issue_fetch) begin
+      ram_addr <= fetch_index;
+    end else if (issue_refresh) begin
+      ram_addr <= 8'd0;
+    end else begin
+      ram_addr <= mem_addr;
+    end
+  end
+
   // Registered next to the macro with nothing in front, since its output comes late in the cycle.
   always_ff @(posedge clk) begin
     read_data <= ram_dout;
@@ -500,7 +558,6 @@
       candidate_valid <= 1'b0;
       fetch_request <= 1'b0;
       fetch_busy <= 1'b0;
-      fetch_index <= 8'd0;
       cache_valid <= 1'b0;
       refresh_pending <= 1'b1;
     end else begin
@@ -508,7 +565,6 @@
         candidate_valid <= 1'b0;
         fetch_request <= candidate_exists && window_opens;
         fetch_busy <= candidate_exists && window_opens;
-        fetch_index <= candidate_next[7:0];
       end else if (group_start && zone_reject) begin
         candidate_valid <= 1'b0;
       end else begin
@@ -532,24 +588,49 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (candidate_arrives) begin
-      candidate_start <= read_data[63:48];
-      candidate_increment <= read_data[47:16];
-      candidate_code <= read_data[15:13];
-      candidate_phase <= read_data[12:7];
-      candidate_set <= read_data[6];
-      candidate_gain <= read_data[5:0];
-    end
-    if (cache_arrives) begin
-      cache_increment <= read_data[47:16];
-      cache_code <= read_data[15:13];
-      cache_phase <= read_data[12:7];
-      cache_set <= read_data[6];
-      cache_gain <= read_data[5:0];
+  always_ff @(posedge zone_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fetch_index <= 8'd0;
+    end else begin
+      fetch_index <= candidate_next[7:0];
     end
   end
 
+  // candidate and cache clock gates
+  logic candidate_clk;
+  logic cache_clk;
+
+  register_clock_gate u_candidate_increment_clock_gate (
+    .clk         (clk),
+    .enable      (candidate_arrives),
+    .scan_enable (scan_enable),
+    .gated_clk   (candidate_clk)
+  );
+
+  register_clock_gate u_cache_increment_clock_gate (
+    .clk         (clk),
+    .enable      (cache_arrives),
+    .scan_enable (scan_enable),
+    .gated_clk   (cache_clk)
+  );
+
+  always_ff @(posedge candidate_clk) begin
+    candidate_start <= read_data[63:48];
+    candidate_increment <= read_data[47:16];
+    candidate_code <= read_data[15:13];
+    candidate_phase <= read_data[12:7];
+    candidate_set <= read_data[6];
+    candidate_gain <= read_data[5:0];
+  end
+
+  always_ff @(posedge cache_clk) begin
+    cache_increment <= read_data[47:16];
+    cache_code <= read_data[15:13];
+    cache_phase <= read_data[12:7];
+    cache_set <= read_data[6];
+    cache_gain <= read_data[5:0];
+  end
+
   // MEMORY
   sram_sp_256x64 u_schedule_ram (
     .clk       (clk),
