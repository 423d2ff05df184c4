// DDR capture, tag decode and group check of the input port.
module in_capture (
  input  logic        clk_rise,          // in_clk
  input  logic        clk_fall,          // inverted in_clk, not inverted in test mode
  input  logic        rst_n,             // in_clk domain reset, also held by either soft reset
  input  logic [15:0] in_data,
  input  logic [3:0]  fifo_level,        // pairs in the FIFO as the write side sees them
  output logic        write_valid,
  output logic [1:0]  write_kind,        // 0 first pair, 1 event-start pair, 2 second pair, 3 abort mark
  output logic [27:0] write_data         // {falling sample, rising sample}
);

  localparam logic [1:0] TAG_IDLE = 2'b00;
  localparam logic [1:0] TAG_CONTINUE = 2'b01;
  localparam logic [1:0] TAG_GROUP = 2'b10;
  localparam logic [1:0] TAG_EVENT = 2'b11;

  localparam logic [1:0] KIND_FIRST = 2'd0;
  localparam logic [1:0] KIND_EVENT = 2'd1;
  localparam logic [1:0] KIND_SECOND = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  logic [15:0] rise_word;                // rising word, taken on the falling edge
  logic [15:0] pair_rise;
  logic [15:0] pair_fall;

  logic        accepting;                // an event is running and its groups are admitted
  logic        expect_second;            // a first pair has been written and its second pair is due
  logic        abort_pending;            // an abort mark waits for room

  logic [1:0]  tag_rise;
  logic [1:0]  tag_fall;
  logic        pair_idle;
  logic        pair_first;
  logic        pair_event;
  logic        pair_second;
  logic        group_room;
  logic        abort_room;
  logic        write_first;
  logic        write_second;
  logic        write_abort;
  logic        start_abort;

  // DDR CAPTURE
  always_ff @(posedge clk_fall or negedge rst_n) begin
    if (!rst_n) begin
      rise_word <= '0;
    end else begin
      rise_word <= in_data;
    end
  end

  always_ff @(posedge clk_rise or negedge rst_n) begin
    if (!rst_n) begin
      pair_rise <= '0;
      pair_fall <= '0;
    end else begin
      pair_rise <= rise_word;
      pair_fall <= in_data;
    end
  end

  // TAG DECODE
  assign tag_rise = pair_rise[15:14];
  assign tag_fall = pair_fall[15:14];
  assign pair_idle = (tag_rise == TAG_IDLE) && (tag_fall == TAG_IDLE);
  assign pair_first = ((tag_rise == TAG_GROUP) || (tag_rise == TAG_EVENT)) && (tag_fall == TAG_CONTINUE);
  assign pair_event = (tag_rise == TAG_EVENT) && (tag_fall == TAG_CONTINUE);
  assign pair_second = (tag_rise == TAG_CONTINUE) && (tag_fall == TAG_CONTINUE);

  // ROOM
  // A group reserves both of its slots at its first pair, so an abort mark in place of a
  // malformed second pair always fits. An event start waits behind a pending abort mark.
  assign group_room = (fifo_level <= 4'd6) && !abort_pending;
  assign abort_room = (fifo_level <= 4'd7);

  // GROUP CHECK
  // Pairs are written as soon as they are checked. A first pair whose second pair turns out
  // malformed is left in the FIFO, and the read side discards it.
  always_comb begin
    write_first = 1'b0;
    write_second = 1'b0;
    write_abort = 1'b0;
    start_abort = 1'b0;
    if (expect_second) begin
      write_second = pair_second;
      start_abort = !pair_second && accepting;
      write_abort = start_abort;
    end else if (!accepting) begin
      write_first = pair_event && group_room;
      write_abort = abort_pending && abort_room;
    end else if (pair_first && group_room) begin
      write_first = 1'b1;
    end else if (!pair_idle) begin
      start_abort = 1'b1;
      write_abort = abort_room;
    end
  end

  always_ff @(posedge clk_rise or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      expect_second <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      expect_second <= write_first;

      if (write_second) begin
        accepting <= 1'b1;
      end else if (start_abort) begin
        accepting <= 1'b0;
      end

      if (start_abort && !write_abort) begin
        abort_pending <= 1'b1;
      end else if (write_abort) begin
        abort_pending <= 1'b0;
      end
    end
  end

  // FIFO WRITE
  assign write_valid = write_first || write_second || write_abort;
  assign write_kind = write_abort ? KIND_ABORT : (write_second ? KIND_SECOND : (pair_event ? KIND_EVENT : KIND_FIRST));
  assign write_data = write_abort ? 28'd0 : {pair_fall[13:0], pair_rise[13:0]};

endmodule
