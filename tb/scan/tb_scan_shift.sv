`timescale 1ns / 1ps

module tb_scan_shift;
  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 2048;
  localparam realtime PERIOD = 40.0;
  localparam realtime INPUT_AFTER_FALL = 4.0;  // tester drives 4 ns after the falling edge
  localparam realtime STROBE_BEFORE_RISE = 8.0;

  // Pattern sections, in shift cycles
  localparam int ALTERNATING = 640;
  localparam int MARKER = 96;
  localparam int RANDOM = 640;
  localparam int MARKER_OFFSET = 24;  // first marker after this many zeros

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

  string chain_list;
  string line;
  int list_file;
  int length [CHAINS] = '{default: 0};
  int cycles;
  logic stimulus [CHAINS][];
  logic response [CHAINS][];
  int failures = 0;

  // Until the first pattern bit arrives the chain shows the state that reset left, which
  // includes flops without a functional reset, so those cycles are not compared.
  function automatic logic expected(int chain, int cycle);
    return stimulus[chain][cycle - length[chain]];
  endfunction

  // PATTERNS
  // Alternating data, in opposite phase on neighbouring chains, then a single one that walks
  // through zeros at a different cycle on each chain, then pseudo-random data with a seed per
  // chain. Zeros follow, so every bit leaves the chain.
  task automatic make_patterns();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = length[chain] > longest ? length[chain] : longest;
    cycles = ALTERNATING + MARKER + RANDOM + longest + 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hACE1 ^ (16'(chain) * 16'h1F35);
      stimulus[chain] = new[cycles];
      response[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < ALTERNATING) begin
          stimulus[chain][cycle] = 1'((cycle + chain) % 2);
        end
        else if (cycle < ALTERNATING + MARKER) begin
          stimulus[chain][cycle] = 1'(cycle == ALTERNATING + MARKER_OFFSET + 3 * chain);
        end
        else if (cycle < ALTERNATING + MARKER + RANDOM) begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          stimulus[chain][cycle] = lfsr[0];
        end
        else begin
          stimulus[chain][cycle] = 1'b0;
        end
      end
    end
  endtask

  // Shift distance that best explains a chain's output over the random section
  function automatic int measured_length(int chain);
    int best = -1;
    int best_agreeing = -1;
    for (int distance = 1; distance < MAX_LENGTH && distance < cycles - RANDOM; distance++) begin
      int agreeing = 0;
      for (int cycle = ALTERNATING + MARKER; cycle < ALTERNATING + MARKER + RANDOM; cycle++) begin
        if (cycle + distance < cycles && response[chain][cycle + distance] === stimulus[chain][cycle])
          agreeing++;
      end
      if (agreeing > best_agreeing) begin
        best_agreeing = agreeing;
        best = distance;
      end
    end
    return best;
  endfunction

  // Clock held low and stopped while a mode pin moves
  task automatic pause();
    #(4 * PERIOD);
  endtask

  initial begin
    // CHAIN LENGTHS
    // Flops only, from the chain list of the stitching stage: a lockup latch passes its bit on
    // within the same cycle.
    if (!$value$plusargs("chains=%s", chain_list)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $fatal(1, "chain list missing");
    end
    list_file = $fopen(chain_list, "r");
    if (list_file == 0) begin
      $display("SCAN FAIL: cannot read %s", chain_list);
      $fatal(1, "chain list missing");
    end
    while ($fgets(line, list_file) > 0) begin
      int chain;
      int position;
      int group;
      string kind;
      string name;
      if ($sscanf(line, "%d %d %d %s %s", chain, position, group, kind, name) == 5 && kind == "flop"
          && chain >= 0 && chain < CHAINS)
        length[chain]++;
    end
    $fclose(list_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] >= MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d has %0d flops in %s", chain, length[chain], chain_list);
        $fatal(1, "chain lengths out of range");
      end
    end
    make_patterns();

    // RESET INTO TEST MODE
    // rst_n is low across the test_mode edge, and scan_en moves only with the clock stopped low.
    pause();
    test_mode = 1'b1;
    pause();
    scan_en = 1'b1;
    pause();
    for (int pulse = 0; pulse < 4; pulse++) begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
    #(INPUT_AFTER_FALL) rst_n = 1'b1;
    #(PERIOD - INPUT_AFTER_FALL);

    // SHIFT
    // Each cycle starts at a falling edge: inputs, strobe, then the rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(INPUT_AFTER_FALL);
      for (int chain = 0; chain < CHAINS; chain++)
        in_data[chain] = stimulus[chain][cycle];
      // The other inputs change at random, and the chains must not see them.
      in_data[15:CHAINS] = $urandom();
      spi_mosi = $urandom();
      spi_cs_n = $urandom();
      spi_sclk = $urandom();
      in_clk = $urandom();
      #(PERIOD / 2 - STROBE_BEFORE_RISE - INPUT_AFTER_FALL);
      for (int chain = 0; chain < CHAINS; chain++)
        response[chain][cycle] = out_data[chain];
      #(STROBE_BEFORE_RISE) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      automatic int unknown = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(response[chain][cycle])) begin
          unknown++;
        end
        else if (response[chain][cycle] !== expected(chain, cycle)) begin
          mismatches++;
          if (mismatches <= 5)
            $display("MISMATCH chain %0d cycle %0d: out_data[%0d] %b, expected %b", chain, cycle, chain,
                     response[chain][cycle], expected(chain, cycle));
        end
      end
      $display("SCAN chain %0d: %0d flops, measured %0d cycles, %0d mismatches, %0d unknown of %0d bits", chain,
               length[chain], measured_length(chain), mismatches, unknown, cycles - length[chain]);
      if (mismatches != 0 || unknown != 0)
        failures++;
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
      $finish;
    end
    else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end
endmodule
