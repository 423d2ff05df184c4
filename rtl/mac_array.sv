// MAC columns, product realignment and the eight accumulation lanes.
module mac_array #(
  parameter int N_COLUMNS = 6,
  localparam int SPILL = 8 - N_COLUMNS,
  localparam int ISSUE_PHASES = (SPILL <= 0) ? 1 : (2 * N_COLUMNS - 8) / SPILL + 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // stage 4 mixed sample
  input  logic                  mix_valid,
  input  logic [1:0]            mix_line,
  input  logic [17:0]           mix_i,
  input  logic [17:0]           mix_q,
  input  logic [ISSUE_PHASES-1:0] mix_issue_select,
  input  logic                  mix_parity,
  input  logic [3:0]            mix_open,
  input  logic [3:0]            mix_first,
  input  logic [3:0]            mix_last,
  input  logic [5:0]            mix_gain,
  input  logic                  mix_end,
  input  logic                  mix_aborted,
  input  logic                  mix_start,
  input  logic [1:0][3:0][15:0] coefficients,

  // sample entering the accumulators in this cycle
  output logic                  accumulate_valid,
  output logic [1:0]            accumulate_line,

  // stage 8 closed window
  output logic                  result_valid,
  output logic [1:0]            result_line,
  output logic [39:0]           result_i,
  output logic [39:0]           result_q,
  output logic [5:0]            result_gain,
  output logic                  result_end,
  output logic                  result_aborted,
  output logic                  result_start
);

  // ISSUE SCHEDULE
  // Products are numbered 2 * slot + (0 for I, 1 for Q). In issue phase k the first
  // k * SPILL columns finish the previous sample and the rest start the current one. No sample
  // is read in the last phase, whose columns all finish the previous one.
  localparam int READ_PHASES = (ISSUE_PHASES == 1) ? 1 : ISSUE_PHASES - 1;

  // PREVIOUS SAMPLE
  logic [17:0] previous_i;
  logic [17:0] previous_q;
  logic        previous_parity;

  always_ff @(posedge clk) begin
    previous_i <= mix_i;
    previous_q <= mix_q;
    previous_parity <= mix_parity;
  end

  // COLUMN OPERANDS
  // The issue phase is one-hot, so each operand is a flat AND-OR of its few possible sources.
  logic [3:0][15:0]           current_coefficient;
  logic [3:0][15:0]           previous_coefficient;
  logic [N_COLUMNS-1:0][17:0] column_mixed;
  logic [N_COLUMNS-1:0][15:0] column_coefficient;
  logic [N_COLUMNS-1:0][33:0] column_product;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      current_coefficient[s] = coefficients[mix_parity][s];
      previous_coefficient[s] = coefficients[previous_parity][s];
    end
  end

  for (genvar c = 0; c < N_COLUMNS; c++) begin : g_column
    always_comb begin
      column_mixed[c] = 18'd0;
      column_coefficient[c] = 16'd0;
      for (int phase = 0; phase < ISSUE_PHASES; phase++) begin
        if (mix_issue_select[phase]) begin
          if (c >= phase * SPILL) begin
            column_mixed[c] = column_mixed[c] | ((((c - phase * SPILL) % 2) == 1) ? mix_q : mix_i);
            column_coefficient[c] = column_coefficient[c] | current_coefficient[((c - phase * SPILL) / 2) % 4];
          end else begin
            column_mixed[c] = column_mixed[c] | ((((c + 8 - phase * SPILL) % 2) == 1) ? previous_q : previous_i);
            column_coefficient[c] = column_coefficient[c] | previous_coefficient[((c + 8 - phase * SPILL) / 2) % 4];
          end
        end
      end
    end

    mac_column u_mac_column (
      .clk         (clk),
      .mixed       (column_mixed[c]),
      .coefficient (column_coefficient[c]),
      .product     (column_product[c])
    );
  end

  // REALIGNMENT
  // Products issued in a sample's first cycle wait here one cycle for those of its second.
  logic [N_COLUMNS-1:0][33:0] realigned;

  always_ff @(posedge clk) begin
    realigned <= column_product;
  end

  // SIDEBAND, STAGES 5 TO 7
  logic [7:5]       valid;
  logic [7:5][1:0]  line;
  logic [7:5][ISSUE_PHASES-1:0] issue_select;
  logic [3:0]       line_select;        // one-hot line in stage 7
  logic [7:5][3:0]  open;
  logic [7:5][3:0]  first;
  logic [7:5][3:0]  last;
  logic [7:5][5:0]  gain;
  logic [7:5]       mark_end;
  logic [7:5]       mark_aborted;
  logic [7:5]       mark_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      line <= '0;
      issue_select <= '0;
      line_select <= 4'd0;
      open <= '0;
      first <= '0;
      last <= '0;
      mark_end <= '0;
      mark_aborted <= '0;
      mark_start <= '0;
    end else begin
      valid[5] <= mix_valid;
      line[5] <= mix_line;
      issue_select[5] <= mix_issue_select;
      open[5] <= mix_open;
      first[5] <= mix_first;
      last[5] <= mix_last;
      mark_end[5] <= mix_end;
      mark_aborted[5] <= mix_aborted;
      mark_start[5] <= mix_start;
      for (int stage = 6; stage <= 7; stage++) begin
        valid[stage] <= valid[stage - 1];
        line[stage] <= line[stage - 1];
        issue_select[stage] <= issue_select[stage - 1];
        open[stage] <= open[stage - 1];
        first[stage] <= first[stage - 1];
        last[stage] <= last[stage - 1];
        mark_end[stage] <= mark_end[stage - 1];
        mark_aborted[stage] <= mark_aborted[stage - 1];
        mark_start[stage] <= mark_start[stage - 1];
      end
      line_select <= 4'b0001 << line[6];
    end
  end

  always_ff @(posedge clk) begin
    gain[5] <= mix_gain;
    gain[6] <= gain[5];
    gain[7] <= gain[6];
  end

  assign accumulate_valid = valid[7];
  assign accumulate_line = line[7];

  // LANE INPUTS
  // Product m of the sample in stage 7 sits in column k * SPILL + m, in the realigned copy if
  // that column was issued first, otherwise in the column output itself.
  logic [7:0][33:0] lane_product;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      lane_product[m] = 34'd0;
      for (int phase = 0; phase < READ_PHASES; phase++) begin
        if (issue_select[7][phase]) begin
          if (phase * SPILL + m < N_COLUMNS) begin
            lane_product[m] = lane_product[m] | realigned[(phase * SPILL + m) % N_COLUMNS];
          end else begin
            lane_product[m] = lane_product[m] | column_product[(phase * SPILL + m) % N_COLUMNS];
          end
        end
      end
    end
  end

  // ACCUMULATORS
  // One per line and lane. A window's first tap replaces the old sum, so they need no clear.
  logic [3:0][7:0][39:0] accumulator;
  logic [7:0][39:0]      lane_total;
  logic [7:0][39:0]      lane_sum;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      lane_total[m] = 40'd0;
      for (int l = 0; l < 4; l++) begin
        if (line_select[l]) begin
          lane_total[m] = lane_total[m] | accumulator[l][m];
        end
      end
      if (first[7][m / 2]) begin
        lane_sum[m] = 40'(signed'(lane_product[m]));
      end else begin
        lane_sum[m] = lane_total[m] + 40'(signed'(lane_product[m]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      for (int m = 0; m < 8; m++) begin
        if (valid[7] && line_select[l] && open[7][m / 2]) begin
          accumulator[l][m] <= lane_sum[m];
        end
      end
    end
  end

  // STAGE 8: CLOSED WINDOW
  logic [39:0] closing_i;
  logic [39:0] closing_q;

  always_comb begin
    closing_i = 40'd0;
    closing_q = 40'd0;
    for (int s = 0; s < 4; s++) begin
      if (last[7][s]) begin
        closing_i = closing_i | lane_sum[2 * s];
        closing_q = closing_q | lane_sum[2 * s + 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_line <= 2'd0;
      result_end <= 1'b0;
      result_aborted <= 1'b0;
      result_start <= 1'b0;
    end else begin
      result_valid <= valid[7] && (last[7] != 4'd0);
      result_line <= line[7];
      result_end <= mark_end[7];
      result_aborted <= mark_aborted[7];
      result_start <= mark_start[7];
    end
  end

  always_ff @(posedge clk) begin
    result_i <= closing_i;
    result_q <= closing_q;
    result_gain <= gain[7];
  end

endmodule
