// Asynchronous FIFO of eight word pairs from the in_clk domain into the core clock domain.
module in_fifo (
  // WRITE SIDE, in_clk
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [1:0]  write_kind,
  input  logic [27:0] write_data,
  output logic [3:0]  write_level,       // pairs held, as seen from the write side

  // READ SIDE, clk
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        fifo_group_ready,
  output logic [1:0]  fifo_kind,
  output logic [27:0] fifo_data,
  output logic        fifo_not_empty,
  input  logic        fifo_pop
);

  localparam logic [1:0] KIND_SECOND = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  logic [29:0] entry [8];                // {kind, data}

  logic [3:0]  write_ptr;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_sync;
  logic [3:0]  read_ptr_seen;

  logic [3:0]  read_ptr;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_sync;
  logic [3:0]  write_ptr_seen;
  logic [3:0]  read_level;
  logic [29:0] head;
  logic [1:0]  behind_kind;              // kind of the entry after the head
  logic        head_first;
  logic        orphan;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int k = 2; k >= 0; k--) begin
      result[k] = result[k + 1] ^ value[k];
    end
    return result;
  endfunction

  // STORAGE AND WRITE POINTER
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (int k = 0; k < 8; k++) begin
        entry[k] <= '0;
      end
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      entry[write_ptr[2:0]] <= {write_kind, write_data};
      write_ptr <= write_ptr + 4'd1;
      write_gray <= to_gray(write_ptr + 4'd1);
    end
  end

  sync_2ff #(.WIDTH(4)) u_read_ptr_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign read_ptr_seen = from_gray(read_gray_sync);
  assign write_level = write_ptr - read_ptr_seen;

  // READ POINTER
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if ((fifo_pop && fifo_not_empty) || orphan) begin
      read_ptr <= read_ptr + 4'd1;
      read_gray <= to_gray(read_ptr + 4'd1);
    end
  end

  sync_2ff #(.WIDTH(4)) u_write_ptr_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign write_ptr_seen = from_gray(write_gray_sync);
  assign read_level = write_ptr_seen - read_ptr;

  // HEAD OF THE QUEUE
  // An entry is read only once the synchronized write pointer has passed it, so it has been
  // stable for at least two read clock cycles.
  assign head = entry[read_ptr[2:0]];
  assign behind_kind = entry[read_ptr[2:0] + 3'd1][29:28];
  assign fifo_not_empty = (read_level != 4'd0);
  assign fifo_kind = head[29:28];
  assign fifo_data = head[27:0];
  assign head_first = (head[29:28] != KIND_SECOND) && (head[29:28] != KIND_ABORT);

  // A first pair followed by anything but its second pair lost its group to a malformed
  // second pair. It is dropped here, so the datapath only sees whole groups.
  assign orphan = head_first && (read_level >= 4'd2) && (behind_kind != KIND_SECOND);
  assign fifo_group_ready = fifo_not_empty && ((head[29:28] == KIND_ABORT) || (head_first && (read_level >= 4'd2) && (behind_kind == KIND_SECOND)));

endmodule
