`timescale 1ns / 1ps

module tb_reset_outputs;
  localparam realtime CLK_PERIOD = 7.272;
  localparam realtime IN_PERIOD = 20.0;
  localparam realtime RESET_SETTLE = 10.0;  // rst_n reaches every asynchronous clear within this
  localparam realtime STOPPED_LENGTH = 200.0;
  localparam realtime RESET_LENGTH = 1000.0;
  localparam realtime RUN_LENGTH = 4000.0;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic in_clk = 1'b0;
  logic [15:0] in_data = 16'h0000;
  wire out_clk;
  wire [15:0] out_data;
  wire out_valid;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;

  kleve_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .in_clk(in_clk),
    .in_data(in_data),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  // CLOCKS
  // Both clocks stay low for the first part of reset, so that only the asynchronous clears
  // can make the outputs known. The input clock is offset from the core clock, as the two are
  // asynchronous.
  initial begin
    #(STOPPED_LENGTH);
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end
  initial begin
    #(STOPPED_LENGTH + 3.1);
    forever #(IN_PERIOD / 2) in_clk = ~in_clk;
  end

  // WATCH
  wire [18:0] watched = {spi_miso, out_clk, out_valid, out_data};
  bit watching = 1'b0;
  int unknown_changes = 0;
  int unknown_samples = 0;
  int samples = 0;
  logic [18:0] unknown_bits = '0;

  function automatic string port_names(logic [18:0] bits);
    string names = "";
    for (int bit_index = 0; bit_index < 16; bit_index++)
      if (bits[bit_index])
        names = {names, $sformatf(" out_data[%0d]", bit_index)};
    if (bits[16])
      names = {names, " out_valid"};
    if (bits[17])
      names = {names, " out_clk"};
    if (bits[18])
      names = {names, " spi_miso"};
    return names;
  endfunction

  function automatic logic [18:0] unknown_of(logic [18:0] value);
    logic [18:0] bits = '0;
    for (int bit_index = 0; bit_index < 19; bit_index++)
      bits[bit_index] = $isunknown(value[bit_index]);
    return bits;
  endfunction

  function automatic void note_unknown(logic [18:0] value);
    unknown_bits |= unknown_of(value);
    if (unknown_changes + unknown_samples <= 5)
      $display("UNKNOWN at %0.3f ns:%s", $realtime, port_names(unknown_of(value)));
  endfunction

  always @(watched) begin
    if (watching && $isunknown(watched)) begin
      unknown_changes++;
      note_unknown(watched);
    end
  end

  // The forwarded clock must run after reset, or a netlist whose clocks never reach the
  // registers would pass with its outputs stuck at 0.
  int out_clk_edges = 0;
  always @(posedge out_clk)
    if (rst_n)
      out_clk_edges++;

  always @(negedge clk) begin
    if (watching) begin
      samples++;
      if ($isunknown(watched)) begin
        unknown_samples++;
        note_unknown(watched);
      end
    end
  end

  // RESET AND RUN
  // Every register and memory starts unknown. rst_n is low from the start, and the outputs
  // must be known once it has reached the clears, with the clocks still stopped, and stay
  // known through reset and after it is released.
  initial begin
    #(RESET_SETTLE);
    watching = 1'b1;
    if ($isunknown(watched)) begin
      unknown_changes++;
      note_unknown(watched);
    end
    #(RESET_LENGTH - RESET_SETTLE);
    rst_n = 1'b1;
    #(RUN_LENGTH);

    $display("KNOWN %0d samples at falling clk from %0.0f ns to %0.0f ns, %0d unknown, %0d unknown changes, %0d out_clk edges after reset",
             samples, RESET_SETTLE, $realtime, unknown_samples, unknown_changes, out_clk_edges);
    if (out_clk_edges < RUN_LENGTH / CLK_PERIOD / 4) begin
      $display("KNOWN FAIL: out_clk rose %0d times after reset", out_clk_edges);
      $error("out_clk does not run");
    end
    else if (unknown_changes == 0 && unknown_samples == 0) begin
      $display("KNOWN PASS");
    end
    else begin
      $display("KNOWN FAIL:%s", port_names(unknown_bits));
      $error("control outputs unknown");
    end
    $finish;
  end
endmodule
