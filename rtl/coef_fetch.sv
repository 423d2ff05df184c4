// Coefficient memories, slot descriptors and the double-buffered tap registers.
module coef_fetch (
  input  logic                  clk,
  input  logic                  rst_n,   // asserted and released at clock edges
  input  logic                  test_mode,

  // group step from the zone scheduler
  input  logic                  group_stepped,
  input  logic                  group_parity,
  input  logic                  opening_valid,
  input  logic [1:0]            opening_slot,
  input  logic                  opening_set,
  input  logic [5:0]            opening_phase,
  input  logic [3:0]            slot_continue,

  // SPI access to the coefficient memories
  input  logic                  mem_req,
  input  logic                  mem_write,
  input  logic [1:0]            mem_region,
  input  logic [7:0]            mem_addr,
  input  logic [63:0]           mem_wdata,
  output logic                  coef_done,
  output logic [63:0]           coef_rdata,
  output logic                  memory_hold,

  // taps for the MAC array, by buffer and slot
  output logic [1:0][3:0][15:0] coefficients
);

  // SPI ACCESS STATES
  localparam logic [1:0] ACCESS_IDLE = 2'd0;
  localparam logic [1:0] ACCESS_BUSY = 2'd1;
  localparam logic [1:0] ACCESS_RELEASE = 2'd2;

  // SLOT DESCRIPTORS
  logic [3:0]      slot_set;
  logic [3:0][5:0] slot_phase;
  logic [3:0][3:0] fetch_tap;           // tap of the slot's next read

  // READS FOR THE NEXT GROUP
  logic [3:0] pending;
  logic       pending_parity;

  // MEMORY PINS AND READ TRACKING
  logic [1:0]       ram_men;
  logic [1:0]       ram_wen;
  logic [1:0]       ram_ren;
  logic [1:0][7:0]  ram_addr;
  logic [1:0][63:0] ram_dout;
  logic [1:0][63:0] read_data;          // memory output registers
  logic [2:0]       tap_valid;
  logic [2:0]       tap_set;
  logic [2:0][1:0]  tap_slot;
  logic [2:0]       tap_parity;
  logic [2:0][1:0]  tap_select;
  logic [2:0]       spi_valid;
  logic [2:0]       spi_set;
  logic [1:0]       access_state;
  logic [2:0]       wait_count;

  // DATAPATH READ
  // The opening window's first tap goes ahead of the continuing windows, whose taps may be read
  // any time before the next group needs them.
  logic       opening_read;
  logic       continue_read;
  logic [1:0] continue_slot;
  logic       read_set;
  logic [1:0] read_slot;
  logic [7:0] read_addr;
  logic [1:0] read_select;
  logic       read_parity;
  logic [3:0] read_mask;

  always_comb begin
    opening_read = group_stepped && opening_valid;
    continue_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (pending[s]) begin
        continue_slot = 2'(s);
      end
    end
    continue_read = !opening_read && (pending != 4'd0);
    if (opening_read) begin
      read_set = opening_set;
      read_slot = opening_slot;
      read_addr = {opening_phase, 2'd0};
      read_select = 2'd0;
      read_parity = group_parity;
    end else begin
      read_set = slot_set[continue_slot];
      read_slot = continue_slot;
      read_addr = {slot_phase[continue_slot], fetch_tap[continue_slot][3:2]};
      read_select = fetch_tap[continue_slot][1:0];
      read_parity = pending_parity;
    end
    read_mask = 4'd0;
    read_mask[continue_slot] = continue_read;
  end

  // Every tap of a group must be read before the next group steps, or it would land in the
  // buffer of the wrong group. The schedule guarantees it with one read per cycle at most.
  reads_in_time : assert property (@(posedge clk) group_stepped |-> ((pending & ~read_mask) == 4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
      pending_parity <= 1'b0;
    end else if (group_stepped) begin
      pending <= slot_continue;
      pending_parity <= !group_parity;
    end else begin
      pending <= pending & ~read_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (opening_read) begin
      slot_set[opening_slot] <= opening_set;
      slot_phase[opening_slot] <= opening_phase;
      fetch_tap[opening_slot] <= 4'd1;
    end else if (continue_read) begin
      fetch_tap[continue_slot] <= fetch_tap[continue_slot] + 4'd1;
    end
  end

  // MEMORY ARBITRATION
  // SPI takes a memory in any cycle that the datapath leaves it free.
  logic       spi_wanted;
  logic       spi_set_wanted;
  logic [1:0] datapath_use;
  logic       issue_spi;
  logic       spi_done;

  always_comb begin
    spi_wanted = (access_state == ACCESS_IDLE) && mem_req && mem_region[1];
    spi_set_wanted = mem_region[0];
    datapath_use[0] = (opening_read || continue_read) && !read_set;
    datapath_use[1] = (opening_read || continue_read) && read_set;
    issue_spi = spi_wanted && !datapath_use[spi_set_wanted];
    spi_done = spi_valid[2];
  end

  // The macros' inputs are cleared at clock edges, never by the reset itself. The unit's reset
  // asserts and releases at clock edges too, so at every edge these registers and the state
  // that decides them take the reset together, and a write is made whole or not at all.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_men <= 2'd0;
      ram_wen <= 2'd0;
      ram_ren <= 2'd0;
      ram_addr <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        ram_men[m] <= datapath_use[m] || (issue_spi && (spi_set_wanted == m[0]));
        ram_wen[m] <= issue_spi && (spi_set_wanted == m[0]) && mem_write;
        ram_ren[m] <= datapath_use[m] || (issue_spi && (spi_set_wanted == m[0]) && !mem_write);
        if (datapath_use[m]) begin
          ram_addr[m] <= read_addr;
        end else if (issue_spi && (spi_set_wanted == m[0])) begin
          ram_addr[m] <= mem_addr;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 3'd0;
      spi_valid <= 3'd0;
      access_state <= ACCESS_IDLE;
      wait_count <= 3'd0;
    end else begin
      tap_valid <= {tap_valid[1:0], opening_read || continue_read};
      spi_valid <= {spi_valid[1:0], issue_spi};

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

      // A waiting SPI access makes the scheduler hold back the next group for a cycle.
      if (!spi_wanted || issue_spi) begin
        wait_count <= 3'd0;
      end else if (wait_count != 3'd7) begin
        wait_count <= wait_count + 3'd1;
      end
    end
  end

  assign memory_hold = wait_count >= 3'd4;

  always_ff @(posedge clk) begin
    tap_set <= {tap_set[1:0], read_set};
    tap_slot <= {tap_slot[1:0], read_slot};
    tap_parity <= {tap_parity[1:0], read_parity};
    tap_select <= {tap_select[1:0], read_select};
    spi_set <= {spi_set[1:0], spi_set_wanted};
  end

  // Registered next to the macros with nothing in front, since their outputs come late in the cycle.
  always_ff @(posedge clk) begin
    read_data <= ram_dout;
  end

  assign coef_done = spi_done;
  assign coef_rdata = read_data[spi_set[2]];

  // TAP REGISTERS
  logic [63:0] tap_word;

  assign tap_word = read_data[tap_set[2]];

  always_ff @(posedge clk) begin
    if (tap_valid[2]) begin
      coefficients[tap_parity[2]][tap_slot[2]] <= tap_word[16 * tap_select[2] +: 16];
    end
  end

  // MEMORIES
  sram_sp_256x64 u_coef_ram0 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (ram_men[0]),
    .wen       (ram_wen[0]),
    .ren       (ram_ren[0]),
    .addr      (ram_addr[0]),
    .din       (mem_wdata),
    .dout      (ram_dout[0])
  );

  sram_sp_256x64 u_coef_ram1 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (ram_men[1]),
    .wen       (ram_wen[1]),
    .ren       (ram_ren[1]),
    .addr      (ram_addr[1]),
    .din       (mem_wdata),
    .dout      (ram_dout[1])
  );

endmodule
