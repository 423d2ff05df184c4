// Register bank, status counters and memory access for the SPI port.
module reg_bank (
  input  logic        clk,               // clk_group[0]
  input  logic        rst_n,             // chip reset, synchronized
  input  logic        access_rst_n,      // chip reset, asserted and released at clock edges

  // SPI REQUEST CROSSING
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [1:0]  request_region,
  input  logic [7:0]  request_address,
  input  logic [63:0] request_data,
  output logic        acknowledge_toggle,
  output logic [63:0] response_data,

  // CONFIGURATION
  output logic        input_reset,
  output logic        datapath_reset,
  output logic [8:0]  zones,
  output logic [31:0] start_phase [4],
  output logic [15:0] idle_flush,

  // STATUS EVENTS
  input  logic        abort_pulse,
  input  logic        zone_reject_pulse,
  input  logic        event_pulse,
  input  logic        frame_overflow_pulse,
  input  logic        close_overflow_pulse,

  // MEMORY ACCESS
  output logic        mem_req,
  output logic        mem_write,
  output logic [1:0]  mem_region,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic        mem_done,
  input  logic [63:0] mem_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4B4C4D31;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_ZONES = 8'h02;
  localparam logic [7:0] ADDR_IDLE_FLUSH = 8'h03;
  localparam logic [7:0] ADDR_START_PHASE0 = 8'h04;
  localparam logic [7:0] ADDR_START_PHASE1 = 8'h05;
  localparam logic [7:0] ADDR_START_PHASE2 = 8'h06;
  localparam logic [7:0] ADDR_START_PHASE3 = 8'h07;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_ABORT_COUNT = 8'h09;
  localparam logic [7:0] ADDR_EVENT_COUNT = 8'h0A;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_MEMORY
  } access_state_t;

  logic          request_seen;
  logic          request_taken;
  access_state_t access_state;
  logic          op_write;
  logic [1:0]    op_region;
  logic [7:0]    op_address;
  logic [63:0]   op_data;

  logic [1:0]    control;
  logic [8:0]    zones_value;
  logic [15:0]   idle_flush_value;
  logic [31:0]   start_phase_value [4];
  logic [3:0]    status;
  logic [15:0]   abort_count;
  logic [15:0]   event_count;

  logic          register_write;
  logic [31:0]   register_value;
  logic [3:0]    status_set;
  logic [3:0]    status_clear;

  // REQUEST CROSSING
  // The holding registers of the SPI port are stable from before the toggle flips until the
  // next frame's request, so they are taken here when the synchronized toggle changes.
  // The access sequence and the control bits, which decide what reaches the memories, take
  // the reset at clock edges alone (access_rst_n).
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (access_rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  // ACCESS SEQUENCE
  always_ff @(posedge clk or negedge access_rst_n) begin
    if (!access_rst_n) begin
      access_state <= ACCESS_IDLE;
      request_taken <= 1'b0;
      acknowledge_toggle <= 1'b0;
      op_write <= 1'b0;
      op_region <= '0;
      mem_req <= 1'b0;
      response_data <= '0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (request_seen != request_taken) begin
            request_taken <= request_seen;
            op_write <= request_write;
            op_region <= request_region;
            access_state <= ACCESS_EXECUTE;
          end
        end

        // Memory requests are completed here while the datapath is held in reset, and a read
        // then returns 0.
        ACCESS_EXECUTE: begin
          if (op_region == 2'd0) begin
            if (!op_write) begin
              response_data <= {32'd0, register_value};
            end
            acknowledge_toggle <= request_taken;
            access_state <= ACCESS_IDLE;
          end else if (datapath_reset) begin
            if (!op_write) begin
              response_data <= '0;
            end
            acknowledge_toggle <= request_taken;
            access_state <= ACCESS_IDLE;
          end else begin
            mem_req <= 1'b1;
            access_state <= ACCESS_MEMORY;
          end
        end

        default: begin
          if (mem_done) begin
            mem_req <= 1'b0;
            if (!op_write) begin
              response_data <= mem_rdata;
            end
            acknowledge_toggle <= request_taken;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // The address and write data drive the memories' inputs, so they are cleared at clock edges,
  // never by the reset itself, and change only when a request is taken. The access reset clears
  // mem_req an edge before, so a write handed over before it is made with its own data.
  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      op_address <= '0;
      op_data <= '0;
    end else if ((access_state == ACCESS_IDLE) && (request_seen != request_taken)) begin
      op_address <= request_address;
      op_data <= request_data;
    end
  end

  assign mem_write = op_write;
  assign mem_region = op_region;
  assign mem_addr = op_address;
  assign mem_wdata = op_data;

  assign register_write = (access_state == ACCESS_EXECUTE) && (op_region == 2'd0) && op_write;

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge access_rst_n) begin
    if (!access_rst_n) begin
      control <= '0;
    end else if (register_write && (op_address == ADDR_CONTROL)) begin
      control <= op_data[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zones_value <= 9'd1;
      idle_flush_value <= 16'd2048;
      for (int line = 0; line < 4; line++) begin
        start_phase_value[line] <= '0;
      end
    end else if (register_write) begin
      case (op_address)
        ADDR_ZONES: zones_value <= op_data[8:0];
        ADDR_IDLE_FLUSH: idle_flush_value <= op_data[15:0];
        ADDR_START_PHASE0: start_phase_value[0] <= op_data[31:0];
        ADDR_START_PHASE1: start_phase_value[1] <= op_data[31:0];
        ADDR_START_PHASE2: start_phase_value[2] <= op_data[31:0];
        ADDR_START_PHASE3: start_phase_value[3] <= op_data[31:0];
        default: ;
      endcase
    end
  end

  assign input_reset = control[0];
  assign datapath_reset = control[1];
  assign idle_flush = idle_flush_value;
  assign start_phase = start_phase_value;

  // A count of 0 acts as 1, and counts above 256 are held to the size of the schedule.
  always_comb begin
    if (zones_value == 9'd0) begin
      zones = 9'd1;
    end else if (zones_value > 9'd256) begin
      zones = 9'd256;
    end else begin
      zones = zones_value;
    end
  end

  // STATUS AND COUNTERS
  // A set in the same cycle as its write-one-to-clear wins.
  assign status_set = {close_overflow_pulse, frame_overflow_pulse, zone_reject_pulse, abort_pulse};
  assign status_clear = (register_write && (op_address == ADDR_STATUS)) ? op_data[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      abort_count <= '0;
      event_count <= '0;
    end else if (datapath_reset) begin
      status <= '0;
      abort_count <= '0;
      event_count <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;

      if (register_write && (op_address == ADDR_ABORT_COUNT)) begin
        abort_count <= {15'd0, abort_pulse};
      end else if (abort_pulse && (abort_count != 16'hffff)) begin
        abort_count <= abort_count + 16'd1;
      end

      if (event_pulse) begin
        event_count <= event_count + 16'd1;
      end
    end
  end

  // REGISTER READ
  always_comb begin
    case (op_address)
      ADDR_ID: register_value = ID_VALUE;
      ADDR_CONTROL: register_value = {30'd0, control};
      ADDR_ZONES: register_value = {23'd0, zones_value};
      ADDR_IDLE_FLUSH: register_value = {16'd0, idle_flush_value};
      ADDR_START_PHASE0: register_value = start_phase_value[0];
      ADDR_START_PHASE1: register_value = start_phase_value[1];
      ADDR_START_PHASE2: register_value = start_phase_value[2];
      ADDR_START_PHASE3: register_value = start_phase_value[3];
      ADDR_STATUS: register_value = {28'd0, status};
      ADDR_ABORT_COUNT: register_value = {16'd0, abort_count};
      ADDR_EVENT_COUNT: register_value = {16'd0, event_count};
      default: register_value = 32'd0;
    endcase
  end

endmodule
