// Core of the demodulator: clock structure, resets and the units between the pads.
module kleve_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        in_clk,
  input  logic [15:0] in_data,
  output logic        out_clk,
  output logic [15:0] out_data,
  output logic        out_valid,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // CLOCK TRUNK AND SHIFT STAGGER
  logic       clk_root;
  logic       shift_select;
  logic [3:0] tap;
  logic [3:0] clk_group;

  assign clk_root = clk;
  assign shift_select = test_mode & scan_en;

  shift_delay u_shift_delay (
    .clk_in (clk_root),
    .tap    (tap)
  );

  clock_mux u_group_mux0 (
    .clk0    (clk_root),
    .clk1    (tap[0]),
    .select  (shift_select),
    .clk_out (clk_group[0])
  );

  clock_mux u_group_mux1 (
    .clk0    (clk_root),
    .clk1    (tap[1]),
    .select  (shift_select),
    .clk_out (clk_group[1])
  );

  clock_mux u_group_mux2 (
    .clk0    (clk_root),
    .clk1    (tap[2]),
    .select  (shift_select),
    .clk_out (clk_group[2])
  );

  clock_mux u_group_mux3 (
    .clk0    (clk_root),
    .clk1    (tap[3]),
    .select  (shift_select),
    .clk_out (clk_group[3])
  );

  // INPUT AND SPI CLOCKS
  // Both join group 0 in test mode, and the falling-edge capture clock is then not inverted.
  logic in_clk_rise;
  logic in_clk_fall;
  logic spi_clk;

  clock_mux u_in_clk_mux (
    .clk0    (in_clk),
    .clk1    (clk_group[0]),
    .select  (test_mode),
    .clk_out (in_clk_rise)
  );

  clock_mux u_in_clk_fall_mux (
    .clk0    (~in_clk_rise),
    .clk1    (in_clk_rise),
    .select  (test_mode),
    .clk_out (in_clk_fall)
  );

  clock_mux u_spi_clk_mux (
    .clk0    (spi_sclk),
    .clk1    (clk_group[0]),
    .select  (test_mode),
    .clk_out (spi_clk)
  );

  // RESETS
  // Soft resets are ignored in test mode, so every reset then comes from rst_n alone.
  logic input_reset_bit;
  logic datapath_reset_bit;
  logic input_soft_reset;
  logic datapath_soft_reset;
  logic datapath_arst_n;
  logic input_arst_n;
  logic core_rst_n;
  logic datapath_rst_n;
  logic fifo_read_rst_n;
  logic input_rst_n;
  logic datapath_sync_rst_n;
  logic access_rst_n;

  assign input_soft_reset = input_reset_bit & ~test_mode;
  assign datapath_soft_reset = datapath_reset_bit & ~test_mode;
  assign datapath_arst_n = core_rst_n & ~datapath_soft_reset;
  assign input_arst_n = rst_n & ~input_soft_reset & ~datapath_soft_reset;

  reset_sync u_reset_sync_core (
    .clk       (clk_group[0]),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The datapath, whose units drive the schedule, coefficient and frame memories, and the
  // register bank's access sequence take the reset at clock edges alone, each all at one edge, so
  // that a reset that falls during a memory write can't make part of it. They sample the core
  // reset, so that rst_n itself reaches only the first synchronizers. The datapath soft reset is
  // a register bit, so it asserts at clock edges already, at once as before.
  reset_sync_clocked u_reset_sync_datapath (
    .clk       (clk_group[0]),
    .arst_n    (datapath_arst_n),
    .test_mode (test_mode),
    .rst_n_out (datapath_sync_rst_n)
  );

  assign datapath_rst_n = datapath_sync_rst_n & ~datapath_soft_reset;

  reset_sync_clocked u_reset_sync_access (
    .clk       (clk_group[0]),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (access_rst_n)
  );

  reset_sync u_reset_sync_fifo_read (
    .clk       (clk_group[0]),
    .arst_n    (input_arst_n),
    .test_mode (test_mode),
    .rst_n_out (fifo_read_rst_n)
  );

  reset_sync u_reset_sync_input (
    .clk       (in_clk_rise),
    .arst_n    (input_arst_n),
    .test_mode (test_mode),
    .rst_n_out (input_rst_n)
  );

  // INPUT PATH
  logic        capture_valid;
  logic [1:0]  capture_kind;
  logic [27:0] capture_data;
  logic [3:0]  fifo_level;
  logic        fifo_group_ready;
  logic [1:0]  fifo_kind;
  logic [27:0] fifo_data;
  logic        fifo_not_empty;
  logic        fifo_pop;

  in_capture u_in_capture (
    .clk_rise    (in_clk_rise),
    .clk_fall    (in_clk_fall),
    .rst_n       (input_rst_n),
    .in_data     (in_data),
    .fifo_level  (fifo_level),
    .write_valid (capture_valid),
    .write_kind  (capture_kind),
    .write_data  (capture_data)
  );

  in_fifo u_in_fifo (
    .write_clk        (in_clk_rise),
    .write_rst_n      (input_rst_n),
    .write_valid      (capture_valid),
    .write_kind       (capture_kind),
    .write_data       (capture_data),
    .write_level      (fifo_level),
    .read_clk         (clk_group[0]),
    .read_rst_n       (fifo_read_rst_n),
    .fifo_group_ready (fifo_group_ready),
    .fifo_kind        (fifo_kind),
    .fifo_data        (fifo_data),
    .fifo_not_empty   (fifo_not_empty),
    .fifo_pop         (fifo_pop)
  );

  // DATAPATH
  logic [8:0]  zones;
  logic [31:0] start_phase [4];
  logic [15:0] idle_flush;
  logic        abort_pulse;
  logic        zone_reject_pulse;
  logic        event_pulse;
  logic        frame_overflow_pulse;
  logic        close_overflow_pulse;
  logic        mem_req;
  logic        mem_write;
  logic [1:0]  mem_region;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic        mem_done;
  logic [63:0] mem_rdata;
  logic        row_write;
  logic [1:0]  row_line;
  logic [31:0] row_data;
  logic        event_start;
  logic        event_end;
  logic        event_aborted;

  datapath u_datapath (
    .clk_group         (clk_group),
    .rst_n             (datapath_rst_n),
    .test_mode         (test_mode),
    .fifo_group_ready  (fifo_group_ready),
    .fifo_kind         (fifo_kind),
    .fifo_data         (fifo_data),
    .fifo_not_empty    (fifo_not_empty),
    .fifo_pop          (fifo_pop),
    .input_reset       (input_soft_reset),
    .zones             (zones),
    .start_phase       (start_phase),
    .abort_pulse       (abort_pulse),
    .zone_reject_pulse (zone_reject_pulse),
    .event_pulse       (event_pulse),
    .mem_req           (mem_req),
    .mem_write         (mem_write),
    .mem_region        (mem_region),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .mem_done          (mem_done),
    .mem_rdata         (mem_rdata),
    .row_write         (row_write),
    .row_line          (row_line),
    .row_data          (row_data),
    .event_start       (event_start),
    .event_end         (event_end),
    .event_aborted     (event_aborted)
  );

  // FRAMER AND OUTPUT PORT
  logic [15:0] framer_data;

  framer u_framer (
    .clk                  (clk_group[3]),
    .rst_n                (core_rst_n),
    .datapath_rst_n       (datapath_rst_n),
    .test_mode            (test_mode),
    .idle_flush           (idle_flush),
    .row_write            (row_write),
    .row_line             (row_line),
    .row_data             (row_data),
    .event_start          (event_start),
    .event_end            (event_end),
    .event_aborted        (event_aborted),
    .frame_overflow_pulse (frame_overflow_pulse),
    .close_overflow_pulse (close_overflow_pulse),
    .out_clk              (out_clk),
    .out_data             (framer_data),
    .out_valid            (out_valid)
  );

  // SCAN OUTPUTS
  // The scan inputs of these multiplexers are tied low here and joined to the chain ends
  // when the chains are stitched.
  logic [7:0] chain_end;

  assign chain_end = 8'd0;
  assign out_data[15:8] = framer_data[15:8];

  scan_out_mux u_scan_out_mux0 (.functional(framer_data[0]), .scan(chain_end[0]), .test_mode(test_mode), .pad_out(out_data[0]));
  scan_out_mux u_scan_out_mux1 (.functional(framer_data[1]), .scan(chain_end[1]), .test_mode(test_mode), .pad_out(out_data[1]));
  scan_out_mux u_scan_out_mux2 (.functional(framer_data[2]), .scan(chain_end[2]), .test_mode(test_mode), .pad_out(out_data[2]));
  scan_out_mux u_scan_out_mux3 (.functional(framer_data[3]), .scan(chain_end[3]), .test_mode(test_mode), .pad_out(out_data[3]));
  scan_out_mux u_scan_out_mux4 (.functional(framer_data[4]), .scan(chain_end[4]), .test_mode(test_mode), .pad_out(out_data[4]));
  scan_out_mux u_scan_out_mux5 (.functional(framer_data[5]), .scan(chain_end[5]), .test_mode(test_mode), .pad_out(out_data[5]));
  scan_out_mux u_scan_out_mux6 (.functional(framer_data[6]), .scan(chain_end[6]), .test_mode(test_mode), .pad_out(out_data[6]));
  scan_out_mux u_scan_out_mux7 (.functional(framer_data[7]), .scan(chain_end[7]), .test_mode(test_mode), .pad_out(out_data[7]));

  // REGISTER PORT
  logic        request_toggle;
  logic        request_write;
  logic [1:0]  request_region;
  logic [7:0]  request_address;
  logic [63:0] request_data;
  logic        acknowledge_toggle;
  logic [63:0] response_data;

  spi_port u_spi_port (
    .spi_clk            (spi_clk),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_region     (request_region),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data)
  );

  reg_bank u_reg_bank (
    .clk                  (clk_group[0]),
    .rst_n                (core_rst_n),
    .access_rst_n         (access_rst_n),
    .request_toggle       (request_toggle),
    .request_write        (request_write),
    .request_region       (request_region),
    .request_address      (request_address),
    .request_data         (request_data),
    .acknowledge_toggle   (acknowledge_toggle),
    .response_data        (response_data),
    .input_reset          (input_reset_bit),
    .datapath_reset       (datapath_reset_bit),
    .zones                (zones),
    .start_phase          (start_phase),
    .idle_flush           (idle_flush),
    .abort_pulse          (abort_pulse),
    .zone_reject_pulse    (zone_reject_pulse),
    .event_pulse          (event_pulse),
    .frame_overflow_pulse (frame_overflow_pulse),
    .close_overflow_pulse (close_overflow_pulse),
    .mem_req              (mem_req),
    .mem_write            (mem_write),
    .mem_region           (mem_region),
    .mem_addr             (mem_addr),
    .mem_wdata            (mem_wdata),
    .mem_done             (mem_done),
    .mem_rdata            (mem_rdata)
  );

endmodule
