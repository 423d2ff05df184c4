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

  // Queues an event start so that its first word is launched right after the third rising in_clk edge
  // that follows release_time; the two cycles before it carry a group that capture must drop.
  task automatic queue_event_at_release(input realtime release_time, input int depth_count, input int amplitude,
                                        output expected_event event_record);
    if ($realtime < release_time)
      #(release_time - $realtime);
    @(posedge in_clk);
    clear_input_queue();
    queue_stray_group();
    @(posedge in_clk);
    queue_event(depth_count, amplitude, 0, event_record);
  endtask

  // SPI MASTER
  bit spi_busy = 1'b0;
  bit spi_read_window = 1'b0;
  int spi_bits_sent = 0;
  bit spi_release = 1'b0;
  realtime spi_last_bit_time = 0.0;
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
      if (index != burst_event.delivered % 65536)
        fail($sformatf("event %0d: H2 is %0d, expected %0d", burst_event.number, index, burst_event.delivered));
      if (first != (index == 0))
        fail($sformatf("event %0d: first bit %0d on a burst from row %0d", burst_event.number, first, index));
      if (aborted && !burst_last)
        fail($sformatf("event %0d: aborted bit without last", burst_event.number));
      if (burst_last) begin
        if (!burst_event.ended)
          fail($sformatf("event %0d: last set while the event is open", burst_event.number));
        if (aborted != burst_event.aborted)
          fail($sformatf("event %0d: aborted bit %0d, expected %0d", burst_event.number, aborted,
                         burst_event.aborted));
        if (burst_event.exact_rows >= 0 && index + burst_rows != burst_event.exact_rows)
          fail($sformatf("event %0d: final burst ends at row %0d, the event has %0d rows", burst_event.number,
                         index + burst_rows, burst_event.exact_rows));
        if (burst_rows == 0 && burst_event.delivered == 0)
          fail($sformatf("event %0d: header-only final burst for an event without rows", burst_event.number));
      end
      else if (burst_rows == 0) begin
        fail($sformatf("event %0d: non-final burst without rows", burst_event.number));
      end
      else if (burst_rows != BURST_ROWS) begin
        check_flush_burst(burst_event, index, burst_rows);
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

  // CAPTURE MODE MONITOR
  bit capture_check_on = 1'b0;
  int capture_out_clk_changes = 0;
  realtime last_clk_rise = 0.0;

  always @(posedge clk)
    last_clk_rise = $realtime;

  always @(out_clk) begin
    if (capture_check_on) begin
      capture_out_clk_changes++;
      if ($realtime - last_clk_rise > 2.0)
        fail($sformatf("out_clk changed %0.3f ns after a rising clk edge in capture mode",
                       $realtime - last_clk_rise));
    end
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
    queue_event_at_release(spi_last_bit_time + WRITE_LATENCY, 40, 8191, record);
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

    // rst_n at its minimum length at offsets across an input cycle; the first frame and group follow at once
    offsets = '{0.5, 3.0, 5.5, 8.0, 10.5, 13.0, 15.5, 18.0};
    for (int k = 0; k < 8; k++) begin
      queue_event(60, 8191, 0, record);
      while (record.group_time.size() < 30 + k)
        @(posedge in_clk);
      @(posedge in_clk);
      #(offsets[k]);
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
      queue_event_at_release(ready, 40, 8191, record);
      if (record.number != 0)
        fail("bench: event numbering was not restarted");
      wait_input_idle();
      wait (!spi_busy);
    end
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();

    // rst_n while in_clk is stopped in mid-event; the event start follows the third rising edge after
    // in_clk restarts
    queue_event(60, 8191, 0, record);
    while (record.group_time.size() < 25)
      @(posedge in_clk);
    in_clk_enable = 1'b0;
    #300.0;
    pulse_rst_n(100.0);
    #500.0;
    in_clk_enable = 1'b1;
    queue_event_at_release($realtime, 40, 8191, record);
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
    queue_event_at_release($realtime, 40, 8191, record);
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();
    reg_expect(REG_STATUS, 32'h0, '1, "after an input soft reset with in_clk stopped");

    // Input soft reset alone, in mid-traffic
    queue_event(200, 8191, 0, record);
    #3000.0;
    record.ended = 1'b1;
    record.aborted = 1'b1;
    record.exact_rows = -1;
    current_event = null;
    reg_write(REG_CONTROL, 32'h1);
    bound_rows(record, spi_last_bit_time, spi_last_bit_time + WRITE_LATENCY + 200.0);
    reg_write(REG_CONTROL, 32'h0);
    ready = spi_last_bit_time + WRITE_LATENCY;
    fork
      begin
        #(ready - $realtime);
        mem_expect(REGION_SCHEDULE, 200, "right after the input soft reset");
      end
    join_none
    queue_event_at_release(ready, 40, 8191, record);
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    wait (!spi_busy);
    drain_outputs();
    reg_expect(REG_ABORT_COUNT, 32'h0, '1, "after the input soft reset");
    reg_expect(REG_STATUS, 32'h0, '1, "after the input soft reset, which sets no abort");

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
    queue_event_at_release(ready, 40, 8191, record);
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
    spi_raw(bits, 80, 1'b0, data, 50.0, 60.0, 40, 100.0);
    reg_expect(REG_CONTROL, 32'h0, '1, "after rst_n over both soft resets");
    mem_expect(REGION_SCHEDULE, 200, "after a write frame cut by rst_n");
    queue_event_at_release($realtime, 50, 8191, record);
    queue_event(1, 8191, 0, record);
    wait_input_idle();
    drain_outputs();
    reg_expect(REG_EVENT_COUNT, 32'd2, '1, "after all resets");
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

  // RUN: SHIFT
  task automatic run_shift();
    expected_event record;
    int phase;
    int shift_cycles;
    realtime shift_start;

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

    // Alternating chain data, applied 2 ns after each falling edge
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      shift_cycles = 1100;
    end
    start_clk(40.0);
    shift_start = $realtime;
    for (int c = 0; c < shift_cycles; c++) begin
      @(negedge clk);
      #2.0;
      in_data = (c % 2 == 0) ? 16'h00FF : 16'h0000;
    end
    @(negedge clk);
    $display("FIGURE shift_start_ns %0.1f", shift_start);
    $display("FIGURE shift_end_ns %0.1f", $realtime);

    // Capture: scan_en low with the clock stopped, and rst_n clears what the chains left, so the
    // functional logic then runs from clk alone
    stop_clk();
    in_data = 16'h0000;
    scan_en = 1'b0;
    #20.0;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    #20.0;
    capture_out_clk_changes = 0;
    capture_check_on = 1'b1;
    start_clk(40.0);
    repeat (64)
      @(posedge clk);
    stop_clk();
    capture_check_on = 1'b0;
    if (capture_out_clk_changes < 32)
      fail($sformatf("out_clk changed %0d times in 64 capture cycles", capture_out_clk_changes));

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

  // MAIN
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
    watchdog = 1500000.0;
    fork
      begin
        #(watchdog);
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none
    case (test)
      "workload": run_workload();
      "zones": run_zones();
      "events": run_events();
      "errors": run_errors();
      "resets": run_resets();
      "spi": run_spi();
      "shift": run_shift();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (out_state != 0 && out_state != 4)
      fail("a burst is still on the port at the end of the run");
    $display("run %s: %0d bursts checked, %0d events, simulated %0.1f us", test, bursts_seen, all_events.size(),
             $realtime / 1000.0);
    finish_run();
  end

endmodule
