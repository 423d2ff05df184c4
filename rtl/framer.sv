// Frame buffers, burst scheduler and output port.
module framer (
  input  logic        clk,               // clk_group[3]
  input  logic        rst_n,             // chip reset: divider, out_clk and output registers
  input  logic        datapath_rst_n,    // datapath reset: buffers, events and bursts
  input  logic        test_mode,
  input  logic [15:0] idle_flush,

  // ROWS FROM THE DATAPATH
  input  logic        row_write,
  input  logic [1:0]  row_line,
  input  logic [31:0] row_data,          // {I, Q}
  input  logic        event_start,
  input  logic        event_end,
  input  logic        event_aborted,

  // STATUS
  output logic        frame_overflow_pulse,
  output logic        close_overflow_pulse,

  // OUTPUT PORT
  output logic        out_clk,
  output logic [15:0] out_data,
  output logic        out_valid
);

  localparam int QUEUE_DEPTH = 8;
  localparam logic [3:0] HEADER_CODE = 4'b1010;

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_HEADER0,
    SEND_HEADER1,
    SEND_HEADER2,
    SEND_DATA
  } send_state_t;

  // ROW WRITE STATE
  logic [8:0]  write_row;                // rows entered, as a pointer
  logic [8:0]  free_row;                 // rows read for sending, as a pointer
  logic        row_open;                 // line 0 of the current row has been written
  logic        row_drop;                 // the current row found the buffers full
  logic [3:0]  ram_write_enable;
  logic [7:0]  ram_write_addr;
  logic [31:0] ram_write_data;

  // EVENT STATE
  logic        open_active;
  logic        open_has_rows;
  logic [15:0] open_number;
  logic        event_seen;               // an event has started since the datapath reset
  logic [15:0] idle_timer;
  logic [8:0]  queue_end_row [QUEUE_DEPTH];
  logic [15:0] queue_number [QUEUE_DEPTH];
  logic        queue_aborted [QUEUE_DEPTH];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;

  // SENDER STATE
  send_state_t send_state;
  logic [15:0] send_index;               // index of the next row within the event, modulo 65,536
  logic        send_first;               // the next burst is the first of its event
  logic [5:0]  burst_rows;
  logic [15:0] burst_header;
  logic [15:0] burst_number;
  logic [15:0] burst_index;
  logic [5:0]  rows_left;
  logic [2:0]  data_word;                // line and half of the row word
  logic [15:0] word_next;
  logic        valid_next;
  logic [3:0]  ram_read_enable;
  logic [7:0]  ram_read_addr;
  logic [31:0] ram_read_data [4];
  logic [31:0] read_data [4];

  // OUTPUT STATE
  logic        half;
  logic        clk_half;
  logic        out_clk_fall;

  // ROW DECODE
  logic [8:0]  occupancy;
  logic        buffers_full;
  logic        line0;
  logic        line3;
  logic        commit;
  logic [8:0]  write_row_next;
  logic        event_rows;
  logic        queue_full;
  logic        queue_empty;
  logic        idle_due;

  assign occupancy = write_row - free_row;
  assign buffers_full = (occupancy == 9'd256);
  assign line0 = row_write && (row_line == 2'd0);
  assign line3 = row_write && (row_line == 2'd3);
  assign commit = line3 && row_open && !row_drop;
  assign write_row_next = write_row + {8'd0, commit};
  assign event_rows = open_has_rows || commit;
  assign queue_full = ((queue_tail - queue_head) == 4'(QUEUE_DEPTH));
  assign queue_empty = (queue_tail == queue_head);
  assign idle_due = (idle_flush != 16'd0) && (idle_timer >= idle_flush);

  // FRAME BUFFER WRITE
  // Room for a row is judged at its line 0, and a full buffer drops the whole row. Space freed
  // later in the row would otherwise take its last lines without the first.
  // The macros' inputs are cleared at clock edges, never by the reset itself.
  always_ff @(posedge clk) begin
    if (!datapath_rst_n) begin
      ram_write_enable <= '0;
      ram_write_addr <= '0;
      ram_write_data <= '0;
    end else begin
      ram_write_enable[0] <= line0 && !buffers_full;
      for (int line = 1; line < 4; line++) begin
        ram_write_enable[line] <= row_write && (row_line == 2'(line)) && row_open && !row_drop;
      end
      ram_write_addr <= write_row[7:0];
      ram_write_data <= row_data;
    end
  end

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      write_row <= '0;
      row_open <= 1'b0;
      row_drop <= 1'b0;
      frame_overflow_pulse <= 1'b0;
    end else begin
      write_row <= write_row_next;
      frame_overflow_pulse <= line3 && row_open && row_drop;

      if (line0) begin
        row_open <= !event_end;
        row_drop <= buffers_full;
      end else if (line3 || event_start || event_end) begin
        row_open <= 1'b0;
      end
    end
  end

  // EVENTS AND THE QUEUE OF ENDED EVENTS
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      open_active <= 1'b0;
      open_has_rows <= 1'b0;
      open_number <= '0;
      event_seen <= 1'b0;
      idle_timer <= '0;
      queue_tail <= '0;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        queue_end_row[k] <= '0;
        queue_number[k] <= '0;
        queue_aborted[k] <= 1'b0;
      end
      close_overflow_pulse <= 1'b0;
    end else begin
      close_overflow_pulse <= 1'b0;

      if (commit) begin
        idle_timer <= '0;
      end else if (idle_timer != 16'hffff) begin
        idle_timer <= idle_timer + 16'd1;
      end

      // An event's end and the next one's start may come in the same cycle; the end is taken
      // first. A ninth ended event is not queued, and its rows stay with the open event.
      if (event_end) begin
        open_active <= 1'b0;
        if (event_rows && !queue_full) begin
          queue_end_row[queue_tail[2:0]] <= write_row_next;
          queue_number[queue_tail[2:0]] <= open_number;
          queue_aborted[queue_tail[2:0]] <= event_aborted;
          queue_tail <= queue_tail + 4'd1;
          open_has_rows <= 1'b0;
        end else begin
          open_has_rows <= event_rows;
          close_overflow_pulse <= event_rows;
        end
      end else if (commit) begin
        open_has_rows <= 1'b1;
      end

      if (event_start) begin
        open_active <= 1'b1;
        event_seen <= 1'b1;
        if (event_seen) begin
          open_number <= open_number + 16'd1;
        end
      end
    end
  end

  // BURST DECISION
  logic [8:0]  head_remaining;
  logic [8:0]  waiting;
  logic        start_burst;
  logic        start_last;
  logic        start_aborted;
  logic [5:0]  start_rows;
  logic [15:0] start_number;

  assign head_remaining = queue_end_row[queue_head[2:0]] - free_row;
  assign waiting = write_row - free_row;

  always_comb begin
    start_burst = 1'b0;
    start_last = 1'b0;
    start_aborted = 1'b0;
    start_rows = 6'd32;
    start_number = open_number;
    if (!queue_empty) begin
      start_burst = 1'b1;
      start_number = queue_number[queue_head[2:0]];
      if (head_remaining <= 9'd32) begin
        start_last = 1'b1;
        start_aborted = queue_aborted[queue_head[2:0]];
        start_rows = head_remaining[5:0];
      end
    end else if (open_active) begin
      if (waiting >= 9'd32) begin
        start_burst = 1'b1;
      end else if (idle_due && (waiting != 9'd0)) begin
        start_burst = 1'b1;
        start_rows = waiting[5:0];
      end
    end
  end

  // SENDER
  // The sender and its memory reads move on the clk edges where clk_half falls, so the words
  // that the output registers take on its rising edges are never changing.
  logic       strobe;
  logic       fetch;
  logic [1:0] fetch_line;
  logic [1:0] data_line;

  assign strobe = half;
  assign data_line = data_word[2:1];

  always_comb begin
    fetch = 1'b0;
    fetch_line = 2'd0;
    if (send_state == SEND_HEADER1) begin
      fetch = (burst_rows != 6'd0);
    end else if ((send_state == SEND_DATA) && !data_word[0]) begin
      fetch = (data_line != 2'd3) || (rows_left != 6'd1);
      fetch_line = data_line + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      send_state <= SEND_IDLE;
      send_index <= '0;
      send_first <= 1'b1;
      burst_rows <= '0;
      burst_header <= '0;
      burst_number <= '0;
      burst_index <= '0;
      rows_left <= '0;
      data_word <= '0;
      word_next <= '0;
      valid_next <= 1'b0;
      queue_head <= '0;
      free_row <= '0;
    end else begin
      if (strobe) begin
        if (fetch && (fetch_line == 2'd3)) begin
          free_row <= free_row + 9'd1;
        end

        case (send_state)
          SEND_IDLE: begin
            valid_next <= 1'b0;
            word_next <= '0;
            if (start_burst) begin
              send_state <= SEND_HEADER0;
              burst_rows <= start_rows;
              burst_header <= {HEADER_CODE, send_first, start_last, start_aborted, 3'b000, start_rows};
              burst_number <= start_number;
              burst_index <= send_index;
              send_index <= start_last ? 16'd0 : (send_index + {10'd0, start_rows});
              send_first <= start_last;
              if (start_last) begin
                queue_head <= queue_head + 4'd1;
              end
            end
          end

          SEND_HEADER0: begin
            valid_next <= 1'b1;
            word_next <= burst_header;
            send_state <= SEND_HEADER1;
          end

          SEND_HEADER1: begin
            word_next <= burst_number;
            send_state <= SEND_HEADER2;
          end

          SEND_HEADER2: begin
            word_next <= burst_index;
            data_word <= '0;
            rows_left <= burst_rows;
            send_state <= (burst_rows == 6'd0) ? SEND_IDLE : SEND_DATA;
          end

          default: begin
            word_next <= data_word[0] ? read_data[data_line][15:0] : read_data[data_line][31:16];
            data_word <= data_word + 3'd1;
            if (data_word == 3'd7) begin
              rows_left <= rows_left - 6'd1;
              if (rows_left == 6'd1) begin
                send_state <= SEND_IDLE;
              end
            end
          end
        endcase
      end
    end
  end

  // The macros' read inputs are cleared at clock edges, never by the reset itself.
  always_ff @(posedge clk) begin
    if (!datapath_rst_n) begin
      ram_read_enable <= '0;
      ram_read_addr <= '0;
    end else begin
      ram_read_enable <= '0;
      if (strobe && fetch) begin
        ram_read_enable[fetch_line] <= 1'b1;
        ram_read_addr <= free_row[7:0];
      end
    end
  end

  // FRAME BUFFERS
  sram_tp_256x32 u_frame_ram0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (ram_write_enable[0]),
    .write_addr   (ram_write_addr),
    .write_data   (ram_write_data),
    .read_enable  (ram_read_enable[0]),
    .read_addr    (ram_read_addr),
    .read_data    (ram_read_data[0])
  );

  sram_tp_256x32 u_frame_ram1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (ram_write_enable[1]),
    .write_addr   (ram_write_addr),
    .write_data   (ram_write_data),
    .read_enable  (ram_read_enable[1]),
    .read_addr    (ram_read_addr),
    .read_data    (ram_read_data[1])
  );

  sram_tp_256x32 u_frame_ram2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (ram_write_enable[2]),
    .write_addr   (ram_write_addr),
    .write_data   (ram_write_data),
    .read_enable  (ram_read_enable[2]),
    .read_addr    (ram_read_addr),
    .read_data    (ram_read_data[2])
  );

  sram_tp_256x32 u_frame_ram3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (ram_write_enable[3]),
    .write_addr   (ram_write_addr),
    .write_data   (ram_write_data),
    .read_enable  (ram_read_enable[3]),
    .read_addr    (ram_read_addr),
    .read_data    (ram_read_data[3])
  );

  // Memory outputs are registered on every edge with nothing in front: the macro holds its
  // last read, and clock-to-output leaves about 1 ns of the cycle.
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      for (int line = 0; line < 4; line++) begin
        read_data[line] <= '0;
      end
    end else begin
      for (int line = 0; line < 4; line++) begin
        read_data[line] <= ram_read_data[line];
      end
    end
  end

  // CLOCK DIVIDER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else begin
      half <= ~half;
    end
  end

  clock_mux u_clk_half_mux (
    .clk0    (half),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_half)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_valid <= 1'b0;
    end else begin
      out_data <= word_next;
      out_valid <= valid_next;
    end
  end

  // FORWARDED CLOCK
  // out_clk is taken on the falling clk edge, so it rises 1.5 core cycles after each launch.
  clock_mux u_out_clk_fall_mux (
    .clk0    (~clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (out_clk_fall)
  );

  always_ff @(posedge out_clk_fall or negedge rst_n) begin
    if (!rst_n) begin
      out_clk <= 1'b0;
    end else begin
      out_clk <= ~half;
    end
  end

endmodule
