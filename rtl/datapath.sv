// Demodulator datapath from the input FIFO to the frame buffer rows.
module datapath #(
  parameter int N_COLUMNS = 6
) (
  input  logic [3:0]  clk_group,
  input  logic        rst_n,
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
  input  logic [31:0] start_phase [4],
  output logic        abort_pulse,
  output logic        zone_reject_pulse,
  output logic        event_pulse,

  // SPI memory access
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [1:0]  mem_region,
  input  logic [7:0]  mem_addr,
  input  logic [63:0] mem_wdata,
  output logic        mem_done,
  output logic [63:0] mem_rdata,

  // rows and events to the framer
  output logic        row_write,
  output logic [1:0]  row_line,
  output logic [31:0] row_data,
  output logic        event_start,
  output logic        event_end,
  output logic        event_aborted
);

  // PARAMETER CHECK
  // Five columns would spread a sample over three issue cycles and break the fixed latency.
  if (N_COLUMNS < 6 || N_COLUMNS > 8) begin : g_columns_out_of_range
    n_columns_must_be_6_to_8 u_parameter_error ();
  end

  // Issue phases of the column schedule, as the scheduler and the MAC array count them.
  localparam int SPILL = 8 - N_COLUMNS;
  localparam int ISSUE_PHASES = (SPILL <= 0) ? 1 : (2 * N_COLUMNS - 8) / SPILL + 2;

  // STAGE 0 AND GROUP STATE
  logic        reading_enabled;
  logic        sample_read;
  logic [1:0]  sample_read_line;
  logic        sample_valid;
  logic [1:0]  sample_line;
  logic [13:0] sample_value;
  logic        sample_depth_zero;
  logic [ISSUE_PHASES-1:0] sample_issue_select;
  logic        sample_end;
  logic        sample_aborted;
  logic        sample_start;
  logic [31:0] zone_increment;
  logic [3:0]  slot_open;
  logic [3:0]  slot_first;
  logic [3:0]  slot_last;
  logic [5:0]  close_gain;
  logic        group_parity;
  logic        group_stepped;
  logic        opening_valid;
  logic [1:0]  opening_slot;
  logic        opening_set;
  logic [5:0]  opening_phase;
  logic [3:0]  slot_continue;
  logic        memory_hold;
  logic        schedule_done;
  logic [63:0] schedule_rdata;

  zone_scheduler #(
    .N_COLUMNS (N_COLUMNS)
  ) u_zone_scheduler (
    .clk                (clk_group[0]),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .fifo_group_ready   (fifo_group_ready),
    .fifo_kind          (fifo_kind),
    .fifo_data          (fifo_data),
    .fifo_not_empty     (fifo_not_empty),
    .fifo_pop           (fifo_pop),
    .input_reset        (input_reset),
    .zones              (zones),
    .memory_hold        (memory_hold),
    .abort_pulse        (abort_pulse),
    .zone_reject_pulse  (zone_reject_pulse),
    .event_pulse        (event_pulse),
    .mem_req            (mem_req),
    .mem_write          (mem_write),
    .mem_region         (mem_region),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .schedule_done      (schedule_done),
    .schedule_rdata     (schedule_rdata),
    .reading_enabled    (reading_enabled),
    .sample_read        (sample_read),
    .sample_read_line   (sample_read_line),
    .sample_valid       (sample_valid),
    .sample_line        (sample_line),
    .sample_value       (sample_value),
    .sample_depth_zero  (sample_depth_zero),
    .sample_issue_select (sample_issue_select),
    .sample_end         (sample_end),
    .sample_aborted     (sample_aborted),
    .sample_start       (sample_start),
    .zone_increment     (zone_increment),
    .slot_open          (slot_open),
    .slot_first         (slot_first),
    .slot_last          (slot_last),
    .close_gain         (close_gain),
    .group_parity       (group_parity),
    .group_stepped      (group_stepped),
    .opening_valid      (opening_valid),
    .opening_slot       (opening_slot),
    .opening_set        (opening_set),
    .opening_phase      (opening_phase),
    .slot_continue      (slot_continue)
  );

  // NCO AND MIXER
  logic [3:0][31:0] start_phase_packed;
  logic             mix_valid;
  logic [1:0]       mix_line;
  logic [17:0]      mix_i;
  logic [17:0]      mix_q;
  logic [ISSUE_PHASES-1:0] mix_issue_select;
  logic             mix_parity;
  logic [3:0]       mix_open;
  logic [3:0]       mix_first;
  logic [3:0]       mix_last;
  logic [5:0]       mix_gain;
  logic             mix_end;
  logic             mix_aborted;
  logic             mix_start;

  always_comb begin
    for (int line = 0; line < 4; line++) begin
      start_phase_packed[line] = start_phase[line];
    end
  end

  nco_mixer #(
    .ISSUE_PHASES (ISSUE_PHASES)
  ) u_nco_mixer (
    .clk                (clk_group[1]),
    .rst_n              (rst_n),
    .start_phase        (start_phase_packed),
    .sample_valid       (sample_valid),
    .sample_line        (sample_line),
    .sample_value       (sample_value),
    .sample_depth_zero  (sample_depth_zero),
    .sample_issue_select (sample_issue_select),
    .sample_end         (sample_end),
    .sample_aborted     (sample_aborted),
    .sample_start       (sample_start),
    .zone_increment     (zone_increment),
    .slot_open          (slot_open),
    .slot_first         (slot_first),
    .slot_last          (slot_last),
    .close_gain         (close_gain),
    .group_parity       (group_parity),
    .mix_valid          (mix_valid),
    .mix_line           (mix_line),
    .mix_i              (mix_i),
    .mix_q              (mix_q),
    .mix_issue_select   (mix_issue_select),
    .mix_parity         (mix_parity),
    .mix_open           (mix_open),
    .mix_first          (mix_first),
    .mix_last           (mix_last),
    .mix_gain           (mix_gain),
    .mix_end            (mix_end),
    .mix_aborted        (mix_aborted),
    .mix_start          (mix_start)
  );

  // COEFFICIENT FETCH
  logic                  coef_done;
  logic [63:0]           coef_rdata;
  logic [1:0][3:0][15:0] coefficients;

  coef_fetch u_coef_fetch (
    .clk            (clk_group[1]),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .group_stepped  (group_stepped),
    .group_parity   (group_parity),
    .opening_valid  (opening_valid),
    .opening_slot   (opening_slot),
    .opening_set    (opening_set),
    .opening_phase  (opening_phase),
    .slot_continue  (slot_continue),
    .mem_req        (mem_req),
    .mem_write      (mem_write),
    .mem_region     (mem_region),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .coef_done      (coef_done),
    .coef_rdata     (coef_rdata),
    .memory_hold    (memory_hold),
    .coefficients   (coefficients)
  );

  // MAC ARRAY
  logic        accumulate_valid;
  logic [1:0]  accumulate_line;
  logic        result_valid;
  logic [1:0]  result_line;
  logic [39:0] result_i;
  logic [39:0] result_q;
  logic [5:0]  result_gain;
  logic        result_end;
  logic        result_aborted;
  logic        result_start;

  mac_array #(
    .N_COLUMNS (N_COLUMNS)
  ) u_mac_array (
    .clk              (clk_group[2]),
    .rst_n            (rst_n),
    .mix_valid        (mix_valid),
    .mix_line         (mix_line),
    .mix_i            (mix_i),
    .mix_q            (mix_q),
    .mix_issue_select (mix_issue_select),
    .mix_parity       (mix_parity),
    .mix_open         (mix_open),
    .mix_first        (mix_first),
    .mix_last         (mix_last),
    .mix_gain         (mix_gain),
    .mix_end          (mix_end),
    .mix_aborted      (mix_aborted),
    .mix_start        (mix_start),
    .coefficients     (coefficients),
    .accumulate_valid (accumulate_valid),
    .accumulate_line  (accumulate_line),
    .result_valid     (result_valid),
    .result_line      (result_line),
    .result_i         (result_i),
    .result_q         (result_q),
    .result_gain      (result_gain),
    .result_end       (result_end),
    .result_aborted   (result_aborted),
    .result_start     (result_start)
  );

  // OUTPUT STAGE
  output_stage u_output_stage (
    .clk            (clk_group[3]),
    .rst_n          (rst_n),
    .result_valid   (result_valid),
    .result_line    (result_line),
    .result_i       (result_i),
    .result_q       (result_q),
    .result_gain    (result_gain),
    .result_end     (result_end),
    .result_aborted (result_aborted),
    .result_start   (result_start),
    .row_write      (row_write),
    .row_line       (row_line),
    .row_data       (row_data),
    .event_start    (event_start),
    .event_end      (event_end),
    .event_aborted  (event_aborted)
  );

  // SPI COMPLETION
  // Only one memory works on the request, so the two answers never meet.
  assign mem_done = schedule_done || coef_done;
  assign mem_rdata = schedule_done ? schedule_rdata : (coef_done ? coef_rdata : 64'd0);

  // LATENCY
  // Every word read from the FIFO reaches the accumulators exactly eight cycles later, on its
  // own line. Reads start one cycle after reset, and every reset is longer than the pipeline.
  latency_check : assert property (@(posedge clk_group[0])
    reading_enabled && $past(sample_read, 8) |-> accumulate_valid && (accumulate_line == $past(sample_read_line, 8)));

  no_stray_accumulate : assert property (@(posedge clk_group[0])
    reading_enabled && !$past(sample_read, 8) |-> !accumulate_valid);

endmodule
