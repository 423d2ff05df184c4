// SPI mode 0 slave: frame decode, request holding registers and read data return.
module spi_port (
  input  logic        spi_clk,           // spi_sclk, or clk_group[0] in test mode
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,             // chip reset pin, not synchronized
  input  logic        test_mode,

  // REQUEST TO THE CORE
  output logic        request_toggle,    // flips once for every request
  output logic        request_write,
  output logic [1:0]  request_region,
  output logic [7:0]  request_address,
  output logic [63:0] request_data,

  // RESPONSE FROM THE CORE
  input  logic        acknowledge_toggle, // equals request_toggle once the request is done
  input  logic [63:0] response_data      // read data, held from the acknowledge to the next request
);

  localparam logic [6:0] COMMAND_DONE = 7'd7;
  localparam logic [6:0] ADDRESS_DONE = 7'd15;
  localparam logic [6:0] DUMMY_DONE = 7'd23;
  localparam logic [6:0] WRITE_DONE = 7'd79;

  logic        accept;                   // spi_cs_n was high since rst_n last rose
  logic        frame_enable;             // a frame may run
  logic        frame_rst_n;
  logic        acknowledge_seen;

  logic [6:0]  bit_count;                // rising edges in this frame, saturating
  logic [63:0] shift;
  logic        command_read;
  logic [1:0]  command_region;
  logic [7:0]  frame_address;
  logic        read_phase;

  logic [7:0]  byte_in;
  logic        read_ready;

  // FRAME RESET
  // A frame that was running when rst_n rose stays in reset until spi_cs_n has been high.
  clearable_latch u_accept_latch (
    .gate  (spi_cs_n),
    .d     (1'b1),
    .rst_n (rst_n),
    .q     (accept)
  );

  assign frame_enable = rst_n && !spi_cs_n && accept;

  reset_mux u_frame_reset_mux (
    .functional_rst_n (frame_enable),
    .test_rst_n       (rst_n),
    .test_mode        (test_mode),
    .rst_n_out        (frame_rst_n)
  );

  // FRAME DECODE
  assign byte_in = {shift[6:0], spi_mosi};
  assign read_ready = (acknowledge_seen == request_toggle);

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift <= '0;
      command_read <= 1'b0;
      command_region <= '0;
      frame_address <= '0;
      read_phase <= 1'b0;
    end else begin
      if (bit_count != 7'd127) begin
        bit_count <= bit_count + 7'd1;
      end

      if (bit_count == COMMAND_DONE) begin
        command_read <= byte_in[7];
        command_region <= byte_in[6:5];
      end

      if (bit_count == ADDRESS_DONE) begin
        frame_address <= byte_in;
      end

      // Read data is taken only when the acknowledge shows the request done. It has then been
      // stable since before the acknowledge crossed.
      if ((bit_count == DUMMY_DONE) && command_read) begin
        read_phase <= 1'b1;
        shift <= read_ready ? response_data : 64'd0;
      end else begin
        shift <= {shift[62:0], spi_mosi && !read_phase};
      end
    end
  end

  assign spi_miso = shift[63] && read_phase;

  // REQUEST HOLDING REGISTERS
  // The toggle is cleared by rst_n alone, so a request that has been received is carried out
  // even if spi_cs_n rises before the core takes it. The request itself is not cleared: the core
  // may be taking it at any point of its clock period when rst_n falls, so it changes only with
  // a new request.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
    end else if (((bit_count == ADDRESS_DONE) && command_read)
                 || ((bit_count == WRITE_DONE) && !command_read)) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge spi_clk) begin
    if ((bit_count == ADDRESS_DONE) && command_read) begin
      request_write <= 1'b0;
      request_region <= command_region;
      request_address <= byte_in;
    end else if ((bit_count == WRITE_DONE) && !command_read) begin
      request_write <= 1'b1;
      request_region <= command_region;
      request_address <= frame_address;
      request_data <= {shift[62:0], spi_mosi};
    end
  end

  // ACKNOWLEDGE CROSSING
  sync_2ff u_acknowledge_sync (
    .clk   (spi_clk),
    .rst_n (rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

endmodule
