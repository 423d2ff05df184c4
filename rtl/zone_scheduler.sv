// Input FIFO reads, depth and zone tracking, window slots and the schedule memory.
module zone_scheduler #(
  parameter int N_COLUMNS = 6,
  // A sample takes eight products, and the last 8 - N_COLUMNS of them spill into the next issue
  // cycle. The issue phase counts back-to-back samples, and in the last phase the spill of the
  // previous sample fills every column.
  localparam int SPILL = 8 - N_COLUMNS,
  localparam int ISSUE_PHASES = (SPILL <= 0) ? 1 : (2 * N_COLUMNS - 8) / SPILL + 2
) (
  input  logic        clk,
  input  logic        rst_n,             // asserted and released at clock edges
  input  logic        test_mode,

  // input FIFO read side
  input  logic        fifo_group_ready,
  input  logic [1:0]  fifo_kind,
  input  logic [27:0] fifo_data,
  input  logic        fifo_not_empty,
  output logic        fifo_pop,
  input  logic        input_reset,

  // configuration and status
  input  logic [8:0]  zones,
  input  logic        memory_hold,       // a coefficient memory access waits for a free cycle
  output logic        abort_pulse,
  output logic        zone_reject_pulse,
  output logic        event_pulse,

  // SPI access to the schedule memory
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [1:0]  mem_region,
  input  logic [7:0]  mem_addr,
  input  logic [63:0] mem_wdata,
  output logic        schedule_done,
  output logic [63:0] schedule_rdata,

  // stage 0 sample and marks
  output logic        reading_enabled,
  output logic        sample_read,       // a word is taken from the FIFO in this cycle
  output logic [1:0]  sample_read_line,
  output logic        sample_valid,
  output logic [1:0]  sample_line,
  output logic [13:0] sample_value,
  output logic        sample_depth_zero,
  output logic [ISSUE_PHASES-1:0] sample_issue_select,
  output logic        sample_end,
  output logic        sample_aborted,
  output logic        sample_start,

  // state of the group last stepped
  output logic [31:0] zone_increment,
  output logic [3:0]  slot_open,
  output logic [3:0]  slot_first,
  output logic [3:0]  slot_last,
  output logic [5:0]  close_gain,
  output logic        group_parity,

  // window opening and continuing windows, for the coefficient fetch
  output logic        group_stepped,
  output logic        opening_valid,
  output logic [1:0]  opening_slot,
  output logic        opening_set,
  output logic [5:0]  opening_phase,
  output logic [3:0]  slot_continue
);

  // FIFO ENTRY KINDS
  localparam logic [1:0] KIND_FIRST = 2'd0;
  localparam logic [1:0] KIND_EVENT = 2'd1;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  // SCHEDULE READ OWNERS
  localparam logic [1:0] OWNER_CANDIDATE = 2'd0;
  localparam logic [1:0] OWNER_CACHE = 2'd1;
  localparam logic [1:0] OWNER_SPI = 2'd2;

  // SPI ACCESS STATES
  localparam logic [1:0] ACCESS_IDLE = 2'd0;
  localparam logic [1:0] ACCESS_BUSY = 2'd1;
  localparam logic [1:0] ACCESS_RELEASE = 2'd2;

  // READ CONTROL STATE
  logic        active;                  // set in the first cycle after reset
  logic [ISSUE_PHASES-1:0] issue_select;  // one-hot issue phase
  logic        in_group;
  logic [1:0]  word_index;
  logic        group_is_start;
  logic        event_running;

  // ZONE STATE
  logic [15:0] depth;
  logic [7:0]  zone_index;
  logic [15:0] zone_start;
  logic [2:0]  zone_code;
  logic [5:0]  zone_phase;
  logic        zone_set;
  logic [5:0]  zone_gain;
  logic        zone_alive;              // windows open in this event
  logic [2:0]  open_count;              // groups until the next window of the zone
  logic [1:0]  next_slot;

  // CANDIDATE ZONE
  logic        candidate_valid;
  logic        fetch_request;
  logic        fetch_busy;
  logic [7:0]  fetch_index;
  logic [15:0] candidate_start;
  logic [31:0] candidate_increment;
  logic [2:0]  candidate_code;
  logic [5:0]  candidate_phase;
  logic        candidate_set;
  logic [5:0]  candidate_gain;
  logic        candidate_bad;

  // ENTRY 0 CACHE
  // Window 0 of an event opens on the event-start group itself, too soon for a memory read,
  // so entry 0 is kept here and read again after reset and after every SPI write to it.
  logic        cache_valid;
  logic        refresh_pending;
  logic [31:0] cache_increment;
  logic [2:0]  cache_code;
  logic [5:0]  cache_phase;
  logic        cache_set;
  logic [5:0]  cache_gain;

  // SLOTS
  logic [3:0]      open_mask;
  logic [3:0][3:0] slot_tap;
  logic [3:0][5:0] slot_gain;

  // SCHEDULE MEMORY
  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [7:0]  ram_addr;
  logic [63:0] ram_dout;
  logic [63:0] read_data;               // memory output register
  logic [2:0]  read_valid;              // read tracking, one stage per cycle
  logic [2:0][1:0] read_owner;
  logic [1:0]  access_state;

  // READ DECISION
  // A token carries the end of the running event down the pipeline, so that the output stage
  // gives event_end after the event's last row. The end before an event-start group rides on
  // that group's first sample, so an event of one group costs no cycle more than its four
  // samples; an abort or the input soft reset ends the event in a cycle without a sample. A
  // new group waits while the next candidate zone is on its way from memory (one cycle at
  // most, and only with eight columns) and while an SPI access to a coefficient memory has
  // waited too long.
  logic can_issue;
  logic head_group;
  logic head_event;
  logic head_abort;
  logic start_blocked;
  logic reset_end;
  logic abort_read;
  logic group_start;
  logic close_at_start;
  logic word_read;
  logic token;

  always_comb begin
    can_issue = (ISSUE_PHASES == 1) || !issue_select[ISSUE_PHASES-1];
    head_group = fifo_group_ready && fifo_not_empty && ((fifo_kind == KIND_FIRST) || (fifo_kind == KIND_EVENT));
    head_event = head_group && (fifo_kind == KIND_EVENT);
    head_abort = fifo_group_ready && fifo_not_empty && (fifo_kind == KIND_ABORT);
    start_blocked = fetch_busy || !cache_valid || memory_hold;
    reset_end = active && input_reset && event_running;
    abort_read = active && !input_reset && !in_group && head_abort;
    group_start = active && !input_reset && !in_group && head_group && can_issue && !start_blocked;
    close_at_start = group_start && head_event && event_running;
    word_read = active && !input_reset && in_group && can_issue;
    token = reset_end || close_at_start || (abort_read && event_running);
  end

  assign reading_enabled = active;
  assign sample_read = group_start || word_read;
  assign sample_read_line = group_start ? 2'd0 : word_index;
  assign fifo_pop = abort_read || (word_read && word_index[0]);

  // GROUP STEP
  // Runs when the first word of a group is read and gives the window state at its depth.
  logic [8:0]  zones_used;
  logic [15:0] depth_next;
  logic        code_valid_cache;
  logic        code_valid_candidate;
  logic        candidate_hit;
  logic        candidate_fits;
  logic        zone_change;
  logic        zone_reject;
  logic        window_opens;
  logic [2:0]  opening_code;
  logic [1:0]  opening_slot_next;
  logic [5:0]  opening_gain;
  logic        opening_set_next;
  logic [5:0]  opening_phase_next;
  logic [8:0]  candidate_next;
  logic        candidate_exists;
  logic [3:0]      open_mask_next;
  logic [3:0][3:0] slot_tap_next;
  logic [3:0][5:0] slot_gain_next;

  always_comb begin
    zones_used = (zones == 9'd0) ? 9'd1 : zones;
    depth_next = head_event ? 16'd0 : depth + 16'd1;
    code_valid_cache = (cache_code <= 3'd4);
    code_valid_candidate = (candidate_code <= 3'd4);
    candidate_hit = !head_event && event_running && zone_alive && candidate_valid && (depth_next == candidate_start);
    candidate_fits = code_valid_candidate && (candidate_start > zone_start) && (open_count == 3'd0);
    zone_change = candidate_hit && candidate_fits;
    zone_reject = (candidate_hit && !candidate_fits) || (head_event && !code_valid_cache);

    if (head_event) begin
      window_opens = code_valid_cache;
      opening_code = cache_code;
      opening_set_next = cache_set;
      opening_phase_next = cache_phase;
      opening_gain = cache_gain;
      opening_slot_next = 2'd0;
      candidate_next = 9'd1;
    end else begin
      window_opens = event_running && zone_alive && (open_count == 3'd0);
      opening_code = zone_change ? candidate_code : zone_code;
      opening_set_next = zone_change ? candidate_set : zone_set;
      opening_phase_next = zone_change ? candidate_phase : zone_phase;
      opening_gain = zone_change ? candidate_gain : zone_gain;
      opening_slot_next = next_slot;
      candidate_next = {1'b0, zone_index} + 9'd2;
    end
    candidate_exists = (candidate_next < zones_used) && (candidate_next <= 9'd255);

    // slots advance, and the one whose window has taken its last tap is freed
    for (int s = 0; s < 4; s++) begin
      open_mask_next[s] = open_mask[s] && (slot_tap[s] != 4'd15) && event_running && !head_event;
      slot_tap_next[s] = slot_tap[s] + 4'd1;
      slot_gain_next[s] = slot_gain[s];
    end
    if (window_opens) begin
      open_mask_next[opening_slot_next] = 1'b1;
      slot_tap_next[opening_slot_next] = 4'd0;
      slot_gain_next[opening_slot_next] = opening_gain;
    end
  end

  // READ CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      issue_select <= ISSUE_PHASES'(1);
      in_group <= 1'b0;
      word_index <= 2'd0;
      group_is_start <= 1'b0;
      event_running <= 1'b0;
    end else begin
      active <= 1'b1;

      if (sample_read && (ISSUE_PHASES > 1)) begin
        issue_select <= issue_select << 1;
      end else begin
        issue_select <= ISSUE_PHASES'(1);
      end

      if (input_reset) begin
        in_group <= 1'b0;
      end else if (group_start) begin
        in_group <= 1'b1;
        word_index <= 2'd1;
        group_is_start <= head_event;
      end else if (word_read) begin
        in_group <= (word_index != 2'd3);
        word_index <= word_index + 2'd1;
      end

      if (group_start && head_event) begin
        event_running <= 1'b1;
      end else if (token) begin
        event_running <= 1'b0;
      end
    end
  end

  // STAGE 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_line <= 2'd0;
      sample_depth_zero <= 1'b0;
      sample_issue_select <= ISSUE_PHASES'(1);
      sample_end <= 1'b0;
      sample_aborted <= 1'b0;
      sample_start <= 1'b0;
    end else begin
      sample_valid <= sample_read;
      sample_line <= sample_read_line;
      sample_depth_zero <= group_start ? head_event : (word_read && group_is_start);
      sample_issue_select <= issue_select;
      sample_end <= token;
      sample_aborted <= token && !close_at_start;
      sample_start <= group_start && head_event;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_read) begin
      sample_value <= sample_read_line[0] ? fifo_data[27:14] : fifo_data[13:0];
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pulse <= 1'b0;
      zone_reject_pulse <= 1'b0;
      event_pulse <= 1'b0;
    end else begin
      abort_pulse <= abort_read;
      zone_reject_pulse <= (group_start && zone_reject) || candidate_bad;
      event_pulse <= group_start && head_event;
    end
  end

  // ZONE AND SLOT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= 16'd0;
      zone_index <= 8'd0;
      zone_alive <= 1'b0;
      open_count <= 3'd0;
      next_slot <= 2'd0;
      open_mask <= 4'd0;
      slot_tap <= '0;
      group_parity <= 1'b0;
      group_stepped <= 1'b0;
      opening_valid <= 1'b0;
      opening_slot <= 2'd0;
    end else begin
      group_stepped <= group_start;
      if (group_start) begin
        depth <= depth_next;
        open_mask <= open_mask_next;
        slot_tap <= slot_tap_next;
        group_parity <= !group_parity;
        opening_valid <= window_opens;
        opening_slot <= opening_slot_next;
        if (window_opens) begin
          open_count <= opening_code + 3'd3;
          next_slot <= opening_slot_next + 2'd1;
        end else begin
          open_count <= open_count - 3'd1;
        end
        if (head_event) begin
          zone_index <= 8'd0;
          zone_alive <= code_valid_cache;
        end else if (zone_change) begin
          zone_index <= zone_index + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      slot_gain <= slot_gain_next;
      opening_set <= opening_set_next;
      opening_phase <= opening_phase_next;
      if (head_event) begin
        zone_start <= 16'd0;
        zone_increment <= cache_increment;
        zone_code <= cache_code;
        zone_phase <= cache_phase;
        zone_set <= cache_set;
        zone_gain <= cache_gain;
      end else if (zone_change) begin
        zone_start <= candidate_start;
        zone_increment <= candidate_increment;
        zone_code <= candidate_code;
        zone_phase <= candidate_phase;
        zone_set <= candidate_set;
        zone_gain <= candidate_gain;
      end
    end
  end

  // GROUP OUTPUTS
  // The stage after the read takes these, and they hold until the next group step, so every
  // sample of a group sees the state of its own depth.
  always_comb begin
    close_gain = 6'd0;
    for (int s = 0; s < 4; s++) begin
      slot_first[s] = open_mask[s] && (slot_tap[s] == 4'd0);
      slot_last[s] = open_mask[s] && (slot_tap[s] == 4'd15);
      if (slot_last[s]) begin
        close_gain = close_gain | slot_gain[s];
      end
    end
  end

  assign slot_open = open_mask;
  assign slot_continue = open_mask & ~slot_last;

  // SCHEDULE MEMORY ARBITRATION
  // The candidate fetch comes first, then the entry 0 refresh, then SPI. After its completion
  // an SPI access must see mem_req low at one clock edge before the next one is taken.
  logic spi_wanted;
  logic issue_fetch;
  logic issue_refresh;
  logic issue_spi;
  logic spi_done;

  always_comb begin
    spi_wanted = (access_state == ACCESS_IDLE) && mem_req && (mem_region == 2'd1);
    issue_fetch = fetch_request;
    issue_refresh = !fetch_request && refresh_pending;
    issue_spi = !fetch_request && !refresh_pending && spi_wanted;
    spi_done = read_valid[2] && (read_owner[2] == OWNER_SPI);
  end

  // The macro's inputs are cleared at clock edges, never by the reset itself. The unit's reset
  // asserts and releases at clock edges too, so at every edge these registers and the state
  // that decides them take the reset together, and a write is made whole or not at all.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      ram_addr <= 8'd0;
    end else begin
      ram_men <= issue_fetch || issue_refresh || issue_spi;
      ram_wen <= issue_spi && mem_write;
      ram_ren <= issue_fetch || issue_refresh || (issue_spi && !mem_write);
      if (issue_fetch) begin
        ram_addr <= fetch_index;
      end else if (issue_refresh) begin
        ram_addr <= 8'd0;
      end else if (issue_spi) begin
        ram_addr <= mem_addr;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
      read_owner <= '0;
      access_state <= ACCESS_IDLE;
    end else begin
      read_valid <= {read_valid[1:0], issue_fetch || issue_refresh || issue_spi};
      read_owner[0] <= issue_fetch ? OWNER_CANDIDATE : (issue_refresh ? OWNER_CACHE : OWNER_SPI);
      read_owner[1] <= read_owner[0];
      read_owner[2] <= read_owner[1];

      case (access_state)
        ACCESS_IDLE: begin
          if (issue_spi) begin
            access_state <= ACCESS_BUSY;
          end
        end
        ACCESS_BUSY: begin
          if (spi_done) begin
            access_state <= mem_req ? ACCESS_RELEASE : ACCESS_IDLE;
          end
        end
        default: begin
          if (!mem_req) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Registered next to the macro with nothing in front, since its output comes late in the cycle.
  always_ff @(posedge clk) begin
    read_data <= ram_dout;
  end

  assign schedule_done = spi_done;
  assign schedule_rdata = read_data;

  // CANDIDATE AND CACHE LOADS
  logic candidate_arrives;
  logic cache_arrives;
  logic spi_writes_entry0;

  assign candidate_arrives = read_valid[2] && (read_owner[2] == OWNER_CANDIDATE);
  assign cache_arrives = read_valid[2] && (read_owner[2] == OWNER_CACHE);
  assign spi_writes_entry0 = issue_spi && mem_write && (mem_addr == 8'd0);

  // A candidate with an invalid code, or one that starts no later than the running zone, is turned away on arrival.
  assign candidate_bad = candidate_arrives && ((read_data[15:13] > 3'd4) || (read_data[63:48] <= zone_start));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      fetch_request <= 1'b0;
      fetch_busy <= 1'b0;
      fetch_index <= 8'd0;
      cache_valid <= 1'b0;
      refresh_pending <= 1'b1;
    end else begin
      if (group_start && (head_event || zone_change)) begin
        candidate_valid <= 1'b0;
        fetch_request <= candidate_exists && window_opens;
        fetch_busy <= candidate_exists && window_opens;
        fetch_index <= candidate_next[7:0];
      end else if (group_start && zone_reject) begin
        candidate_valid <= 1'b0;
      end else begin
        if (issue_fetch) begin
          fetch_request <= 1'b0;
        end
        if (candidate_arrives) begin
          candidate_valid <= !candidate_bad;
          fetch_busy <= 1'b0;
        end
      end

      if (spi_writes_entry0) begin
        refresh_pending <= 1'b1;
      end else if (issue_refresh) begin
        refresh_pending <= 1'b0;
      end
      if (cache_arrives && !refresh_pending) begin
        cache_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_arrives) begin
      candidate_start <= read_data[63:48];
      candidate_increment <= read_data[47:16];
      candidate_code <= read_data[15:13];
      candidate_phase <= read_data[12:7];
      candidate_set <= read_data[6];
      candidate_gain <= read_data[5:0];
    end
    if (cache_arrives) begin
      cache_increment <= read_data[47:16];
      cache_code <= read_data[15:13];
      cache_phase <= read_data[12:7];
      cache_set <= read_data[6];
      cache_gain <= read_data[5:0];
    end
  end

  // MEMORY
  sram_sp_256x64 u_schedule_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (ram_men),
    .wen       (ram_wen),
    .ren       (ram_ren),
    .addr      (ram_addr),
    .din       (mem_wdata),
    .dout      (ram_dout)
  );

endmodule
