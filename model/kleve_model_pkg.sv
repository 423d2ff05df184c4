package kleve_model_pkg;

  // ROWS AND HEADERS
  typedef logic [127:0] row_t;               // word w of the row in bits 16w+15:16w
  typedef logic [63:0] entry_t;

  localparam int BURST_ROWS = 32;
  localparam int TAPS = 16;
  localparam int LINES = 4;

  function automatic logic [15:0] header_word0(bit first, bit last, bit aborted, int rows);
    logic [5:0] count;
    count = rows[5:0];
    return {4'b1010, first, last, aborted, 3'b000, count};
  endfunction

  // SCHEDULE ENTRY FIELDS
  function automatic entry_t schedule_entry(int start, logic [31:0] increment, int code, int phase, int set,
                                            int gain);
    entry_t entry;
    entry[63:48] = start[15:0];
    entry[47:16] = increment;
    entry[15:13] = code[2:0];
    entry[12:7] = phase[5:0];
    entry[6] = set[0];
    entry[5:0] = gain[5:0];
    return entry;
  endfunction

  function automatic int entry_start(entry_t entry);
    return int'(entry[63:48]);
  endfunction

  function automatic int entry_code(entry_t entry);
    return int'(entry[15:13]);
  endfunction

  // ARITHMETIC
  // Rounds half away from zero; no table value lies within 0.004 of a tie.
  function automatic int quarter_sine(int index);
    real angle;
    real value;
    angle = 2.0 * 3.14159265358979323846 * real'(2 * index + 1) / 2048.0;
    value = 32767.0 * $sin(angle);
    if (value >= 0.0)
      return $rtoi(value + 0.5);
    return -$rtoi(0.5 - value);
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int output_value(longint accumulator, int gain);
    longint scaled;
    scaled = (accumulator * longint'(gain) + (longint'(1) << 19)) >>> 20;
    return saturate16(scaled);
  endfunction

  // CONFIGURATION MIRROR AND EVENT MODEL
  class kleve_model;
    int quarter_table [256];
    entry_t schedule [256];
    logic [63:0] coefficients [2][256];
    int zones;
    logic [31:0] start_phase [LINES];

    function new();
      foreach (quarter_table[i])
        quarter_table[i] = quarter_sine(i);
      foreach (schedule[i])
        schedule[i] = '0;
      foreach (coefficients[s, i])
        coefficients[s][i] = '0;
      zones = 1;
      foreach (start_phase[l])
        start_phase[l] = '0;
    endfunction

    function int sine(logic [9:0] theta);
      logic [7:0] index;
      index = theta[7:0];
      case (theta[9:8])
        2'd0: return quarter_table[index];
        2'd1: return quarter_table[255 - index];
        2'd2: return -quarter_table[index];
        default: return -quarter_table[255 - index];
      endcase
    endfunction

    function int cosine(logic [9:0] theta);
      logic [9:0] shifted;
      shifted = theta + 10'd256;
      return sine(shifted);
    endfunction

    function void mix(int sample, logic [31:0] phase, output int mixed_i, output int mixed_q);
      logic [9:0] theta;
      int product_i;
      int product_q;
      theta = phase[31:22];
      product_i = sample * cosine(theta);
      product_q = -(sample * sine(theta));
      mixed_i = (product_i + 1024) >>> 11;
      mixed_q = (product_q + 1024) >>> 11;
    endfunction

    function int tap(int set, int phase, int index);
      logic [63:0] word;
      logic [15:0] field;
      word = coefficients[set][4 * phase + index / 4];
      field = word[16 * (index % 4) +: 16];
      return int'($signed(field));
    endfunction

    // Runs one event of depth_count groups; samples[4n + l] is line l at depth n.
    // rows gets every row that the event completes, row_last_depth the depth whose group completes it,
    // and reject_depth the depth at which a schedule entry was rejected (-1 if none).
    function void run_event(const ref int samples[$], input int depth_count, output row_t rows[$],
                            output int row_last_depth[$], output int reject_depth);
      int entries;
      int zone_start;
      int decimation;
      int zone_set;
      int zone_phase;
      int zone_gain;
      logic [31:0] increment;
      int candidate;
      bit frozen;
      logic [31:0] phase [LINES];
      int mixed_i [$];
      int mixed_q [$];
      int window_open [$];
      int window_set [$];
      int window_phase [$];
      int window_gain [$];
      entry_t entry;

      rows.delete();
      row_last_depth.delete();
      reject_depth = -1;
      entries = (zones == 0) ? 1 : ((zones > 256) ? 256 : zones);

      // Zone 0
      entry = schedule[0];
      if (entry_code(entry) > 4) begin
        reject_depth = 0;
        return;
      end
      zone_start = 0;
      decimation = 4 + entry_code(entry);
      zone_set = int'(entry[6]);
      zone_phase = int'(entry[12:7]);
      zone_gain = int'(entry[5:0]);
      increment = entry[47:16];
      candidate = 1;
      frozen = 0;

      for (int n = 0; n < depth_count; n++) begin
        int mi;
        int mq;

        // Zone change or rejection
        if (!frozen && candidate < entries) begin
          entry = schedule[candidate];
          if (entry_start(entry) <= zone_start) begin
            frozen = 1;
            reject_depth = n;
          end
          else if (entry_start(entry) == n) begin
            if (entry_code(entry) <= 4 && (n - zone_start) % decimation == 0) begin
              zone_start = n;
              decimation = 4 + entry_code(entry);
              zone_set = int'(entry[6]);
              zone_phase = int'(entry[12:7]);
              zone_gain = int'(entry[5:0]);
              increment = entry[47:16];
              candidate++;
            end
            else begin
              frozen = 1;
              reject_depth = n;
            end
          end
        end

        // Phase and mixer
        for (int l = 0; l < LINES; l++) begin
          if (n == 0)
            phase[l] = start_phase[l];
          else
            phase[l] = phase[l] + increment;
          mix(samples[LINES * n + l], phase[l], mi, mq);
          mixed_i.push_back(mi);
          mixed_q.push_back(mq);
        end

        // Window opening
        if ((n - zone_start) % decimation == 0) begin
          window_open.push_back(n);
          window_set.push_back(zone_set);
          window_phase.push_back(zone_phase);
          window_gain.push_back(zone_gain);
        end
      end

      // Complete windows
      foreach (window_open[k]) begin
        row_t row;
        if (window_open[k] + TAPS - 1 >= depth_count)
          break;
        for (int l = 0; l < LINES; l++) begin
          longint accumulator_i;
          longint accumulator_q;
          int y_i;
          int y_q;
          accumulator_i = 0;
          accumulator_q = 0;
          for (int t = 0; t < TAPS; t++) begin
            int h;
            int index;
            h = tap(window_set[k], window_phase[k], t);
            index = LINES * (window_open[k] + t) + l;
            accumulator_i += longint'(h) * longint'(mixed_i[index]);
            accumulator_q += longint'(h) * longint'(mixed_q[index]);
          end
          y_i = output_value(accumulator_i, window_gain[k]);
          y_q = output_value(accumulator_q, window_gain[k]);
          row[32 * l +: 16] = y_i[15:0];
          row[32 * l + 16 +: 16] = y_q[15:0];
        end
        rows.push_back(row);
        row_last_depth.push_back(window_open[k] + TAPS - 1);
      end
    endfunction
  endclass

endpackage
