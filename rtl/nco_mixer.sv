// Phase accumulators, sine and cosine lookup and the complex mixer.
module nco_mixer #(
  parameter int ISSUE_PHASES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][31:0] start_phase,

  // stage 0 sample and marks
  input  logic             sample_valid,
  input  logic [1:0]       sample_line,
  input  logic [13:0]      sample_value,
  input  logic             sample_depth_zero,
  input  logic [ISSUE_PHASES-1:0] sample_issue_select,
  input  logic             sample_end,
  input  logic             sample_aborted,
  input  logic             sample_start,

  // state of the sample's group, taken in stage 1
  input  logic [31:0]      zone_increment,
  input  logic [3:0]       slot_open,
  input  logic [3:0]       slot_first,
  input  logic [3:0]       slot_last,
  input  logic [5:0]       close_gain,
  input  logic             group_parity,

  // stage 4 mixed sample
  output logic             mix_valid,
  output logic [1:0]       mix_line,
  output logic [17:0]      mix_i,
  output logic [17:0]      mix_q,
  output logic [ISSUE_PHASES-1:0] mix_issue_select,
  output logic             mix_parity,
  output logic [3:0]       mix_open,
  output logic [3:0]       mix_first,
  output logic [3:0]       mix_last,
  output logic [5:0]       mix_gain,
  output logic             mix_end,
  output logic             mix_aborted,
  output logic             mix_start
);

  // SIDEBAND, STAGES 1 TO 3
  logic [3:1]       valid;
  logic [3:1][1:0]  line;
  logic [3:1][ISSUE_PHASES-1:0] issue_select;
  logic [3:1]       parity;
  logic [3:1][3:0]  open;
  logic [3:1][3:0]  first;
  logic [3:1][3:0]  last;
  logic [3:1][5:0]  gain;
  logic [3:1]       mark_end;
  logic [3:1]       mark_aborted;
  logic [3:1]       mark_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      line <= '0;
      issue_select <= '0;
      parity <= '0;
      open <= '0;
      first <= '0;
      last <= '0;
      mark_end <= '0;
      mark_aborted <= '0;
      mark_start <= '0;
      mix_valid <= 1'b0;
      mix_line <= 2'd0;
      mix_issue_select <= '0;
      mix_parity <= 1'b0;
      mix_open <= 4'd0;
      mix_first <= 4'd0;
      mix_last <= 4'd0;
      mix_end <= 1'b0;
      mix_aborted <= 1'b0;
      mix_start <= 1'b0;
    end else begin
      valid[1] <= sample_valid;
      line[1] <= sample_line;
      issue_select[1] <= sample_issue_select;
      parity[1] <= group_parity;
      open[1] <= slot_open;
      first[1] <= slot_first;
      last[1] <= slot_last;
      mark_end[1] <= sample_end;
      mark_aborted[1] <= sample_aborted;
      mark_start[1] <= sample_start;
      for (int stage = 2; stage <= 3; stage++) begin
        valid[stage] <= valid[stage - 1];
        line[stage] <= line[stage - 1];
        issue_select[stage] <= issue_select[stage - 1];
        parity[stage] <= parity[stage - 1];
        open[stage] <= open[stage - 1];
        first[stage] <= first[stage - 1];
        last[stage] <= last[stage - 1];
        mark_end[stage] <= mark_end[stage - 1];
        mark_aborted[stage] <= mark_aborted[stage - 1];
        mark_start[stage] <= mark_start[stage - 1];
      end
      mix_valid <= valid[3];
      mix_line <= line[3];
      mix_issue_select <= issue_select[3];
      mix_parity <= parity[3];
      mix_open <= open[3];
      mix_first <= first[3];
      mix_last <= last[3];
      mix_end <= mark_end[3];
      mix_aborted <= mark_aborted[3];
      mix_start <= mark_start[3];
    end
  end

  always_ff @(posedge clk) begin
    gain[1] <= close_gain;
    gain[2] <= gain[1];
    gain[3] <= gain[2];
    mix_gain <= gain[3];
  end

  // STAGE 1: PHASE ACCUMULATORS
  // At depth 0 a line loads its start phase; later depths add the increment of their zone first.
  logic [3:0][31:0] phase;
  logic [31:0]      phase_next;
  logic [9:0]       theta;
  logic [13:0]      value_1;

  assign phase_next = sample_depth_zero ? start_phase[sample_line] : phase[sample_line] + zone_increment;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      phase[sample_line] <= phase_next;
    end
    theta <= phase_next[31:22];
    value_1 <= sample_value;
  end

  // STAGE 2: QUARTER-WAVE TABLES
  // The sine table answers for sin, the cosine table for cos = sin(theta + 256). The mixer needs
  // -sin, so its sign is turned here.
  logic [1:0]         quadrant;
  logic [7:0]         sine_index;
  logic [7:0]         cosine_index;
  logic [14:0]        sine_magnitude;
  logic [14:0]        cosine_magnitude;
  logic signed [15:0] cosine;
  logic signed [15:0] minus_sine;
  logic [13:0]        value_2;

  assign quadrant = theta[9:8];
  assign sine_index = quadrant[0] ? ~theta[7:0] : theta[7:0];
  assign cosine_index = quadrant[0] ? theta[7:0] : ~theta[7:0];

  sine_table u_sine_table (
    .index (sine_index),
    .value (sine_magnitude)
  );

  sine_table u_cosine_table (
    .index (cosine_index),
    .value (cosine_magnitude)
  );

  always_ff @(posedge clk) begin
    if (quadrant[1] ^ quadrant[0]) begin
      cosine <= -$signed({1'b0, cosine_magnitude});
    end else begin
      cosine <= $signed({1'b0, cosine_magnitude});
    end
    if (quadrant[1]) begin
      minus_sine <= $signed({1'b0, sine_magnitude});
    end else begin
      minus_sine <= -$signed({1'b0, sine_magnitude});
    end
    value_2 <= value_1;
  end

  // STAGE 3: MIXER PARTIAL PRODUCTS
  // Each 14 x 16 product is split on the table value into a signed high byte and an unsigned
  // low byte, so that each stage holds one 14 x 8 multiply or one add.
  logic signed [13:0] sample_signed;
  logic signed [21:0] i_high;
  logic signed [22:0] i_low;
  logic signed [21:0] q_high;
  logic signed [22:0] q_low;

  assign sample_signed = $signed(value_2);

  always_ff @(posedge clk) begin
    i_high <= sample_signed * $signed(cosine[15:8]);
    i_low <= sample_signed * $signed({1'b0, cosine[7:0]});
    q_high <= sample_signed * $signed(minus_sine[15:8]);
    q_low <= sample_signed * $signed({1'b0, minus_sine[7:0]});
  end

  // STAGE 4: SUM AND ROUND TO 18 BITS
  always_ff @(posedge clk) begin
    mix_i <= 18'(((31'(i_high) <<< 8) + 31'(i_low) + 31'sd1024) >>> 11);
    mix_q <= 18'(((31'(q_high) <<< 8) + 31'(q_low) + 31'sd1024) >>> 11);
  end

endmodule
