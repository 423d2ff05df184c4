`timescale 1ns / 1ps

module tb_kleve;
  import kleve_model_pkg::*;
  import kleve_tb_pkg::*;

  // REGISTER MAP
  localparam int REG_ID = 8'h00;
  localparam int REG_CONTROL = 8'h01;
  localparam int REG_ZONES = 8'h02;
  localparam int REG_IDLE_FLUSH = 8'h03;
  localparam int REG_START_PHASE0 = 8'h04;
  localparam int REG_STATUS = 8'h08;
  localparam int REG_ABORT_COUNT = 8'h09;
  localparam int REG_EVENT_COUNT = 8'h0A;
  localparam logic [31:0] CHIP_ID = 32'h4B4C4D31;

  localparam int REGION_REGISTERS = 0;
  localparam int REGION_SCHEDULE = 1;
  localparam int REGION_COEF0 = 2;
  localparam int REGION_COEF1 = 3;

  localparam int TAG_IDLE = 0;
  localparam int TAG_CONTINUATION = 1;
  localparam int TAG_GROUP = 2;
  localparam int TAG_EVENT = 3;

  // Worst case from the last bit of a write frame to its effect in the core
  localparam realtime WRITE_LATENCY = 400.0;
  localparam realtime SPI_HALF = 25.0;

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

  // RUN STATE
  string run_name = "";
  int error_count = 0;
  kleve_model model = new();

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("MISMATCH %s at %0.3f ns: %s", run_name, $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s: %0d mismatches", run_name, error_count);
      $error("bench run %s failed", run_name);
    end
    $finish;
  endtask

  // CLOCKS
  realtime period_ns = 7.272;
  realtime clk_period = 7.272;
  bit clk_enable = 1'b1;
  bit clk_stopped = 1'b0;
  realtime in_clk_period = 20.0;
  bit in_clk_enable = 1'b1;

  initial begin
    #0.9;
    forever begin
      if (!clk_enable) begin
        clk_stopped = 1'b1;
        wait (clk_enable);
        clk_stopped = 1'b0;
      end
      #(clk_period / 2.0);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      if (!in_clk_enable)
        wait (in_clk_enable);
      #(in_clk_period / 2.0);
      in_clk = 1'b1;
      #(in_clk_period / 2.0);
      in_clk = 1'b0;
    end
  end

  task automatic stop_clk();
    clk_enable = 1'b0;
    wait (clk_stopped);
  endtask

  task automatic start_clk(realtime period);
    clk_period = period;
    clk_enable = 1'b1;
    wait (!clk_stopped);
  endtask

  // CHIP BOOKKEEPING
  expected_event pending[$];         // events that still owe bursts, in order
  expected_event all_events[$];
  expected_event current_event = null;
  int next_event_number = 0;
  int events_started = 0;
  int expected_aborts = 0;
  int flush_cycles = 2048;
  realtime flush_set_time = 0.0;
  bit output_check_on = 1'b0;
  bit timing_check_on = 1'b0;
  bit cut_allowed = 1'b0;

  function automatic void flush_expected();
    pending.delete();
    current_event = null;
    next_event_number = 0;
    events_started = 0;
    expected_aborts = 0;
  endfunction

  function automatic void registers_to_reset_values();
    model.zones = 1;
    foreach (model.start_phase[l])
      model.start_phase[l] = '0;
    flush_cycles = 2048;
    flush_set_time = $realtime;
  endfunction

  // INPUT DRIVER
  // The driver takes one queued cycle 2.5 ns after each rising in_clk edge and drives its falling word
  // 2.5 ns after the falling edge; an empty queue sends idle cycles.
  logic [31:0] cycle_queue[$];       // {rising word, falling word}
  expected_event cycle_owner[$];
  bit cycle_closes_group[$];
  bit input_driver_on = 1'b1;

  initial begin : input_driver
    logic [31:0] cycle;
    expected_event owner;
    bit closes;
    realtime edge_time;
    forever begin
      @(posedge in_clk);
      edge_time = $realtime;
      #2.5;
      if (input_driver_on) begin
        if (cycle_queue.size() > 0) begin
          cycle = cycle_queue.pop_front();
          owner = cycle_owner.pop_front();
          closes = cycle_closes_group.pop_front();
        end
        else begin
          cycle = '0;
          owner = null;
          closes = 1'b0;
        end
        in_data = cycle[31:16];
        if (owner != null && !closes)
          owner.group_edge.push_back(edge_time);
        @(negedge in_clk);
        #2.5;
        in_data = cycle[15:0];
        if (owner != null && closes)
          owner.group_time.push_back($realtime);
      end
    end
  end

  function automatic logic [15:0] input_word(int tag, int sample);
    logic [13:0] value;
    value = sample[13:0];
    return {tag[1:0], value};
  endfunction

  function automatic void queue_cycle(logic [15:0] rising, logic [15:0] falling, expected_event owner = null,
                                      bit closes = 1'b0);
    cycle_queue.push_back({rising, falling});
    cycle_owner.push_back(owner);
    cycle_closes_group.push_back(closes);
  endfunction

  function automatic void queue_idle(int cycles);
    for (int c = 0; c < cycles; c++)
      queue_cycle(16'h0000, 16'h0000);
  endfunction

  function automatic void clear_input_queue();
    cycle_queue.delete();
    cycle_owner.delete();
    cycle_closes_group.delete();
  endfunction

  // A group that capture must drop: a continuation group outside an event
  function automatic void queue_stray_group();
    queue_cycle(input_word(TAG_GROUP, 11), input_word(TAG_CONTINUATION, 22));
    queue_cycle(input_word(TAG_CONTINUATION, 33), input_word(TAG_CONTINUATION, 44));
  endfunction

  task automatic wait_input_idle();
    wait (cycle_queue.size() == 0);
    @(posedge in_clk);
    #(in_clk_period);
  endtask

  function automatic int random_sample(int amplitude);
    int value;
    value = int'($urandom_range(2 * amplitude)) - amplitude;
    if (value > 8191)
      value = 8191;
    if (value < -8192)
      value = -8192;
    return value;
  endfunction

  // Queues one event of depth_count groups, runs the model on it and records what the port owes.
  // idle_gap > 0 puts up to idle_gap idle cycles after about one group in four.
  task automatic queue_event(input int depth_count, input int amplitude, input int idle_gap,
                             output expected_event event_record, input bit admitted = 1'b1);
    int samples[$];
    for (int n = 0; n < depth_count; n++)
      for (int l = 0; l < LINES; l++)
        samples.push_back(random_sample(amplitude));
    queue_event_samples(samples, idle_gap, event_record, admitted);
  endtask

  // As queue_event, with given samples; samples[4n + l] is line l at depth n
  task automatic queue_event_samples(input int samples[$], input int idle_gap, output expected_event event_record,
                                     input bit admitted = 1'b1);
    int depth_count;
    int number;
    depth_count = samples.size() / LINES;
    number = admitted ? next_event_number : -1;
    event_record = new(number);
    model.run_event(samples, depth_count, event_record.rows, event_record.row_last_depth,
                    event_record.reject_depth);
    event_record.depth_count = depth_count;
    event_record.exact_rows = event_record.rows.size();
    event_record.rows_low = event_record.exact_rows;
    event_record.rows_high = event_record.exact_rows;
    if (admitted) begin
      if (current_event != null)
        current_event.ended = 1'b1;
      current_event = event_record;
      next_event_number = (next_event_number + 1) % 65536;
      events_started++;
      pending.push_back(event_record);
      all_events.push_back(event_record);
    end
    for (int n = 0; n < depth_count; n++) begin
      int tag;
      tag = (n == 0) ? TAG_EVENT : TAG_GROUP;
      queue_cycle(input_word(tag, samples[LINES * n]), input_word(TAG_CONTINUATION, samples[LINES * n + 1]),
                  event_record, 1'b0);
      queue_cycle(input_word(TAG_CONTINUATION, samples[LINES * n + 2]),
                  input_word(TAG_CONTINUATION, samples[LINES * n + 3]), event_record, 1'b1);
      if (idle_gap > 0 && n + 1 < depth_count && $urandom_range(3) == 0)
        queue_idle(int'($urandom_range(idle_gap - 1)) + 1);
    end
  endtask

  // The running event ends by an abort; exact when every queued group of it is admitted
  function automatic void abort_current(bit counted, bit exact);
    if (current_event == null)
      return;
    current_event.ended = 1'b1;
    current_event.aborted = 1'b1;
    if (!exact)
      current_event.exact_rows = -1;
    if (counted && expected_aborts < 65535)
      expected_aborts++;
    current_event = null;
  endfunction

  // Bounds on the rows of an event cut at an uncertain time inside [cut_early, cut_late]
  function automatic void bound_rows(expected_event event_record, realtime cut_early, realtime cut_late);
    event_record.rows_low = event_record.rows_sent_before(cut_early - 1000.0);
    event_record.rows_high = event_record.rows_sent_before(cut_late);
  endfunction

  // EDGES AFTER A RESET
  // Capture drops every word launched before the second rising in_clk edge after the end of a reset, and
  // admits an event start launched after the second edge, or after the third when the first edge comes
  // within RELEASE_MARGIN of the end.
  localparam realtime RELEASE_MARGIN = 8.0;
  localparam int FIRST_ADMITTED = 0;
  realtime last_in_clk_rise = -1.0;

  always @(posedge in_clk)
    last_in_clk_rise = $realtime;

  // Waits for the given rising in_clk edge after reset_end, counted from 1, or with FIRST_ADMITTED for the
  // first edge after which an event start must be admitted
  task automatic wait_in_clk_edge(input realtime reset_end, input int number);
    if (last_in_clk_rise > reset_end)
      fail($sformatf("bench: edges counted from %0.3f ns, but in_clk already rose at %0.3f ns", reset_end,
                     last_in_clk_rise));
    if ($realtime < reset_end)
      #(reset_end - $realtime);
    @(posedge in_clk);
    if (number == FIRST_ADMITTED)
      number = ($realtime - reset_end < RELEASE_MARGIN) ? 3 : 2;
    for (int count = 1; count < number; count++)
      @(posedge in_clk);
  endtask

  // Queues an event whose first word is launched right after that edge, in place of whatever was queued
  task automatic queue_event_at_edge(input realtime reset_end, input int number, input int depth_count,
                                     input int amplitude, output expected_event event_record,
                                     input bit admitted = 1'b1);
    wait_in_clk_edge(reset_end, number);
    clear_input_queue();
    queue_event(depth_count, amplitude, 0, event_record, admitted);
  endtask

  // SPI MASTER
  bit spi_busy = 1'b0;
  bit spi_read_window = 1'b0;
  int spi_bits_sent = 0;
  bit spi_release = 1'b0;
  realtime spi_last_bit_time = 0.0;
  event spi_last_bit;
  realtime sclk_rise_time = -1.0;

  // Sends count bits MSB first from bits[255]; for a read, collects the data phase.
  // reset_after_bit > 0 pulses rst_n for reset_length with spi_sclk held low after that bit.
  // hold_before_bit > 0 keeps spi_sclk low before that bit until spi_release is set.
  task automatic spi_raw(input logic [255:0] bits, input int count, input bit read, output logic [63:0] read_data,
                         input realtime cs_hold = 50.0, input realtime gap = 60.0, input int reset_after_bit = 0,
                         input realtime reset_length = 100.0, input int hold_before_bit = 0);
    wait (!spi_busy);
    spi_busy = 1'b1;
    read_data = '0;
    spi_bits_sent = 0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[255];
    for (int k = 1; k <= count; k++) begin
      #(SPI_HALF);
      if (k == hold_before_bit) begin
        wait (spi_release);
        spi_release = 1'b0;
      end
      spi_read_window = read && k >= 24 && k <= 87;
      sclk_rise_time = $realtime;
      spi_last_bit_time = $realtime;
      spi_bits_sent = k;
      spi_sclk = 1'b1;
      if (k == count)
        -> spi_last_bit;
      #(SPI_HALF);
      spi_sclk = 1'b0;
      if (read && k >= 24 && k <= 87)
        read_data[87 - k] = spi_miso;
      else if (spi_miso !== 1'b0 && !test_mode)
        fail($sformatf("spi_miso is %b after rising edge %0d of a %s frame, expected 0", spi_miso, k,
                       read ? "read" : "write"));
      spi_mosi = (k < 256) ? bits[255 - k] : 1'b0;
      if (k == reset_after_bit)
        pulse_rst_n(reset_length);
    end
    spi_read_window = 1'b0;
    #(cs_hold - SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(gap);
    spi_busy = 1'b0;
  endtask

  function automatic logic [7:0] spi_command(bit read, int region);
    logic [1:0] field;
    field = region[1:0];
    return {read, field, 5'b00000};
  endfunction

  task automatic spi_write(input int region, input int address, input logic [63:0] data, input int count = 80,
                           input realtime cs_hold = 50.0, input realtime gap = 60.0);
    logic [255:0] bits;
    logic [63:0] unused;
    logic [7:0] field;
    field = address[7:0];
    bits = {spi_command(1'b0, region), field, data, 176'b0};
    spi_raw(bits, count, 1'b0, unused, cs_hold, gap);
  endtask

  task automatic spi_read(input int region, input int address, output logic [63:0] data);
    logic [255:0] bits;
    logic [7:0] field;
    field = address[7:0];
    bits = {spi_command(1'b1, region), field, 240'b0};
    spi_raw(bits, 88, 1'b1, data);
  endtask

  // REGISTER AND MEMORY ACCESS
  task automatic reg_write(input int address, input logic [31:0] value);
    // The checker takes a new nonzero IDLE_FLUSH from the start of the frame, since the chip may act on it
    // as soon as the last bit is in
    if (address == REG_IDLE_FLUSH && value[15:0] != 16'h0) begin
      flush_cycles = int'(value[15:0]);
      flush_set_time = $realtime + 80.0 * 2.0 * SPI_HALF + WRITE_LATENCY;
    end
    spi_write(REGION_REGISTERS, address, {32'h0, value});
    if (address == REG_ZONES)
      model.zones = int'(value[8:0]);
    if (address >= REG_START_PHASE0 && address < REG_START_PHASE0 + 4)
      model.start_phase[address - REG_START_PHASE0] = value;
    if (address == REG_IDLE_FLUSH) begin
      flush_cycles = int'(value[15:0]);
      flush_set_time = spi_last_bit_time + WRITE_LATENCY;
    end
  endtask

  task automatic reg_expect(input int address, input logic [31:0] expected, input logic [31:0] mask = '1,
                            input string what = "");
    logic [63:0] data;
    spi_read(REGION_REGISTERS, address, data);
    if (data[63:32] !== 32'h0 || (data[31:0] & mask) !== (expected & mask))
      fail($sformatf("register 0x%02h %s: expected %h (mask %h), got %h", address, what, expected, mask, data));
  endtask

  task automatic mem_write(input int region, input int address, input logic [63:0] value,
                           input bit effective = 1'b1);
    spi_write(region, address, value);
    if (effective) begin
      if (region == REGION_SCHEDULE)
        model.schedule[address] = value;
      else if (region == REGION_COEF0)
        model.coefficients[0][address] = value;
      else if (region == REGION_COEF1)
        model.coefficients[1][address] = value;
    end
  endtask

  function automatic logic [63:0] mirror_word(int region, int address);
    if (region == REGION_SCHEDULE)
      return model.schedule[address];
    if (region == REGION_COEF0)
      return model.coefficients[0][address];
    return model.coefficients[1][address];
  endfunction

  task automatic mem_expect(input int region, input int address, input string what = "");
    logic [63:0] data;
    spi_read(region, address, data);
    if (data !== mirror_word(region, address))
      fail($sformatf("memory region %0d word 0x%02h %s: expected %h, got %h", region, address, what,
                     mirror_word(region, address), data));
  endtask

  task automatic mem_expect_value(input int region, input int address, input logic [63:0] expected,
                                  input string what = "");
    logic [63:0] data;
    spi_read(region, address, data);
    if (data !== expected)
      fail($sformatf("memory region %0d word 0x%02h %s: expected %h, got %h", region, address, what, expected,
                     data));
  endtask

  // Writes the 16 taps of one polyphase phase with random values within amplitude
  task automatic configure_phase(input int set, input int phase, input int amplitude);
    for (int j = 0; j < 4; j++) begin
      logic [63:0] word;
      for (int t = 0; t < 4; t++) begin
        int h;
        h = int'($urandom_range(2 * amplitude)) - amplitude;
        word[16 * t +: 16] = h[15:0];
      end
      mem_write(set == 0 ? REGION_COEF0 : REGION_COEF1, 4 * phase + j, word);
    end
  endtask

  task automatic configure_start_phases();
    for (int l = 0; l < LINES; l++)
      reg_write(REG_START_PHASE0 + l, $urandom);
  endtask

  // A schedule write applies to an event whose start enters at least 2 us after the write completed
  task automatic settle_configuration();
    realtime ready;
    ready = spi_last_bit_time + WRITE_LATENCY + 2000.0;
    if ($realtime < ready)
      #(ready - $realtime);
  endtask

  // RESETS
  task automatic check_outputs_in_reset(string when);
    if (test_mode)
      return;
    if (out_valid !== 1'b0 || out_data !== 16'h0 || out_clk !== 1'b0 || spi_miso !== 1'b0)
      fail($sformatf("%s: out_valid %b out_data %h out_clk %b spi_miso %b, expected all 0", when, out_valid,
                     out_data, out_clk, spi_miso));
  endtask

  task automatic pulse_rst_n(input realtime length);
    rst_n = 1'b0;
    timing_check_on = 1'b0;
    flush_expected();
    registers_to_reset_values();
    #1.0;
    check_outputs_in_reset("1 ns into rst_n");
    #(length - 1.5);
    check_outputs_in_reset("end of rst_n");
    #0.5;
    rst_n = 1'b1;
    fork
      begin
        #200.0;
        if (rst_n)
          timing_check_on = 1'b1;
      end
    join_none
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    #150.0;
    check_outputs_in_reset("power-up reset");
    rst_n = 1'b1;
    output_check_on = 1'b1;
    #200.0;
    timing_check_on = 1'b1;
    if ($isunknown({out_clk, out_valid, out_data, spi_miso}))
      fail("an output is unknown after reset");
  endtask

  // OUTPUT CHECKER
  int out_state = 0;                 // 0 idle, 1 H1 next, 2 H2 next, 3 row words, 4 gap owed
  logic [15:0] burst_h0 = '0;
  logic [15:0] burst_h1 = '0;
  int burst_rows = 0;
  int burst_index = 0;
  int burst_word = 0;
  bit burst_last = 1'b0;
  realtime burst_time = 0.0;
  expected_event burst_event = null;
  int bursts_seen = 0;
  realtime last_burst_end = 0.0;

  function automatic expected_event match_event(int number);
    expected_event candidate;
    while (pending.size() > 0) begin
      candidate = pending[0];
      if (candidate.number == number)
        return candidate;
      if (candidate.ended && candidate.delivered == 0 && candidate.exact_rows <= 0) begin
        candidate.done = 1'b1;
        void'(pending.pop_front());
        continue;
      end
      fail($sformatf("burst of event %0d while event %0d still owes rows (delivered %0d, ended %0d)", number,
                     candidate.number, candidate.delivered, candidate.ended));
      return null;
    end
    fail($sformatf("burst of event %0d that no open or ended event accounts for", number));
    return null;
  endfunction

  function automatic void end_burst();
    if (burst_event != null) begin
      burst_event.delivered += burst_rows;
      burst_event.bursts++;
      if (burst_last) begin
        burst_event.done = 1'b1;
        if (pending.size() > 0 && pending[0] == burst_event)
          void'(pending.pop_front());
      end
    end
    bursts_seen++;
    last_burst_end = $realtime;
    out_state = 4;
  endfunction

  function automatic void check_flush_burst(expected_event event_record, int index, int rows);
    int last_row;
    int next_row;
    last_row = index + rows - 1;
    next_row = index + rows;
    if (flush_cycles == 0) begin
      fail($sformatf("event %0d: non-final burst of %0d rows with IDLE_FLUSH 0", event_record.number, rows));
      return;
    end
    if (last_row < event_record.row_last_depth.size() &&
        event_record.row_last_depth[last_row] < event_record.group_time.size()) begin
      realtime entered;
      entered = event_record.group_time[event_record.row_last_depth[last_row]];
      if (burst_time < entered + flush_cycles * clk_period)
        fail($sformatf("event %0d: short burst %0.1f ns after its last row's group, IDLE_FLUSH is %0d cycles",
                       event_record.number, burst_time - entered, flush_cycles));

      // Late flush: allow the row's way into the frame buffer, a burst that held the port and a change of
      // IDLE_FLUSH
      if (burst_time > entered + flush_cycles * clk_period + 600.0 && burst_time > last_burst_end + 600.0 &&
          burst_time > flush_set_time + 600.0)
        fail($sformatf("event %0d: short burst %0.1f ns after its last row's group, IDLE_FLUSH is %0d cycles",
                       event_record.number, burst_time - entered, flush_cycles));
    end
    if (next_row < event_record.row_last_depth.size() &&
        event_record.row_last_depth[next_row] < event_record.group_time.size()) begin
      realtime entered;
      entered = event_record.group_time[event_record.row_last_depth[next_row]];
      if (entered + 1500.0 < burst_time)
        fail($sformatf("event %0d: idle-flush burst of rows %0d to %0d leaves row %0d waiting", event_record.number,
                       index, last_row, next_row));
    end
  endfunction

  function automatic void burst_header(logic [15:0] h2);
    bit first;
    bit aborted;
    int index;
    first = burst_h0[11];
    burst_last = burst_h0[10];
    aborted = burst_h0[9];
    burst_rows = int'(burst_h0[5:0]);
    index = int'(h2);
    burst_index = index;
    burst_word = 0;
    burst_event = match_event(int'(burst_h1));
    if (burst_event != null) begin
      // Rows are counted from the rows delivered, since H2 wraps at 65,536
      burst_index = burst_event.delivered;
      if (index != burst_event.delivered % 65536)
        fail($sformatf("event %0d: H2 is %0d, expected %0d", burst_event.number, index, burst_event.delivered));
      // H2 counts modulo 65,536, so first follows the rows delivered, not H2
      if (first != (burst_event.delivered == 0))
        fail($sformatf("event %0d: first bit %0d on a burst from row %0d (H2 %0d)", burst_event.number, first,
                       burst_event.delivered, index));
      if (aborted && !burst_last)
        fail($sformatf("event %0d: aborted bit without last", burst_event.number));
      if (burst_last) begin
        if (!burst_event.ended)
          fail($sformatf("event %0d: last set while the event is open", burst_event.number));
        if (aborted != burst_event.aborted)
          fail($sformatf("event %0d: aborted bit %0d, expected %0d", burst_event.number, aborted,
                         burst_event.aborted));
        if (burst_event.exact_rows >= 0 && burst_index + burst_rows != burst_event.exact_rows)
          fail($sformatf("event %0d: final burst ends at row %0d, the event has %0d rows", burst_event.number,
                         burst_index + burst_rows, burst_event.exact_rows));
        if (burst_rows == 0 && burst_event.delivered == 0)
          fail($sformatf("event %0d: header-only final burst for an event without rows", burst_event.number));
      end
      else if (burst_rows == 0) begin
        fail($sformatf("event %0d: non-final burst without rows", burst_event.number));
      end
      else if (burst_rows != BURST_ROWS) begin
        check_flush_burst(burst_event, burst_index, burst_rows);
      end
    end
    if (burst_rows == 0)
      end_burst();
    else
      out_state = 3;
  endfunction

  function automatic void row_word(logic [15:0] data);
    int row;
    int word;
    row = burst_index + burst_word / 8;
    word = burst_word % 8;
    if (burst_event != null) begin
      if (row >= burst_event.rows.size()) begin
        if (word == 0)
          fail($sformatf("event %0d: row %0d is beyond the %0d rows that its groups can complete",
                         burst_event.number, row, burst_event.rows.size()));
      end
      else if (data !== burst_event.rows[row][16 * word +: 16]) begin
        fail($sformatf("event %0d row %0d line %0d %s: expected %h, got %h", burst_event.number, row, word / 2,
                       word % 2 ? "Q" : "I", burst_event.rows[row][16 * word +: 16], data));
      end
    end
    burst_word++;
    if (burst_word == 8 * burst_rows)
      end_burst();
  endfunction

  function automatic void burst_cut();
    if (!cut_allowed)
      fail($sformatf("out_valid fell inside a burst (state %0d, word %0d)", out_state, burst_word));
    out_state = 0;
  endfunction

  always @(posedge out_clk) begin
    if (output_check_on && rst_n && !test_mode) begin
      if ($isunknown(out_valid)) begin
        fail("out_valid is unknown");
      end
      else begin
        case (out_state)
          0, 4: begin
            if (out_valid) begin
              if (out_state == 4)
                fail("no idle word time between two bursts");
              if ($isunknown(out_data) || out_data[15:12] != 4'b1010 || out_data[8:6] != 3'b000 ||
                  out_data[5:0] > 6'd32)
                fail($sformatf("malformed H0 %h", out_data));
              burst_h0 = out_data;
              burst_time = $realtime;
              out_state = 1;
            end
            else begin
              out_state = 0;
            end
          end
          1: begin
            if (!out_valid) begin
              burst_cut();
            end
            else begin
              burst_h1 = out_data;
              out_state = 2;
            end
          end
          2: begin
            if (!out_valid)
              burst_cut();
            else
              burst_header(out_data);
          end
          default: begin
            if (!out_valid)
              burst_cut();
            else
              row_word(out_data);
          end
        endcase
      end
    end
  end

  always @(negedge rst_n)
    out_state = 0;

  // Waits until every ended event has sent its final burst, then checks the rows of cut events
  task automatic drain_outputs(input realtime limit = 40000.0);
    realtime deadline;
    bit waiting;
    deadline = $realtime + limit;
    do begin
      waiting = 1'b0;
      foreach (pending[i])
        if (pending[i].ended && !pending[i].done && (pending[i].exact_rows > 0 || pending[i].rows_low > 0))
          waiting = 1'b1;
      if (out_state != 0 && out_state != 4)
        waiting = 1'b1;
      if (waiting)
        #500.0;
    end while (waiting && $realtime < deadline);
    if (waiting) begin
      foreach (pending[i])
        if (pending[i].ended && !pending[i].done)
          fail($sformatf("event %0d: %0d rows delivered, final burst still missing after %0.0f ns",
                         pending[i].number, pending[i].delivered, limit));
    end
    #3000.0;
    foreach (all_events[i]) begin
      expected_event record;
      record = all_events[i];
      if (record.exact_rows < 0 && record.ended && (record.done || record.delivered == 0)) begin
        if (record.delivered < record.rows_low || record.delivered > record.rows_high)
          fail($sformatf("event %0d: %0d rows delivered, expected %0d to %0d", record.number, record.delivered,
                         record.rows_low, record.rows_high));
        if (record.delivered > 0 && !record.done)
          fail($sformatf("event %0d: no final burst", record.number));
      end
    end
  endtask

  // TEST MODE MONITOR
  // out_clk, out_valid and out_data[15:8] change only after rising clk edges in shift and capture. The
  // runs have no cell delays, so a change must come within 2 ns of its edge.
  bit test_check_on = 1'b0;
  string test_phase = "";
  int test_out_clk_changes = 0;
  realtime last_clk_rise = 0.0;

  always @(posedge clk)
    last_clk_rise = $realtime;

  // The SRAM macro models check that their inputs change only at rising clk edges outside test mode.
  always @(posedge clk)
    sram_check_pkg::clk_rise = $realtime;

  initial
    sram_check_pkg::check_on = !test_mode;

  always @(test_mode)
    sram_check_pkg::check_on = !test_mode;

  always @(out_clk) begin
    if (test_check_on) begin
      test_out_clk_changes++;
      if ($realtime - last_clk_rise > 2.0)
        fail($sformatf("out_clk changed %0.3f ns after a rising clk edge in %s", $realtime - last_clk_rise,
                       test_phase));
    end
  end

  always @(out_valid or out_data[15:8]) begin
    if (test_check_on && $realtime - last_clk_rise > 2.0)
      fail($sformatf("out_valid or out_data[15:8] changed %0.3f ns after a rising clk edge in %s",
                     $realtime - last_clk_rise, test_phase));
  end

  // PORT TIMING MONITORS
  realtime last_output_change = 0.0;
  realtime last_out_clk_rise = -100.0;
  realtime previous_out_clk_rise = -1.0;

  always @(out_data or out_valid) begin
    if (timing_check_on && rst_n && !test_mode && $realtime - last_out_clk_rise < 1.0)
      fail($sformatf("out_data or out_valid changed %0.3f ns after out_clk rose; 1.0 ns hold is specified",
                     $realtime - last_out_clk_rise));
    last_output_change = $realtime;
  end

  always @(posedge out_clk) begin
    if (timing_check_on && rst_n && !test_mode) begin
      if ($realtime - last_output_change < 6.0)
        fail($sformatf("out_data or out_valid changed %0.3f ns before out_clk rose; 6.0 ns setup is specified",
                       $realtime - last_output_change));
      if (previous_out_clk_rise > 0.0 && ($realtime - previous_out_clk_rise > 2.0 * clk_period + 0.01 ||
                                          $realtime - previous_out_clk_rise < 2.0 * clk_period - 0.01))
        fail($sformatf("out_clk period %0.3f ns, expected twice the clk period",
                       $realtime - previous_out_clk_rise));
    end
    previous_out_clk_rise = (rst_n && !test_mode) ? $realtime : -1.0;
    last_out_clk_rise = $realtime;
  end

  always @(negedge rst_n)
    previous_out_clk_rise = -1.0;

  always @(spi_miso) begin
    if (timing_check_on && rst_n && !test_mode) begin
      if (spi_cs_n) begin
        if (spi_miso !== 1'b0)
          fail($sformatf("spi_miso is %b with spi_cs_n high", spi_miso));
      end
      else if ($realtime != sclk_rise_time) begin
        fail("spi_miso changed away from a rising spi_sclk edge");
      end
      else if (spi_miso !== 1'b0 && !spi_read_window) begin
        fail("spi_miso left 0 outside the data phase of a read");
      end
    end
  end

  always @(posedge spi_cs_n) begin
    #1.0;
    if (timing_check_on && rst_n && !test_mode && spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b after spi_cs_n rose", spi_miso));
  end

  // RUN: WORKLOAD
  task automatic run_workload();
    expected_event workload;
    expected_event tail;
    int phase;
    int groups;
    bit reads_done;
    realtime start_edge;
    realtime end_edge;
    realtime duration;
    bit full_rate;

    power_up();
    phase = int'($urandom_range(63));
    configure_phase(0, phase, 6000);
    mem_write(REGION_SCHEDULE, 0, schedule_entry(0, 32'h3000_0000 + $urandom_range(32'h0fff_ffff), 0, phase, 0, 9));
    configure_start_phases();
    settle_configuration();

    groups = 1200;
    queue_event(groups, 8191, 0, workload);
    queue_event(1, 8191, 0, tail);

    // Memory reads at 20 MHz while the datapath runs at full rate
    reads_done = 1'b0;
    fork
      begin
        #3000.0;
        for (int j = 0; j < 4; j++)
          mem_expect(REGION_COEF0, 4 * phase + j, "during the workload");
        mem_expect(REGION_SCHEDULE, 0, "during the workload");
        reg_expect(REG_ID, CHIP_ID, '1, "during the workload");
        reads_done = 1'b1;
      end
    join_none

    wait_input_idle();
    wait (reads_done);
    drain_outputs();

    // Throughput over whole groups sent back to back
    full_rate = 1'b1;
    for (int n = 1; n < groups; n++)
      if (workload.group_edge[n] - workload.group_edge[n - 1] > 2.0 * in_clk_period + 0.001)
        full_rate = 1'b0;
    if (!full_rate)
      fail("the workload groups were not sent back to back");
    if (workload.delivered != workload.exact_rows || !workload.done)
      fail($sformatf("workload: %0d of %0d rows delivered", workload.delivered, workload.exact_rows));
    reg_expect(REG_STATUS, 32'h0, '1, "after the workload");
    reg_expect(REG_ABORT_COUNT, 32'h0, '1, "after the workload");
    reg_expect(REG_EVENT_COUNT, 32'd2, '1, "after the workload");
    start_edge = workload.group_edge[0];
    end_edge = workload.group_edge[groups - 1] + 2.0 * in_clk_period;
    duration = end_edge - start_edge;
    $display("FIGURE workload_start_ns %0.1f", start_edge);
    $display("FIGURE workload_end_ns %0.1f", end_edge);
    $display("workload: %0d groups in %0.1f ns, %0d rows in %0d bursts", groups, duration, workload.delivered,
             workload.bursts);
    if (error_count == 0)
      $display("FIGURE line_msps %0.3f", real'(groups) * 1000.0 / duration);
  endtask

  // RUN: ZONES
  task automatic run_zones();
    expected_event record;
    int phase_a;
    int phase_b;
    logic [31:0] increment_a;
    logic [31:0] increment_b;

    power_up();
    phase_a = 5;
    phase_b = 42;
    configure_phase(0, phase_a, 5000);
    configure_phase(0, phase_b, 20000);
    configure_phase(1, phase_b, 3000);
    configure_phase(1, phase_a, 4000);
    increment_a = 32'h3333_3333;
    increment_b = 32'h0ABC_DEF1;

    // Gain-only at 32 (a D 4 slot shared across the boundary), phase-only at 48, set-only at 64,
    // then D 5 to 8 with an increment change, and an off-grid entry at 181
    mem_write(REGION_SCHEDULE, 0, schedule_entry(0, increment_a, 0, phase_a, 0, 8));
    mem_write(REGION_SCHEDULE, 1, schedule_entry(32, increment_a, 0, phase_a, 0, 13));
    mem_write(REGION_SCHEDULE, 2, schedule_entry(48, increment_a, 0, phase_b, 0, 13));
    mem_write(REGION_SCHEDULE, 3, schedule_entry(64, increment_a, 0, phase_b, 1, 13));
    mem_write(REGION_SCHEDULE, 4, schedule_entry(80, increment_b, 1, phase_a, 1, 10));
    mem_write(REGION_SCHEDULE, 5, schedule_entry(100, increment_b, 2, phase_a, 0, 9));
    mem_write(REGION_SCHEDULE, 6, schedule_entry(124, increment_a, 3, phase_b, 0, 12));
    mem_write(REGION_SCHEDULE, 7, schedule_entry(152, increment_b, 4, phase_b, 1, 7));
    mem_write(REGION_SCHEDULE, 8, schedule_entry(181, increment_a, 0, phase_a, 0, 8));
    mem_write(REGION_SCHEDULE, 9, schedule_entry(200, increment_a, 0, phase_a, 0, 20));
    reg_write(REG_ZONES, 10);
    configure_start_phases();
    settle_configuration();

    // Off-grid entry rejected; zone 7 runs to the end
    queue_event(220, 8191, 0, record);
    if (record.reject_depth != 181)
      fail($sformatf("model: off-grid entry rejected at %0d", record.reject_depth));
    wait_input_idle();
    #2000.0;
    reg_expect(REG_STATUS, 32'h2, '1, "after an off-grid entry");
    reg_write(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h0, '1, "after clearing zone_reject");

    // Entry 8 on the grid but with an invalid code; entry 9 must stay unused
    mem_write(REGION_SCHEDULE, 8, schedule_entry(184, increment_a, 5, phase_a, 0, 8));
    settle_configuration();
    queue_event(230, 8191, 4, record);
    if (record.reject_depth != 184)
      fail($sformatf("model: invalid code rejected at %0d", record.reject_depth));
    wait_input_idle();
    #2000.0;
    reg_expect(REG_STATUS, 32'h2, '1, "after an invalid code");
    reg_write(REG_STATUS, 32'h2);

    // Entry 8 back on the grid and valid, from D 8 back to D 4
    mem_write(REGION_SCHEDULE, 8, schedule_entry(184, increment_b, 0, phase_a, 1, 15));
    settle_configuration();
    queue_event(215, 8191, 0, record);
    wait_input_idle();
    #2000.0;
    reg_expect(REG_STATUS, 32'h0, '1, "after a schedule without rejection");

    // ZONES 0 acts as 1
    reg_write(REG_ZONES, 0);
    settle_configuration();
    queue_event(70, 8191, 0, record);
    wait_input_idle();

    // A candidate that does not start after the running zone is rejected
    reg_write(REG_ZONES, 3);
    mem_write(REGION_SCHEDULE, 1, schedule_entry(24, increment_b, 1, phase_b, 1, 11));
    mem_write(REGION_SCHEDULE, 2, schedule_entry(24, increment_a, 0, phase_a, 0, 9));
    settle_configuration();
    queue_event(60, 8191, 0, record);
    wait_input_idle();
    #2000.0;
    reg_expect(REG_STATUS, 32'h2, '1, "after an entry that starts with the running zone");
    reg_write(REG_STATUS, 32'h2);

    // Entry 0 with an invalid code: no window opens
    mem_write(REGION_SCHEDULE, 0, schedule_entry(0, increment_a, 6, phase_a, 0, 8));
    settle_configuration();
    queue_event(40, 8191, 0, record);
    if (record.rows.size() != 0)
      fail("model: rows from an invalid entry 0");
    queue_event(1, 100, 0, record);
    wait_input_idle();
    drain_outputs();
    reg_expect(REG_STATUS, 32'h2, '1, "after an invalid entry 0");
    reg_expect(REG_EVENT_COUNT, events_started, '1, "after the zone events");
    reg_write(REG_STATUS, 32'h2);

    run_rounding_event();
    run_table_sweep();
    reg_expect(REG_STATUS, 32'h0, '1, "after the rounding and table events");
    reg_expect(REG_EVENT_COUNT, events_started, '1, "after the rounding and table events");
  endtask

  // ARITHMETIC STIMULUS
  function automatic int mixed_value(int sample, logic [31:0] phase, bit quadrature);
    int mixed_i;
    int mixed_q;
    model.mix(sample, phase, mixed_i, mixed_q);
    return quadrature ? mixed_q : mixed_i;
  endfunction

  // The sample whose mixed I or Q value at this phase comes closest to target; the value is monotonic
  // in the sample, so a bisection finds it
  function automatic int sample_for_mix(logic [31:0] phase, bit quadrature, longint target);
    bit rising;
    int low;
    int high;
    int middle;
    rising = mixed_value(8191, phase, quadrature) >= mixed_value(-8192, phase, quadrature);
    low = -8192;
    high = 8191;
    while (low < high) begin
      middle = (low + high) >>> 1;
      if ((rising && mixed_value(middle, phase, quadrature) >= target) ||
          (!rising && mixed_value(middle, phase, quadrature) <= target))
        high = middle;
      else
        low = middle + 1;
    end
    if (low > -8192) begin
      longint error_low;
      longint error_below;
      error_low = mixed_value(low, phase, quadrature) - target;
      error_below = mixed_value(low - 1, phase, quadrature) - target;
      if ((error_below < 0 ? -error_below : error_below) < (error_low < 0 ? -error_low : error_low))
        return low - 1;
    end
    return low;
  endfunction

  function automatic longint divide_round(longint numerator, longint denominator);
    if (numerator >= 0)
      return (2 * numerator + denominator) / (2 * denominator);
    return -((-2 * numerator + denominator) / (2 * denominator));
  endfunction

  // Rows whose accumulator puts A * g on a rounding point of y, one below or one above it, in five
  // zones with gains 8, 63, 1, 37 and 0. Taps 0, 1 and 3 of the window are 32767, 700 and 1. The
  // increment is a quarter turn, so at the window's depths 0, 1 and 3 the mixed I of lines 0 and 1
  // (start index 0) and the mixed Q of lines 2 and 3 (start index 256) take a full-scale table value
  // and then two of 101, which gives them coarse and fine steps to reach any target.
  task automatic run_rounding_event();
    localparam longint HALF = 64'd524288;
    localparam int TAP0 = 32767;
    localparam int TAP1 = 700;
    logic [31:0] increment;
    logic [31:0] start [LINES];
    int gains [5];
    int samples[$];
    int depth_count;
    int hits;
    int targets;
    expected_event record;

    gains = '{8, 63, 1, 37, 0};
    increment = 32'h4000_0000;
    mem_write(REGION_COEF1, 4 * 63, {16'sd1, 16'sd0, 16'(TAP1), 16'(TAP0)});
    for (int j = 1; j < 4; j++)
      mem_write(REGION_COEF1, 4 * 63 + j, 64'h0);
    for (int z = 0; z < 5; z++)
      mem_write(REGION_SCHEDULE, z, schedule_entry(64 * z, increment, 0, 63, 1, gains[z]));

    // ZONES above 256 acts as 256; entry 5 does not start after zone 4 and is rejected when zone 4 begins
    mem_write(REGION_SCHEDULE, 5, schedule_entry(128, increment, 0, 63, 1, 8));
    reg_write(REG_ZONES, 300);
    for (int l = 0; l < LINES; l++) begin
      start[l] = (l < 2) ? 32'h0000_0000 : 32'h4000_0000;
      start[l][21:0] = $urandom;
      reg_write(REG_START_PHASE0 + l, start[l]);
    end
    settle_configuration();

    depth_count = 5 * 64 + 16;
    for (int n = 0; n < depth_count; n++)
      for (int l = 0; l < LINES; l++)
        samples.push_back(random_sample(8191));

    hits = 0;
    targets = 0;
    for (int k = 0; k < 80; k++) begin
      int gain;
      gain = gains[k / 16];
      for (int l = 0; l < LINES; l++) begin
        bit quadrature;
        longint level;
        longint boundary;
        longint target;
        longint rest;
        int depths [3];
        int taps [3];
        if (gain == 0)
          continue;
        targets++;
        quadrature = (l >= 2);

        // Output level below the rounding point: small, anywhere in range, or at the saturation limits
        case ($urandom_range(3))
          0, 1: level = longint'($urandom_range(8)) - 4;
          2: level = longint'($urandom_range(2 * (4000 * gain / 8))) - 4000 * gain / 8;
          default: level = ($urandom_range(1) ? 32767 : -32769) + longint'($urandom_range(2)) - 1;
        endcase
        if (level * 8 > 30000 * gain || level * 8 < -30000 * gain)
          level = 0;
        boundary = (2 * level + 1) * HALF;
        target = boundary / gain + longint'($urandom_range(2)) - 1;

        depths = '{4 * k, 4 * k + 1, 4 * k + 3};
        taps = '{TAP0, TAP1, 1};
        rest = target;
        for (int t = 0; t < 3; t++) begin
          logic [31:0] phase;
          int sample;
          phase = start[l] + increment * depths[t];
          sample = sample_for_mix(phase, quadrature, divide_round(rest, taps[t]));
          samples[LINES * depths[t] + l] = sample;
          rest -= longint'(taps[t]) * mixed_value(sample, phase, quadrature);
        end
        if (rest == 0)
          hits++;
      end
    end
    $display("rounding event: %0d of %0d accumulators on their target", hits, targets);
    if (hits < targets * 9 / 10)
      fail($sformatf("bench: only %0d of %0d rounding targets reached", hits, targets));

    queue_event_samples(samples, 0, record);
    if (record.reject_depth < 256)
      fail($sformatf("model: entry 5 rejected at %0d, before zone 4 began", record.reject_depth));
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();
    reg_expect(REG_STATUS, 32'h2, '1, "after the rounding event");
    reg_write(REG_STATUS, 32'h2);
  endtask

  // Every index of both quarter-wave tables: a single tap of 32767 at gain 8 passes each window's first
  // sample nearly unscaled. Line l starts at phase index l and the windows step it by 68, so the 256
  // rows of a line visit every index of its class modulo 4, in all four quadrants.
  task automatic run_table_sweep();
    logic [31:0] increment;
    int samples[$];
    int depth_count;
    expected_event record;

    increment = 32'd17 << 22;
    mem_write(REGION_COEF0, 4 * 62, 64'h0000_0000_0000_7FFF);
    for (int j = 1; j < 4; j++)
      mem_write(REGION_COEF0, 4 * 62 + j, 64'h0);
    mem_write(REGION_SCHEDULE, 0, schedule_entry(0, increment, 0, 62, 0, 8));
    reg_write(REG_ZONES, 1);
    for (int l = 0; l < LINES; l++)
      reg_write(REG_START_PHASE0 + l, (32'(l) << 22) | ($urandom & 32'h003F_FFFF));
    settle_configuration();

    depth_count = 4 * 255 + 16;
    for (int n = 0; n < depth_count; n++)
      for (int l = 0; l < LINES; l++) begin
        int magnitude;
        magnitude = 7000 + int'($urandom_range(1191));
        if (n % 4 != 0)
          samples.push_back(random_sample(8191));
        else
          samples.push_back($urandom_range(1) ? magnitude : -magnitude - 1);
      end
    queue_event_samples(samples, 0, record);
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();
  endtask

  // RUN: EVENTS
  task automatic run_events();
    expected_event record;
    expected_event unflushed;
    expected_event flushed_first;
    expected_event flushed_second;
    int phase;

    power_up();
    phase = 17;
    configure_phase(0, phase, 6000);
    mem_write(REGION_SCHEDULE, 0, schedule_entry(0, 32'h2000_0001, 0, phase, 0, 8));
    mem_write(REGION_SCHEDULE, 1, schedule_entry(64, 32'h5123_4567, 3, phase, 0, 11));
    reg_write(REG_ZONES, 2);
    reg_write(REG_IDLE_FLUSH, 0);
    reg_write(REG_START_PHASE0 + 2, $urandom);
    settle_configuration();

    // Back to back, ending at each remainder modulo 4, then modulo 7 with idle time
    for (int r = 0; r < 4; r++)
      queue_event(33 + r, 8191, 0, record);
    for (int r = 0; r < 7; r++) begin
      queue_event(80 + r, 8191, (r % 2 == 1) ? 3 : 0, record);
      if (r % 2 == 0)
        queue_idle(r + 1);
    end

    // An event without rows, then one of more than a burst
    queue_event(10, 8191, 0, record);
    queue_event(260, 8191, 0, record);
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();

    // IDLE_FLUSH 0 never flushes
    queue_event(24, 8191, 0, unflushed);
    wait_input_idle();
    #3000.0;
    if (unflushed.delivered != 0)
      fail($sformatf("event %0d: %0d rows sent with IDLE_FLUSH 0 before the event ended", unflushed.number,
                     unflushed.delivered));

    // Idle flush of the waiting rows; each event that ends without new rows then sends a header-only burst
    reg_write(REG_IDLE_FLUSH, 150);
    settle_configuration();
    queue_event(30, 8191, 0, flushed_first);
    wait_input_idle();
    #3000.0;
    if (flushed_first.delivered != flushed_first.exact_rows)
      fail($sformatf("event %0d: %0d of %0d rows flushed after idle time", flushed_first.number,
                     flushed_first.delivered, flushed_first.exact_rows));
    queue_event(22, 8191, 0, flushed_second);
    wait_input_idle();
    #3000.0;
    if (flushed_second.delivered != flushed_second.exact_rows)
      fail($sformatf("event %0d: %0d of %0d rows flushed after idle time", flushed_second.number,
                     flushed_second.delivered, flushed_second.exact_rows));
    queue_event(41, 8191, 2, record);
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();
    if (unflushed.bursts != 2 || flushed_first.bursts != 2 || flushed_second.bursts != 2)
      fail($sformatf("flushed events sent %0d, %0d and %0d bursts; each should send a short burst and a header",
                     unflushed.bursts, flushed_first.bursts, flushed_second.bursts));
    reg_expect(REG_EVENT_COUNT, events_started, '1, "after the events");
    reg_expect(REG_STATUS, 32'h0, '1, "after the events");

    // The longest idle flush, 65,535 cycles; the idle count must not wrap while it waits
    reg_write(REG_IDLE_FLUSH, 16'hFFFF);
    settle_configuration();
    queue_event(30, 8191, 0, flushed_first);
    wait_input_idle();
    #(65000.0 * clk_period);
    if (flushed_first.delivered != 0)
      fail($sformatf("event %0d: %0d rows sent before 65,535 idle cycles", flushed_first.number,
                     flushed_first.delivered));
    #(1000.0 * clk_period);
    if (flushed_first.delivered != flushed_first.exact_rows)
      fail($sformatf("event %0d: %0d of %0d rows flushed after 65,535 idle cycles", flushed_first.number,
                     flushed_first.delivered, flushed_first.exact_rows));
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();
  endtask

  // RUN: ERRORS
  task automatic run_errors();
    expected_event record;
    int phase;
    realtime cut_early;
    realtime cut_late;

    power_up();
    phase = 30;
    configure_phase(0, phase, 6000);
    mem_write(REGION_SCHEDULE, 0, schedule_entry(0, 32'h1357_9BDF, 0, phase, 0, 10));
    configure_start_phases();
    settle_configuration();

    // Rising word with tag 01 where a group starts, then words that drop mode must not count
    queue_event(60, 8191, 0, record);
    queue_cycle(input_word(TAG_CONTINUATION, 1), input_word(TAG_CONTINUATION, 2));
    queue_cycle(input_word(TAG_CONTINUATION, 3), input_word(TAG_CONTINUATION, 4));
    abort_current(1'b1, 1'b1);
    queue_stray_group();
    queue_cycle(input_word(TAG_CONTINUATION, 5), input_word(TAG_CONTINUATION, 6));
    queue_cycle(input_word(TAG_IDLE, 0), input_word(TAG_GROUP, 7));
    queue_idle(3);

    // A group that starts on a falling edge
    queue_event(40, 8191, 2, record);
    queue_cycle(input_word(TAG_IDLE, 0), input_word(TAG_GROUP, 8));
    queue_cycle(input_word(TAG_CONTINUATION, 9), input_word(TAG_CONTINUATION, 10));
    queue_cycle(input_word(TAG_CONTINUATION, 11), input_word(TAG_IDLE, 0));
    abort_current(1'b1, 1'b1);
    queue_idle(2);

    // A group cut by an idle cycle, then a second pair with a group tag in drop mode
    queue_event(45, 8191, 0, record);
    queue_cycle(input_word(TAG_GROUP, 12), input_word(TAG_CONTINUATION, 13));
    queue_cycle(input_word(TAG_IDLE, 0), input_word(TAG_IDLE, 0));
    abort_current(1'b1, 1'b1);
    queue_cycle(input_word(TAG_GROUP, 14), input_word(TAG_CONTINUATION, 15));
    queue_cycle(input_word(TAG_CONTINUATION, 16), input_word(TAG_GROUP, 17));
    queue_idle(2);

    // An abort while a burst of the event is on the port: a malformed event start
    queue_event(150, 8191, 0, record);
    queue_cycle(input_word(TAG_EVENT, 18), input_word(TAG_IDLE, 0));
    queue_cycle(input_word(TAG_CONTINUATION, 19), input_word(TAG_CONTINUATION, 20));
    abort_current(1'b1, 1'b1);
    queue_idle(4);

    // An aborted event without rows
    queue_event(10, 8191, 0, record);
    queue_cycle(input_word(TAG_GROUP, 21), input_word(TAG_CONTINUATION, 22));
    queue_cycle(input_word(TAG_GROUP, 23), input_word(TAG_CONTINUATION, 24));
    abort_current(1'b1, 1'b1);
    queue_idle(4);
    wait_input_idle();
    drain_outputs();
    reg_expect(REG_ABORT_COUNT, expected_aborts, '1, "after malformed groups");
    reg_expect(REG_STATUS, 32'h1, '1, "after malformed groups");

    // FIFO overflow: the input clock runs at twice its rate from group 30 on
    queue_event(90, 8191, 0, record);
    while (record.group_time.size() < 30)
      @(posedge in_clk);
    @(posedge in_clk);
    #1.0;
    abort_current(1'b1, 1'b0);
    record.rows_low = record.rows_within(30);
    record.rows_high = record.rows.size();
    in_clk_period = 10.0;
    wait (cycle_queue.size() == 0);
    @(posedge in_clk);
    #1.0;
    in_clk_period = 20.0;
    queue_idle(4);

    // FIFO overflow with the core clock slowed to 400 ns and the input at its rated rate: the FIFO then
    // fills two pairs at a time, and at an even level all eight pairs are taken when a group finds no
    // room, so the abort mark must wait for room. The four trials start at different levels. Port
    // timing is not checked at this clock.
    wait_input_idle();
    drain_outputs();
    for (int k = 0; k < 4; k++) begin
      queue_event(40, 8191, 0, record);
      while (record.group_time.size() < 12 + k)
        @(posedge in_clk);
      abort_current(1'b1, 1'b0);
      record.rows_low = record.rows_within(12 + k);
      record.rows_high = record.rows.size();
      timing_check_on = 1'b0;
      clk_period = 400.0;
      wait (cycle_queue.size() == 0);
      queue_idle(4);
      wait_input_idle();
      clk_period = period_ns;
      #2000.0;
      previous_out_clk_rise = -1.0;
      timing_check_on = 1'b1;
    end

    // An event cut by the input soft reset: ended as aborted, not counted
    queue_event(250, 8191, 0, record);
    #4000.0;
    record.ended = 1'b1;
    record.aborted = 1'b1;
    record.exact_rows = -1;
    current_event = null;
    reg_write(REG_CONTROL, 32'h1);
    cut_early = spi_last_bit_time;
    cut_late = spi_last_bit_time + WRITE_LATENCY + 200.0;
    bound_rows(record, cut_early, cut_late);
    reg_expect(REG_CONTROL, 32'h1, '1, "during the input soft reset");
    reg_write(REG_CONTROL, 32'h0);
    queue_event_at_edge(spi_last_bit_time + WRITE_LATENCY, FIRST_ADMITTED, 40, 8191, record);
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();
    reg_expect(REG_ABORT_COUNT, expected_aborts, '1, "after overflow and input soft reset");
    reg_expect(REG_EVENT_COUNT, events_started, '1, "after the error events");
    reg_expect(REG_STATUS, 32'h1, 32'h1, "after the error events");
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h0, '1, "after clearing abort");
    reg_write(REG_ABORT_COUNT, 32'h0);
    reg_expect(REG_ABORT_COUNT, 32'h0, '1, "after a write");
  endtask

  // A soft reset at its shortest: set, and cleared by the next frame 50 ns later. An event start launched
  // after the first rising in_clk edge that follows the last bit of the clearing frame must be dropped,
  // since the write cannot complete before that bit. One launched after the first edge that admits it
  // for sure, counted from the 400 ns bound of the write, must be admitted. A memory read is the next frame.
  task automatic short_soft_reset(input int reset_bit);
    expected_event record;
    expected_event dropped;
    realtime set_time;
    realtime cleared;

    // The event outlasts both frames, so input flows when the bit is set and when it is cleared
    queue_event(300, 8191, 0, record);
    #3000.0;
    if (reset_bit == 0) begin
      record.ended = 1'b1;
      record.aborted = 1'b1;
      record.exact_rows = -1;
      current_event = null;
    end
    else begin
      cut_allowed = 1'b1;
    end
    spi_write(REGION_REGISTERS, REG_CONTROL, 64'(1 << reset_bit), 80, 50.0, 50.0);
    set_time = spi_last_bit_time;
    if (reset_bit == 0)
      bound_rows(record, set_time, set_time + WRITE_LATENCY + 200.0);
    fork
      spi_write(REGION_REGISTERS, REG_CONTROL, 64'h0, 80, 50.0, 50.0);
      begin
        @(spi_last_bit);
        cleared = $realtime;
        queue_event_at_edge(cleared, 1, 8, 8191, dropped, 1'b0);
      end

      // The datapath reset cuts what the framer holds, so nothing more is owed for the events before it
      if (reset_bit == 1) begin
        #(set_time + WRITE_LATENCY + 2.0 * 2.0 * clk_period - $realtime);
        if (out_valid !== 1'b0)
          fail("out_valid still high two word times after the datapath soft reset took effect");
        flush_expected();
        out_state = 0;
        cut_allowed = 1'b0;
      end
    join
    fork
      mem_expect(REGION_SCHEDULE, 200, "in the first frame after a soft reset");
    join_none
    queue_event_at_edge(cleared + WRITE_LATENCY, FIRST_ADMITTED, 40, 8191, record);
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    wait (!spi_busy);
    drain_outputs();
  endtask

  // RUN: RESETS
  task automatic run_resets();
    expected_event record;
    int phase;
    logic [63:0] data;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [255:0] bits;
    realtime offsets [8];
    realtime ready;
    realtime stopped_at;

    power_up();
    phase = 50;
    configure_phase(0, phase, 6000);
    mem_write(REGION_SCHEDULE, 0, schedule_entry(0, 32'h2468_ACE0, 0, phase, 0, 8));
    mem_write(REGION_SCHEDULE, 200, 64'h0123_4567_89AB_CDEF);
    mem_write(REGION_SCHEDULE, 201, 64'h0);
    reg_write(REG_IDLE_FLUSH, 300);
    settle_configuration();

    // rst_n at its minimum length at offsets across an input cycle, in mid-traffic, with the first frame
    // 50 ns after release. In the first eight an event start launched after the first rising in_clk edge
    // must be dropped and the next one, after the third edge, admitted. In the other eight the event start
    // comes after the first edge that admits it for sure.
    offsets = '{0.5, 3.0, 5.5, 8.0, 10.5, 13.0, 15.5, 18.0};
    for (int k = 0; k < 16; k++) begin
      queue_event(60, 8191, 0, record);
      while (record.group_time.size() < 30 + k % 8)
        @(posedge in_clk);
      @(posedge in_clk);
      #(offsets[k % 8]);
      pulse_rst_n(100.0);
      ready = $realtime;
      fork
        begin
          #50.0;
          if (k % 2 == 0)
            reg_expect(REG_IDLE_FLUSH, 32'd2048, '1, "in the first frame after rst_n");
          else
            mem_expect(REGION_SCHEDULE, 0, "in the first frame after rst_n");
        end
      join_none
      if (k < 8) begin
        queue_event_at_edge(ready, 1, 1, 8191, record, 1'b0);
        queue_event(40, 8191, 0, record);
      end
      else begin
        queue_event_at_edge(ready, FIRST_ADMITTED, 40, 8191, record);
      end
      if (record.number != 0)
        fail("bench: event numbering was not restarted");
      wait_input_idle();
      wait (!spi_busy);
      reg_expect(REG_EVENT_COUNT, 32'd1, '1, $sformatf("after rst_n at offset %0.1f ns", offsets[k % 8]));
    end
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();

    // rst_n while in_clk is stopped in mid-event; edges count from the restart
    queue_event(60, 8191, 0, record);
    while (record.group_time.size() < 25)
      @(posedge in_clk);
    in_clk_enable = 1'b0;
    #300.0;
    pulse_rst_n(100.0);
    #500.0;
    in_clk_enable = 1'b1;
    queue_event_at_edge($realtime, FIRST_ADMITTED, 40, 8191, record);
    if (record.number != 0)
      fail("bench: event numbering was not restarted");
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();

    // Input soft reset set and cleared while in_clk is stopped in mid-event
    queue_event(60, 8191, 0, record);
    while (record.group_time.size() < 35)
      @(posedge in_clk);
    in_clk_enable = 1'b0;
    @(negedge in_clk);
    stopped_at = $realtime;
    record.ended = 1'b1;
    record.aborted = 1'b1;
    record.exact_rows = -1;
    current_event = null;
    bound_rows(record, stopped_at, stopped_at + 1.0);
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_CONTROL, 32'h0);
    ready = spi_last_bit_time + WRITE_LATENCY;
    #(ready + 300.0 - $realtime);
    in_clk_enable = 1'b1;
    queue_event_at_edge(ready, FIRST_ADMITTED, 40, 8191, record);
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();
    reg_expect(REG_STATUS, 32'h0, '1, "after an input soft reset with in_clk stopped");

    // Each soft reset alone at its shortest, in mid-traffic
    short_soft_reset(0);
    reg_expect(REG_ABORT_COUNT, 32'h0, '1, "after the input soft reset");
    reg_expect(REG_STATUS, 32'h0, '1, "after the input soft reset, which sets no abort");
    reg_expect(REG_EVENT_COUNT, events_started, '1, "after the input soft reset");
    short_soft_reset(1);
    reg_expect(REG_EVENT_COUNT, 32'd2, '1, "after the shortest datapath soft reset");

    // Datapath soft reset alone, during a burst: the frame waits before its last bit until a burst is
    // half sent, then out_valid must fall within two word times of the write taking effect
    queue_event(400, 8191, 0, record);
    bits = {spi_command(1'b0, REGION_REGISTERS), 8'(REG_CONTROL), 64'h2, 176'h0};
    fork
      spi_raw(bits, 80, 1'b0, data, 50.0, 60.0, 0, 100.0, 80);
    join_none
    while (record.delivered < 32 || out_state != 3 || burst_word < 100)
      @(posedge out_clk);
    cut_allowed = 1'b1;
    spi_release = 1'b1;
    #1.0;
    wait (!spi_busy);
    ready = spi_last_bit_time + WRITE_LATENCY + 2.0 * 2.0 * clk_period;
    if ($realtime < ready)
      #(ready - $realtime);
    if (out_valid !== 1'b0)
      fail("out_valid still high two word times after the datapath soft reset took effect");
    flush_expected();
    out_state = 0;
    cut_allowed = 1'b0;
    reg_expect(REG_STATUS, 32'h0, '1, "during the datapath soft reset");
    reg_expect(REG_EVENT_COUNT, 32'h0, '1, "during the datapath soft reset");
    reg_expect(REG_ABORT_COUNT, 32'h0, '1, "during the datapath soft reset");
    mem_expect_value(REGION_SCHEDULE, 200, 64'h0, "read during the datapath soft reset");
    mem_write(REGION_SCHEDULE, 200, 64'hFFFF_0000_FFFF_0000, 1'b0);
    clear_input_queue();
    queue_event(40, 8191, 0, record, 1'b0);
    queue_idle(2);
    wait_input_idle();
    #1000.0;
    reg_write(REG_CONTROL, 32'h0);
    ready = spi_last_bit_time + WRITE_LATENCY;
    fork
      begin
        #(ready - $realtime);
        mem_expect(REGION_SCHEDULE, 200, "right after the datapath soft reset");
      end
    join_none
    queue_event_at_edge(ready, FIRST_ADMITTED, 40, 8191, record);
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    wait (!spi_busy);
    drain_outputs();
    reg_expect(REG_EVENT_COUNT, 32'd2, '1, "after the datapath soft reset");

    // spi_cs_n: a cut frame is ignored, the next frame follows after 50 ns, a short frame is ignored,
    // extra bits are ignored, and a write survives spi_cs_n rising 25 ns after its last bit
    spi_write(REGION_SCHEDULE, 200, 64'hDEAD_DEAD_DEAD_DEAD, 40, 50.0, 50.0);
    spi_write(REGION_SCHEDULE, 201, 64'h1111_2222_3333_4444, 80, 50.0, 50.0);
    model.schedule[201] = 64'h1111_2222_3333_4444;
    spi_write(REGION_SCHEDULE, 200, 64'hBEEF_BEEF_BEEF_BEEF, 79);
    mem_expect(REGION_SCHEDULE, 200, "after cut frames");
    mem_expect(REGION_SCHEDULE, 201, "after a frame 50 ns behind a cut one");
    spi_write(REGION_REGISTERS, REG_IDLE_FLUSH, 64'h0000_0000_0000_0777, 90);
    flush_cycles = 32'h777;
    reg_expect(REG_IDLE_FLUSH, 32'h777, '1, "after a frame with extra bits");
    spi_write(REGION_SCHEDULE, 202, 64'h5555_AAAA_5A5A_A5A5, 80, 25.0);
    model.schedule[202] = 64'h5555_AAAA_5A5A_A5A5;
    mem_expect(REGION_SCHEDULE, 202, "after spi_cs_n rose 25 ns behind the last bit");

    // rst_n inside a frame; what follows the reset is a whole write frame, which must be ignored
    bits = {spi_command(1'b0, REGION_REGISTERS), 8'(REG_START_PHASE0 + 1), 4'h0,
            spi_command(1'b0, REGION_REGISTERS), 8'(REG_START_PHASE0 + 2), 64'h0000_0000_CAFE_F00D, 156'h0};
    spi_raw(bits, 100, 1'b0, data, 50.0, 60.0, 20, 100.0);
    reg_expect(REG_START_PHASE0 + 1, 32'h0, '1, "after a frame cut by rst_n");
    reg_expect(REG_START_PHASE0 + 2, 32'h0, '1, "after a frame cut by rst_n");

    // rst_n at offsets across the crossing of a memory write; the read is the first frame after rst_n
    old_word = model.schedule[201];
    offsets = '{3.0, 27.0, 61.0, 103.0, 157.0, 231.0, 313.0, 411.0};
    for (int k = 0; k < 8; k++) begin
      new_word = {$urandom, $urandom};
      fork
        spi_write(REGION_SCHEDULE, 201, new_word, 80, 25.0, 0.0);
        begin
          wait (spi_bits_sent == 80);
          #(offsets[k]);
          pulse_rst_n(100.0);
        end
      join
      #50.0;
      spi_read(REGION_SCHEDULE, 201, data);
      if (k == 7 && data !== new_word)
        fail($sformatf("write completed 411 ns before rst_n was lost: got %h", data));
      if (data !== old_word && data !== new_word)
        fail($sformatf("rst_n %0.0f ns after a write: word %h is neither %h nor %h", offsets[k], data, old_word,
                       new_word));
      old_word = data;
    end
    model.schedule[201] = old_word;

    // All resets together in mid-traffic, with a frame running across rst_n
    queue_event(120, 8191, 0, record);
    #2500.0;
    reg_write(REG_CONTROL, 32'h3);
    bits = {spi_command(1'b0, REGION_SCHEDULE), 8'd200, 64'h7777_7777_7777_7777, 176'h0};
    fork
      spi_raw(bits, 80, 1'b0, data, 50.0, 60.0, 40, 100.0);
      begin
        @(posedge rst_n);
        queue_event_at_edge($realtime, FIRST_ADMITTED, 50, 8191, record);
      end
    join
    reg_expect(REG_CONTROL, 32'h0, '1, "after rst_n over both soft resets");
    mem_expect(REGION_SCHEDULE, 200, "after a write frame cut by rst_n");
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();
    reg_expect(REG_EVENT_COUNT, 32'd2, '1, "after all resets");
    reset_during_memory_writes();
  endtask

  // rst_n falls at a random point between two clk edges while an SPI write to the schedule or a
  // coefficient memory completes in the core. The macro models check that no macro input changes away
  // from a rising clk edge; the read-back checks that the written word holds its old or its new value
  // and that word 0 of the region, written before, is unchanged.
  task automatic reset_during_memory_writes();
    for (int trial = 0; trial < 24; trial++) begin
      int region;
      int address;
      logic [63:0] old_word;
      logic [63:0] new_word;
      logic [63:0] sentinel;
      logic [63:0] data;
      realtime delay;
      region = REGION_SCHEDULE + trial % 3;
      address = 1 + int'($urandom_range(254));
      old_word = {$urandom, $urandom};
      new_word = {$urandom, $urandom};
      sentinel = {$urandom, $urandom};
      mem_write(region, 0, sentinel);
      mem_write(region, address, old_word);
      delay = 8.0 * real'(trial) + 0.2 * clk_period + 0.6 * clk_period * real'($urandom_range(1000)) / 1000.0;
      fork
        spi_write(region, address, new_word);
        begin
          @(spi_last_bit);
          @(posedge clk);
          #(delay);
          pulse_rst_n(120.0);
        end
      join
      #200.0;
      spi_read(region, address, data);
      if (data !== old_word && data !== new_word)
        fail($sformatf("memory region %0d word 0x%02h after rst_n %0.1f ns into its write: %h, expected %h or %h",
                       region, address, delay, data, old_word, new_word));
      else if (region == REGION_SCHEDULE)
        model.schedule[address] = data;
      else if (region == REGION_COEF0)
        model.coefficients[0][address] = data;
      else
        model.coefficients[1][address] = data;
      mem_expect(region, 0, $sformatf("after rst_n %0.1f ns into a write of word 0x%02h", delay, address));
    end
  endtask

  // RUN: RATE
  // Events of one group back to back at the port's full rate, then events of one and two groups in turn,
  // each series followed by an event of 40 groups: no abort, every event counted, and the 7 rows of each
  // 40-group event in its final burst. The second series runs with two zones, so that every event start
  // also fetches a candidate zone from the schedule memory.
  task automatic run_rate();
    expected_event record;
    expected_event first_long;
    expected_event second_long;
    int phase;

    power_up();
    phase = 9;
    configure_phase(0, phase, 6000);
    mem_write(REGION_SCHEDULE, 0, schedule_entry(0, 32'h1357_9BDF, 0, phase, 0, 8));
    reg_write(REG_IDLE_FLUSH, 0);
    settle_configuration();

    for (int e = 0; e < 30; e++)
      queue_event(1, 8191, 0, record);
    queue_event(40, 8191, 0, first_long);
    wait_input_idle();
    drain_outputs();
    mem_write(REGION_SCHEDULE, 1, schedule_entry(20, 32'h1357_9BDF, 0, phase, 0, 9));
    reg_write(REG_ZONES, 2);
    settle_configuration();
    for (int e = 0; e < 60; e++)
      queue_event(1 + e % 2, 8191, 0, record);
    queue_event(40, 8191, 0, second_long);
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();
    if (first_long.exact_rows != 7 || first_long.delivered != 7 || first_long.bursts != 1)
      fail($sformatf("40-group event after one-group events: %0d of %0d rows in %0d bursts, expected 7 in 1",
                     first_long.delivered, first_long.exact_rows, first_long.bursts));
    if (second_long.delivered != 7 || second_long.bursts != 1)
      fail($sformatf("40-group event after one- and two-group events: %0d rows in %0d bursts, expected 7 in 1",
                     second_long.delivered, second_long.bursts));
    reg_expect(REG_STATUS, 32'h0, '1, "after back-to-back short events");
    reg_expect(REG_ABORT_COUNT, 32'h0, '1, "after back-to-back short events");
    reg_expect(REG_EVENT_COUNT, events_started, '1, "after back-to-back short events");
  endtask

  // RUN: LONG
  // One event of 65,540 rows at the port's full rate: H2 wraps to 0 at row 65,536, and only the burst that
  // holds row 0 has first (checked on every burst by the output checker).
  localparam int LONG_ROWS = 65540;

  task automatic run_long();
    expected_event record;
    expected_event long_event;
    int phase;

    power_up();
    phase = 21;
    configure_phase(0, phase, 6000);
    mem_write(REGION_SCHEDULE, 0, schedule_entry(0, 32'h0246_8ACE, 0, phase, 0, 8));
    reg_write(REG_IDLE_FLUSH, 0);
    settle_configuration();

    // D = 4: a window every four groups, the first closing with group 15
    queue_event(4 * LONG_ROWS + 12, 8191, 0, long_event);
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();
    if (long_event.exact_rows != LONG_ROWS || long_event.delivered != LONG_ROWS ||
        long_event.bursts != (LONG_ROWS + BURST_ROWS - 1) / BURST_ROWS)
      fail($sformatf("long event: %0d of %0d rows in %0d bursts, expected %0d in %0d", long_event.delivered,
                     long_event.exact_rows, long_event.bursts, LONG_ROWS, (LONG_ROWS + BURST_ROWS - 1) / BURST_ROWS));
    reg_expect(REG_STATUS, 32'h0, '1, "after the long event");
  endtask

  // RUN: SPI
  task automatic run_spi();
    expected_event record;
    logic [31:0] value;
    logic [63:0] data;
    logic [255:0] bits;
    int addresses [2];

    power_up();

    // Reset values
    reg_expect(REG_ID, CHIP_ID, '1, "reset value");
    reg_expect(REG_CONTROL, 32'h0, '1, "reset value");
    reg_expect(REG_ZONES, 32'h1, '1, "reset value");
    reg_expect(REG_IDLE_FLUSH, 32'd2048, '1, "reset value");
    for (int l = 0; l < LINES; l++)
      reg_expect(REG_START_PHASE0 + l, 32'h0, '1, "reset value");
    reg_expect(REG_STATUS, 32'h0, '1, "reset value");
    reg_expect(REG_ABORT_COUNT, 32'h0, '1, "reset value");
    reg_expect(REG_EVENT_COUNT, 32'h0, '1, "reset value");
    reg_expect(8'h0B, 32'h0, '1, "unmapped");
    reg_expect(8'hFF, 32'h0, '1, "unmapped");

    // Read and write
    for (int l = 0; l < LINES; l++) begin
      value = $urandom;
      reg_write(REG_START_PHASE0 + l, value);
    end
    for (int l = 0; l < LINES; l++)
      reg_expect(REG_START_PHASE0 + l, model.start_phase[l], '1, "written");
    reg_write(REG_ZONES, 32'hFFFF_FE00 | 32'h0AB);
    reg_expect(REG_ZONES, 32'h0AB, '1, "written with high bits set");
    reg_write(REG_ZONES, 32'd256);
    reg_expect(REG_ZONES, 32'd256, '1, "written");
    reg_write(REG_ZONES, 32'd300);
    reg_expect(REG_ZONES, 32'd300, '1, "written above 256");
    reg_write(REG_IDLE_FLUSH, 32'hFFFF_1234);
    reg_expect(REG_IDLE_FLUSH, 32'h1234, '1, "written with high bits set");
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CONTROL, 32'h2, '1, "written with high bits set");
    reg_write(REG_CONTROL, 32'h1);
    reg_expect(REG_CONTROL, 32'h1, '1, "written");
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, CHIP_ID, '1, "after a write");
    reg_write(8'h0B, 32'hFFFF_FFFF);
    reg_expect(8'h0B, 32'h0, '1, "unmapped after a write");
    reg_write(REG_ZONES, 32'd1);

    // Frames longer than 128 bits: from bit 128 on they carry a second write, which must be ignored
    bits = {spi_command(1'b0, REGION_REGISTERS), 8'(REG_START_PHASE0 + 3), 64'h0000_0000_1357_2468, 48'h0,
            spi_command(1'b0, REGION_REGISTERS), 8'(REG_START_PHASE0 + 3), 64'h0000_0000_BAD0_BAD0, 48'h0};
    spi_raw(bits, 208, 1'b0, data);
    model.start_phase[3] = 32'h1357_2468;
    reg_expect(REG_START_PHASE0 + 3, 32'h1357_2468, '1, "after a frame of 208 bits");
    mem_write(REGION_SCHEDULE, 254, 64'h0F0F_1E1E_2D2D_3C3C);
    bits = {spi_command(1'b0, REGION_SCHEDULE), 8'd253, 64'h0123_0123_0123_0123, 48'h0,
            spi_command(1'b0, REGION_SCHEDULE), 8'd254, 64'hFEDC_FEDC_FEDC_FEDC, 48'hFFFF_FFFF_FFFF};
    spi_raw(bits, 256, 1'b0, data);
    model.schedule[253] = 64'h0123_0123_0123_0123;
    mem_expect(REGION_SCHEDULE, 253, "after a frame of 256 bits");
    mem_expect(REGION_SCHEDULE, 254, "after a frame of 256 bits");

    // STATUS bits from an invalid entry 0 and an abort; RW1C, counter clear on write, read-only count
    mem_write(REGION_SCHEDULE, 0, schedule_entry(0, 32'h1000_0000, 7, 0, 0, 8));
    settle_configuration();
    queue_event(20, 8191, 0, record);
    queue_cycle(input_word(TAG_CONTINUATION, 1), input_word(TAG_CONTINUATION, 2));
    queue_cycle(input_word(TAG_CONTINUATION, 3), input_word(TAG_CONTINUATION, 4));
    abort_current(1'b1, 1'b1);
    queue_idle(4);
    wait_input_idle();
    #1000.0;
    reg_expect(REG_STATUS, 32'h3, '1, "after an abort and a rejected entry");
    reg_expect(REG_ABORT_COUNT, 32'h1, '1, "after an abort");
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h3, '1, "after writing 0");
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h2, '1, "after clearing abort");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0, '1, "after clearing all");
    reg_write(REG_EVENT_COUNT, 32'h0);
    reg_expect(REG_EVENT_COUNT, 32'h1, '1, "after a write");
    reg_write(REG_ABORT_COUNT, 32'h1234);
    reg_expect(REG_ABORT_COUNT, 32'h0, '1, "after a write");

    // Memory words of every region, the same addresses in each
    addresses = '{0, 255};
    for (int region = REGION_SCHEDULE; region <= REGION_COEF1; region++)
      foreach (addresses[i])
        mem_write(region, addresses[i], {$urandom, $urandom});
    for (int region = REGION_SCHEDULE; region <= REGION_COEF1; region++)
      foreach (addresses[i])
        mem_expect(region, addresses[i], "written");
    mem_write(REGION_SCHEDULE, 0, 64'hFFFF_FFFF_FFFF_FFFF);
    mem_write(REGION_COEF1, 0, 64'h0);
    mem_expect(REGION_SCHEDULE, 0, "all ones");
    mem_expect(REGION_COEF1, 0, "all zeros");
    drain_outputs(5000.0);
  endtask

  // RUN: ACCESS
  // SPI read-back of every region of the map after writes of known data, the register bank's answer to
  // each kind of access back to back, a write abort followed at once by an event start, and rst_n in
  // mid-run with both FIFO pointers away from zero while the core clock runs slow.
  localparam int ACCESS_ADDRESSES = 8;

  function automatic logic [63:0] region_word(int region, int address, int round);
    return {8'(region), 8'(address), 8'(round), 8'hA5 ^ 8'(address), $urandom};
  endfunction

  task automatic run_access();
    expected_event record;
    expected_event second;
    int addresses [ACCESS_ADDRESSES];
    int writable [6];
    logic [31:0] values [6];
    int phase;

    power_up();

    // Distinct words at the same addresses in the three memories, and in the writable registers
    addresses = '{0, 1, 2, 85, 127, 128, 254, 255};
    writable = '{REG_ZONES, REG_IDLE_FLUSH, REG_START_PHASE0, REG_START_PHASE0 + 1, REG_START_PHASE0 + 2,
                 REG_START_PHASE0 + 3};
    for (int region = REGION_SCHEDULE; region <= REGION_COEF1; region++)
      foreach (addresses[i])
        mem_write(region, addresses[i], region_word(region, addresses[i], 1));
    foreach (writable[k]) begin
      values[k] = $urandom;
      if (writable[k] == REG_ZONES)
        values[k] = 32'(9'h100 | 9'(k));
      if (writable[k] == REG_IDLE_FLUSH)
        values[k] = 32'h0000_1357;
      reg_write(writable[k], values[k]);
    end

    // Read back with the region changing at every frame, and a register read between the memories
    for (int i = ACCESS_ADDRESSES - 1; i >= 0; i--) begin
      mem_expect(REGION_COEF1, addresses[i], "read back, after the other regions were written");
      mem_expect(REGION_SCHEDULE, addresses[i], "read back after a coefficient read");
      reg_expect(writable[i % 6], (writable[i % 6] == REG_ZONES) ? 32'(values[i % 6][8:0]) :
                 (writable[i % 6] == REG_IDLE_FLUSH) ? 32'(values[i % 6][15:0]) : values[i % 6], '1,
                 "read back between memory reads");
      mem_expect(REGION_COEF0, addresses[i], "read back after a register read");
      reg_expect(REG_ID, CHIP_ID, '1, "between memory reads");
    end

    // Each kind of access right after each other kind, with the shortest gap between frames
    for (int k = 0; k < 4; k++) begin
      int address;
      logic [63:0] word;
      address = addresses[2 * k + 1];
      word = region_word(REGION_COEF0 + k % 2, address, 2);
      spi_write(REGION_COEF0 + k % 2, address, word, 80, 50.0, 50.0);
      model.coefficients[k % 2][address] = word;
      mem_expect(REGION_COEF0 + k % 2, address, "right after its write");
      spi_write(REGION_REGISTERS, REG_START_PHASE0 + k, 64'(32'hC0DE_0000 + k), 80, 50.0, 50.0);
      model.start_phase[k] = 32'hC0DE_0000 + k;
      mem_expect(REGION_SCHEDULE, address, "right after a register write");
      reg_expect(REG_START_PHASE0 + k, 32'hC0DE_0000 + k, '1, "after a memory read");
      word = region_word(REGION_SCHEDULE, address, 2);
      spi_write(REGION_SCHEDULE, address, word, 80, 50.0, 50.0);
      model.schedule[address] = word;
      reg_expect(REG_START_PHASE0 + k, 32'hC0DE_0000 + k, '1, "right after a memory write");
      mem_expect(REGION_SCHEDULE, address, "after a register read");
      mem_expect(REGION_COEF1 - k % 2, address, "after a schedule read");
    end
    reg_expect(REG_STATUS, 32'h0, '1, "after the accesses");
    reg_expect(REG_EVENT_COUNT, 32'h0, '1, "after the accesses");

    // While the datapath soft reset is set, memory reads return 0 and memory writes are dropped;
    // register accesses go on
    reg_write(REG_CONTROL, 32'h2);
    mem_expect_value(REGION_COEF0, addresses[3], 64'h0, "during the datapath soft reset");
    mem_write(REGION_COEF0, addresses[3], ~region_word(REGION_COEF0, addresses[3], 3), 1'b0);
    mem_expect_value(REGION_SCHEDULE, addresses[3], 64'h0, "during the datapath soft reset");
    mem_write(REGION_SCHEDULE, addresses[3], ~region_word(REGION_SCHEDULE, addresses[3], 3), 1'b0);
    reg_write(REG_START_PHASE0 + 2, 32'h0BAD_CAFE);
    model.start_phase[2] = 32'h0BAD_CAFE;
    reg_expect(REG_START_PHASE0 + 2, 32'h0BAD_CAFE, '1, "during the datapath soft reset");
    reg_expect(REG_CONTROL, 32'h2, '1, "during the datapath soft reset");
    reg_write(REG_CONTROL, 32'h0);
    flush_expected();
    #(WRITE_LATENCY);
    mem_expect(REGION_COEF0, addresses[3], "after writes dropped by the datapath soft reset");
    mem_expect(REGION_SCHEDULE, addresses[3], "after writes dropped by the datapath soft reset");

    // A write abort in place of a second pair, and an event start in the very next pair
    phase = 21;
    configure_phase(0, phase, 6000);
    mem_write(REGION_SCHEDULE, 0, schedule_entry(0, 32'h1D2C_3B4A, 0, phase, 0, 9));
    reg_write(REG_ZONES, 1);
    reg_write(REG_IDLE_FLUSH, 2048);
    settle_configuration();
    queue_event(44, 8191, 0, record);
    queue_cycle(input_word(TAG_GROUP, 101), input_word(TAG_CONTINUATION, 102));
    queue_cycle(input_word(TAG_CONTINUATION, 103), input_word(TAG_IDLE, 0));
    abort_current(1'b1, 1'b1);
    queue_event(37, 8191, 0, second);
    queue_cycle(input_word(TAG_EVENT, 104), input_word(TAG_CONTINUATION, 105));
    queue_cycle(input_word(TAG_GROUP, 106), input_word(TAG_CONTINUATION, 107));
    abort_current(1'b1, 1'b1);
    queue_event(41, 8191, 0, record);
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();
    reg_expect(REG_ABORT_COUNT, 32'd2, '1, "after two write aborts");
    reg_expect(REG_EVENT_COUNT, events_started, '1, "after two write aborts");
    reg_expect(REG_STATUS, 32'h1, '1, "after two write aborts");
    reg_write(REG_STATUS, 32'h1);

    // rst_n in mid-event with the core clock at 400 ns: the FIFO fills, so both pointers are away from
    // zero, and the core side leaves reset two slow edges after rst_n rises. The core clock comes back
    // to its rated period 2 us later, and the next event must be whole.
    queue_event(80, 8191, 0, record);
    while (record.group_time.size() < 23)
      @(posedge in_clk);
    timing_check_on = 1'b0;
    cut_allowed = 1'b1;
    clk_period = 400.0;
    #3000.0;
    rst_n = 1'b0;
    flush_expected();
    registers_to_reset_values();
    #1.0;
    check_outputs_in_reset("1 ns into rst_n with the core clock slow");

    // rst_n lasts nine slow core cycles, longer than the datapath pipeline, as every reset at the rated
    // clock does
    #3599.0;
    rst_n = 1'b1;
    clear_input_queue();
    #2000.0;
    clk_period = period_ns;
    #1000.0;
    previous_out_clk_rise = -1.0;
    timing_check_on = 1'b1;
    cut_allowed = 1'b0;
    reg_expect(REG_EVENT_COUNT, 32'h0, '1, "after rst_n with the core clock slow");
    reg_expect(REG_ZONES, 32'h1, '1, "after rst_n with the core clock slow");
    phase = 33;
    configure_phase(0, phase, 6000);
    mem_write(REGION_SCHEDULE, 0, schedule_entry(0, 32'h0F1E_2D3C, 0, phase, 0, 8));
    settle_configuration();
    queue_event(50, 8191, 0, record);
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();
    reg_expect(REG_EVENT_COUNT, 32'd2, '1, "after the restart");
    reg_expect(REG_STATUS, 32'h0, '1, "after the restart");
    reg_expect(REG_ABORT_COUNT, 32'h0, '1, "after the restart");
    if (record.number != 1)
      fail($sformatf("bench: the restart numbered its events from %0d", record.number - 1));
  endtask

  // RUN: POWER-UP
  // Meant to start from random values of every flop, memory word and bench variable, which make
  // powerup-random asks the simulator for; it is not in the design file's run list. rst_n is low from the
  // start, as at power-up, and the outputs must be at 0 at its end; every register must then read its
  // reset value, and an event must pass whole.
  task automatic run_powerup();
    expected_event record;
    int phase;

    power_up();

    // The SPI frame logic is held in reset by spi_cs_n high, and spi_cs_n has been high since the start.
    // A simulator takes an asynchronous reset only at its falling edge, so one empty frame (spi_cs_n low
    // for 100 ns without an spi_sclk edge) gives that reset its edge; silicon needs no such frame.
    spi_cs_n = 1'b0;
    #100.0;
    spi_cs_n = 1'b1;
    #60.0;
    reg_expect(REG_ID, CHIP_ID, '1, "after power-up");
    reg_expect(REG_CONTROL, 32'h0, '1, "after power-up");
    reg_expect(REG_ZONES, 32'h1, '1, "after power-up");
    reg_expect(REG_IDLE_FLUSH, 32'd2048, '1, "after power-up");
    for (int l = 0; l < LINES; l++)
      reg_expect(REG_START_PHASE0 + l, 32'h0, '1, "after power-up");
    reg_expect(REG_STATUS, 32'h0, '1, "after power-up");
    reg_expect(REG_ABORT_COUNT, 32'h0, '1, "after power-up");
    reg_expect(REG_EVENT_COUNT, 32'h0, '1, "after power-up");
    phase = 40;
    configure_phase(1, phase, 6000);
    mem_write(REGION_SCHEDULE, 0, schedule_entry(0, 32'h2B3C_4D5E, 0, phase, 1, 10));
    configure_start_phases();
    settle_configuration();
    queue_event(70, 8191, 0, record);
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();
    reg_expect(REG_EVENT_COUNT, 32'd2, '1, "after the events");
    reg_expect(REG_STATUS, 32'h0, '1, "after the events");
  endtask

  // TEST MODE: SCAN_EN WITHOUT CLOCK EDGES
  // In test mode every flop is clocked on the rising edge of clk alone, and scan_en changes only while
  // clk is low and stopped, so a scan_en pulse with clk stopped is a shift of no cycles: it must leave
  // every flop as it was. Each session starts from rst_n in capture and clocks one SPI read frame by
  // hand (in test mode the SPI port runs on clk, one bit per rising edge, and its frame starts at rst_n),
  // sampling every output 20 ns after each rising edge. A session with scan_en pulses in every stopped
  // clock low phase must give the same outputs, cycle by cycle, as the same session without them.
  localparam int TEST_FRAME_CYCLES = 100;

  task automatic test_mode_session(input int region, input int address, input int pulses,
                                   output logic [TEST_FRAME_CYCLES*19-1:0] outputs);
    logic [15:0] frame;
    frame = {spi_command(1'b1, region), 8'(address)};
    outputs = '0;
    clk = 1'b0;
    scan_en = 1'b0;
    spi_mosi = 1'b0;
    rst_n = 1'b0;
    #40.0;
    rst_n = 1'b1;
    #40.0;
    for (int c = 0; c < TEST_FRAME_CYCLES; c++) begin
      spi_mosi = (c < 16) ? frame[15 - c] : 1'b0;
      #10.0;
      clk = 1'b1;
      #20.0;
      outputs[19 * c +: 19] = {spi_miso, out_clk, out_valid, out_data};
      clk = 1'b0;
      #10.0;
      for (int p = 0; p < pulses; p++) begin
        scan_en = 1'b1;
        #5.0;
        scan_en = 1'b0;
        #5.0;
      end
    end
    spi_mosi = 1'b0;
  endtask

  // Runs with clk stopped low, test_mode 1, scan_en 0 and rst_n high; leaves them so
  task automatic check_scan_enable_pulses();
    logic [TEST_FRAME_CYCLES*19-1:0] reference;
    logic [TEST_FRAME_CYCLES*19-1:0] pulsed;
    int regions [4];
    int addresses [4];
    int mismatches;
    int frames;
    regions = '{REGION_COEF0, REGION_COEF1, REGION_SCHEDULE, REGION_REGISTERS};
    addresses = '{4 * 9 + 1, 17, 255, REG_ID};
    mismatches = 0;
    frames = 0;
    foreach (regions[k]) begin
      test_mode_session(regions[k], addresses[k], 0, reference);
      if ($isunknown(reference))
        fail($sformatf("test mode: an output is unknown in a read frame of region %0d", regions[k]));
      for (int pulses = 1; pulses <= 4; pulses++) begin
        test_mode_session(regions[k], addresses[k], pulses, pulsed);
        frames++;
        for (int c = 0; c < TEST_FRAME_CYCLES; c++)
          if (pulsed[19 * c +: 19] !== reference[19 * c +: 19]) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("test mode: with %0d scan_en pulses in each stopped clock phase, the outputs after rising edge %0d of a read of region %0d are %h, without them %h",
                             pulses, c + 1, regions[k], pulsed[19 * c +: 19], reference[19 * c +: 19]));
          end
      end
    end
    $display("test mode: %0d read frames with scan_en pulses, %0d cycles differ", frames, mismatches);
  endtask

  // RUN: SHIFT
  // Chain length that the out_clk check allows for; the chains of the final layout hold 614 to 617 flops
  localparam int SHIFT_FILL = 800;

  task automatic run_shift();
    expected_event record;
    int phase;
    int shift_cycles;
    realtime shift_start;
    logic out_clk_before;
    int out_clk_missed;

    power_up();
    phase = 9;
    configure_phase(0, phase, 6000);
    mem_write(REGION_SCHEDULE, 0, schedule_entry(0, 32'h2222_2222, 0, phase, 0, 8));
    mem_write(REGION_SCHEDULE, 255, 64'hA5A5_5A5A_0FF0_F00F);
    mem_write(REGION_COEF1, 17, 64'h8001_7FFE_1234_EDCB);
    settle_configuration();
    queue_event(40, 8191, 0, record);
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();

    // The last SPI reads of both coefficient memories leave known words on their outputs, which the
    // memories hold while their clocks are stopped in test mode
    mem_expect(REGION_COEF0, 4 * phase + 1, "before test mode");
    mem_expect(REGION_COEF1, 17, "before test mode");

    // Into shift: rst_n low across the test_mode edge, scan_en with the clock stopped low
    output_check_on = 1'b0;
    timing_check_on = 1'b0;
    stop_clk();
    in_clk_enable = 1'b0;
    input_driver_on = 1'b0;
    rst_n = 1'b0;
    flush_expected();
    registers_to_reset_values();
    #20.0;
    test_mode = 1'b1;
    #20.0;
    rst_n = 1'b1;
    #20.0;
    scan_en = 1'b1;
    #20.0;

    // Alternating chain data, applied 2 ns after each falling edge. Once it has passed every chain,
    // out_clk must change after every rising edge; with the functional logic running instead of
    // chains it does so from the start.
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      shift_cycles = 1100;
    end
    if (shift_cycles < SHIFT_FILL + 300)
      fail($sformatf("bench: %0d shift cycles leave fewer than 300 after the chains are full", shift_cycles));
    test_phase = "shift";
    test_out_clk_changes = 0;
    test_check_on = 1'b1;
    start_clk(40.0);
    shift_start = $realtime;
    out_clk_before = out_clk;
    out_clk_missed = 0;
    for (int c = 0; c < shift_cycles; c++) begin
      @(negedge clk);
      if (c >= SHIFT_FILL && out_clk === out_clk_before)
        out_clk_missed++;
      out_clk_before = out_clk;
      #2.0;
      in_data = (c % 2 == 0) ? 16'h00FF : 16'h0000;
    end
    @(negedge clk);
    $display("FIGURE shift_start_ns %0.1f", shift_start);
    $display("FIGURE shift_end_ns %0.1f", $realtime);
    if (out_clk_missed > 0)
      fail($sformatf("out_clk kept its value over %0d of the last %0d rising clk edges in shift (%0d changes)",
                     out_clk_missed, shift_cycles - SHIFT_FILL, test_out_clk_changes));

    // Capture: scan_en low with the clock stopped, and rst_n clears what the chains left, so the
    // functional logic then runs from clk alone
    stop_clk();
    test_check_on = 1'b0;
    in_data = 16'h0000;
    scan_en = 1'b0;
    #20.0;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    #20.0;
    test_phase = "capture";
    test_out_clk_changes = 0;
    test_check_on = 1'b1;
    start_clk(40.0);
    repeat (64)
      @(posedge clk);
    stop_clk();
    test_check_on = 1'b0;
    if (test_out_clk_changes < 32)
      fail($sformatf("out_clk changed %0d times in 64 capture cycles", test_out_clk_changes));

    // Shifts of no cycles between capture cycles
    check_scan_enable_pulses();

    // Back to func: rst_n low across the test_mode edge
    #20.0;
    rst_n = 1'b0;
    #20.0;
    test_mode = 1'b0;
    start_clk(period_ns);
    in_clk_enable = 1'b1;
    input_driver_on = 1'b1;
    #200.0;
    check_outputs_in_reset("rst_n after test mode");
    rst_n = 1'b1;
    output_check_on = 1'b1;
    #200.0;
    timing_check_on = 1'b1;

    // Memories kept their contents through shift
    for (int j = 0; j < 4; j++)
      mem_expect(REGION_COEF0, 4 * phase + j, "after shift");
    mem_expect(REGION_SCHEDULE, 0, "after shift");
    mem_expect(REGION_SCHEDULE, 255, "after shift");
    mem_expect(REGION_COEF1, 17, "after shift");
    reg_expect(REG_ID, CHIP_ID, '1, "after shift");
    reg_expect(REG_ZONES, 32'h1, '1, "after shift");
    settle_configuration();
    queue_event(40, 8191, 0, record);
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();
  endtask

`ifdef RESET_SKEW
  // RUN: SKEW
  // Compiled only with RESET_SKEW defined, since it forces nets and registers by their RTL names,
  // which a netlist doesn't have.
  // rst_n falls 0.2 ns before each of the first 24 clk edges after the last bit of a write frame to the
  // schedule memory or to a coefficient memory. The bench models unequal reset net delays: a late net
  // follows its driver with its falls delayed by SKEW_DELAY, and a register on an early branch takes the
  // reset at the edge where its driver was already low but its late net was still high. The written word
  // must read back old or new and word 0 must keep its value, under each of three skew configurations.
  // Where the resets fall only at clock edges, a delay well under a clock period moves no register to
  // another edge, and every configuration passes.
  localparam realtime SKEW_DELAY = 0.4;
  localparam realtime SKEW_LEAD = 0.2;
  localparam int SKEW_EDGES = 24;
  localparam int SKEW_WORD = 255;

  // Configurations: both nets late and the address registers early, both nets late and the enables
  // early, and the datapath's net late alone
  localparam int SKEW_ADDRESS_EARLY = 0;
  localparam int SKEW_ENABLES_EARLY = 1;
  localparam int SKEW_ACCESS_EARLY = 2;

  // Reset drivers, taken from the flops so that forcing the nets leaves them alone
  wire datapath_reset_source = (test_mode ? dut.u_core.datapath_arst_n : dut.u_core.u_reset_sync_datapath.stage2) &
                               ~dut.u_core.datapath_soft_reset;
  wire access_reset_source = test_mode ? rst_n : dut.u_core.u_reset_sync_access.stage2;

  // Late nets
  // Each late copy is set by blocking assignments in a process of its own: in the two-state simulator a
  // forced net did not follow a variable set by a delayed nonblocking assignment.
  logic datapath_late = 1'b1;
  logic access_late = 1'b1;

  initial forever begin
    wait (datapath_reset_source === 1'b0);
    #(SKEW_DELAY) datapath_late = 1'b0;
    wait (datapath_reset_source !== 1'b0);
    datapath_late = 1'b1;
  end

  initial forever begin
    wait (access_reset_source === 1'b0);
    #(SKEW_DELAY) access_late = 1'b0;
    wait (access_reset_source !== 1'b0);
    access_late = 1'b1;
  end

  // Early registers
  // The decision samples the drivers before the edge's nonblocking updates, and the force follows
  // through a nonblocking flag, so that the macros still sample the old value at this edge and the
  // forced one at the next, as from a register that took the reset at this edge. The release waits for
  // the first edge after the late net has fallen, and comes after that edge's updates, where the register
  // takes the reset by itself: a simulator may show a released register's own value at once rather than
  // keep the forced one, which would move a macro pin between edges.
  bit address_early = 1'b0;
  bit enables_early = 1'b0;
  bit address_forced = 1'b0;
  bit enables_forced = 1'b0;
  logic address_reset_due = 1'b0;
  logic enables_reset_due = 1'b0;
  logic address_release_due = 1'b0;
  logic enables_release_due = 1'b0;
  int skew_early_resets = 0;

  always @(posedge clk) begin
    address_reset_due <= address_early && datapath_reset_source === 1'b0 && datapath_late === 1'b1;
    enables_reset_due <= enables_early && datapath_reset_source === 1'b0 && datapath_late === 1'b1;
    address_release_due <= address_forced && datapath_late !== 1'b1;
    enables_release_due <= enables_forced && datapath_late !== 1'b1;
  end

  always @(posedge address_reset_due) begin
    skew_early_resets++;
    address_forced = 1'b1;
    force dut.u_core.u_datapath.u_zone_scheduler.ram_addr = 8'd0;
    force dut.u_core.u_datapath.u_coef_fetch.ram_addr = '0;
  end

  always @(posedge address_release_due) begin
    release dut.u_core.u_datapath.u_zone_scheduler.ram_addr;
    release dut.u_core.u_datapath.u_coef_fetch.ram_addr;
    address_forced = 1'b0;
  end

  always @(posedge enables_reset_due) begin
    skew_early_resets++;
    enables_forced = 1'b1;
    force dut.u_core.u_datapath.u_zone_scheduler.ram_men = 1'b0;
    force dut.u_core.u_datapath.u_zone_scheduler.ram_wen = 1'b0;
    force dut.u_core.u_datapath.u_zone_scheduler.ram_ren = 1'b0;
    force dut.u_core.u_datapath.u_coef_fetch.ram_men = '0;
    force dut.u_core.u_datapath.u_coef_fetch.ram_wen = '0;
    force dut.u_core.u_datapath.u_coef_fetch.ram_ren = '0;
  end

  always @(posedge enables_release_due) begin
    release dut.u_core.u_datapath.u_zone_scheduler.ram_men;
    release dut.u_core.u_datapath.u_zone_scheduler.ram_wen;
    release dut.u_core.u_datapath.u_zone_scheduler.ram_ren;
    release dut.u_core.u_datapath.u_coef_fetch.ram_men;
    release dut.u_core.u_datapath.u_coef_fetch.ram_wen;
    release dut.u_core.u_datapath.u_coef_fetch.ram_ren;
    enables_forced = 1'b0;
  end

  function automatic string skew_name(int configuration);
    case (configuration)
      SKEW_ADDRESS_EARLY: return "address registers early";
      SKEW_ENABLES_EARLY: return "enables early";
      default: return "access reset early";
    endcase
  endfunction

  // Both sources are high here, and the forces go on before either can fall: a force in the time step
  // of a fall could lose the race with the design's negedge processes.
  task automatic skew_apply(input int configuration);
    datapath_late = datapath_reset_source;
    access_late = access_reset_source;
    force dut.u_core.datapath_rst_n = datapath_late;
    if (configuration != SKEW_ACCESS_EARLY)
      force dut.u_core.access_rst_n = access_late;
    address_early = configuration == SKEW_ADDRESS_EARLY;
    enables_early = configuration == SKEW_ENABLES_EARLY;
  endtask

  task automatic skew_remove();
    address_early = 1'b0;
    enables_early = 1'b0;
    release dut.u_core.datapath_rst_n;
    release dut.u_core.access_rst_n;
  endtask

  // One write of a new value over the word that the last trial read back, rst_n falling 0.2 ns before
  // the given clk edge after the frame's last bit
  task automatic skew_trial(input int configuration, input int region, input int edge_number);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] data;
    string where;
    old_word = mirror_word(region, SKEW_WORD);
    new_word = {$urandom, $urandom};
    where = $sformatf("%s, rst_n 0.2 ns before edge %0d", skew_name(configuration), edge_number);
    fork
      spi_write(region, SKEW_WORD, new_word);
      begin
        realtime drop;
        @(spi_last_bit);
        drop = last_clk_rise + clk_period;
        while (drop <= $realtime)
          drop += clk_period;
        drop += real'(edge_number - 1) * clk_period - SKEW_LEAD;
        if (drop > $realtime)
          #(drop - $realtime);
        fork
          pulse_rst_n(100.0);
          begin
            #90.0;
            if (dut.u_core.datapath_rst_n !== 1'b0 ||
                (configuration != SKEW_ACCESS_EARLY && dut.u_core.access_rst_n !== 1'b0))
              fail($sformatf("%s: a forced reset net is still high 90 ns into rst_n", where));
          end
        join
      end
    join
    #100.0;

    spi_read(region, SKEW_WORD, data);
    if (data !== old_word && data !== new_word) begin
      fail($sformatf("memory region %0d word 0x%02h, %s: %h, expected %h or %h", region, SKEW_WORD, where, data,
                     old_word, new_word));
      mem_write(region, SKEW_WORD, old_word);
    end
    else if (region == REGION_SCHEDULE)
      model.schedule[SKEW_WORD] = data;
    else if (region == REGION_COEF0)
      model.coefficients[0][SKEW_WORD] = data;
    else
      model.coefficients[1][SKEW_WORD] = data;

    // Either word is written again after a mismatch, so that the next trial starts clean
    spi_read(region, 0, data);
    if (data !== mirror_word(region, 0)) begin
      fail($sformatf("memory region %0d word 0x00, %s: expected %h, got %h", region, where, mirror_word(region, 0),
                     data));
      mem_write(region, 0, mirror_word(region, 0));
    end
  endtask

  task automatic run_skew();
    int trials;
    power_up();

    // Word 0 and the written word of each memory
    for (int region = REGION_SCHEDULE; region <= REGION_COEF1; region++) begin
      mem_write(region, 0, {$urandom, $urandom});
      mem_write(region, SKEW_WORD, {$urandom, $urandom});
    end

    // Sweep of the edges
    trials = 0;
    for (int configuration = SKEW_ADDRESS_EARLY; configuration <= SKEW_ACCESS_EARLY; configuration++) begin
      int errors_before;
      errors_before = error_count;
      skew_apply(configuration);
      for (int edge_number = 1; edge_number <= SKEW_EDGES; edge_number++) begin
        skew_trial(configuration, REGION_SCHEDULE, edge_number);
        skew_trial(configuration, (edge_number + configuration) % 2 == 0 ? REGION_COEF0 : REGION_COEF1,
                   edge_number);
        trials += 2;
      end
      skew_remove();
      $display("skew, %s: %0d mismatches in %0d trials", skew_name(configuration), error_count - errors_before,
               2 * SKEW_EDGES);
    end
    $display("skew: %0d trials, %0d early register resets forced", trials, skew_early_resets);
  endtask
`endif

  // MAIN
  bit test_started;
  bit run_matched;

  initial begin
    string test;
    int seed;
    realtime watchdog;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_period = period_ns;
    run_name = test;
    seed = 0;
    foreach (test[i])
      seed = seed * 31 + int'(test[i]);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    watchdog = (test == "long") ? 15000000.0 : (test == "skew") ? 3000000.0 : 1500000.0;
    fork
      begin
        #(watchdog);
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none
    // Each run waits in an initial block of its own (below) for this flag.
    test_started = 1'b1;
    #1;
    if (!run_matched) begin
      fail($sformatf("unknown test %s", test));
      finish_run();
    end
  end

  task automatic end_run();
    if (out_state != 0 && out_state != 4)
      fail("a burst is still on the port at the end of the run");
    $display("run %s: %0d bursts checked, %0d events, simulated %0.1f us", run_name, bursts_seen, all_events.size(),
             $realtime / 1000.0);
    finish_run();
  endtask

  // One initial block for each run. Verilator inlines every task into its caller, and one block
  // that held all runs became a single C++ function that took most of a bench build's time.
`define RUN_PROCESS(NAME, TASK) \
  initial begin \
    wait (test_started); \
    if (run_name == NAME) begin \
      run_matched = 1'b1; \
      TASK(); \
      end_run(); \
    end \
  end

  `RUN_PROCESS("workload", run_workload)
  `RUN_PROCESS("zones", run_zones)
  `RUN_PROCESS("events", run_events)
  `RUN_PROCESS("errors", run_errors)
  `RUN_PROCESS("access", run_access)
  `RUN_PROCESS("powerup", run_powerup)
`ifdef RESET_SKEW
  `RUN_PROCESS("skew", run_skew)
`endif
  `RUN_PROCESS("resets", run_resets)
  `RUN_PROCESS("spi", run_spi)
  `RUN_PROCESS("shift", run_shift)
  `RUN_PROCESS("rate", run_rate)
  `RUN_PROCESS("long", run_long)

`undef RUN_PROCESS

endmodule
