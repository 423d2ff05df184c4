// Gain, rounding and saturation of closed windows, and the row and event outputs.
module output_stage (
  input  logic        clk,
  input  logic        rst_n,

  // stage 8 closed window
  input  logic        result_valid,
  input  logic [1:0]  result_line,
  input  logic [39:0] result_i,
  input  logic [39:0] result_q,
  input  logic [5:0]  result_gain,
  input  logic        result_end,
  input  logic        result_aborted,
  input  logic        result_start,

  // rows and events to the framer
  output logic        row_write,
  output logic [1:0]  row_line,
  output logic [31:0] row_data,
  output logic        event_start,
  output logic        event_end,
  output logic        event_aborted
);

  // STAGE 9: GAIN, ROUNDING AND SHIFT
  logic               scaled_valid;
  logic [1:0]         scaled_line;
  logic               scaled_end;
  logic               scaled_aborted;
  logic               scaled_start;
  logic signed [26:0] scaled_i;
  logic signed [26:0] scaled_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_line <= 2'd0;
      scaled_end <= 1'b0;
      scaled_aborted <= 1'b0;
      scaled_start <= 1'b0;
    end else begin
      scaled_valid <= result_valid;
      scaled_line <= result_line;
      scaled_end <= result_end;
      scaled_aborted <= result_aborted;
      scaled_start <= result_start;
    end
  end

  always_ff @(posedge clk) begin
    scaled_i <= 27'(($signed(result_i) * $signed({1'b0, result_gain}) + 47'sd524288) >>> 20);
    scaled_q <= 27'(($signed(result_q) * $signed({1'b0, result_gain}) + 47'sd524288) >>> 20);
  end

  // STAGE 10: SATURATION
  logic [15:0] saturated_i;
  logic [15:0] saturated_q;

  always_comb begin
    if (scaled_i > 27'sd32767) begin
      saturated_i = 16'h7FFF;
    end else if (scaled_i < -27'sd32768) begin
      saturated_i = 16'h8000;
    end else begin
      saturated_i = scaled_i[15:0];
    end
    if (scaled_q > 27'sd32767) begin
      saturated_q = 16'h7FFF;
    end else if (scaled_q < -27'sd32768) begin
      saturated_q = 16'h8000;
    end else begin
      saturated_q = scaled_q[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write <= 1'b0;
      row_line <= 2'd0;
      row_data <= 32'd0;
      event_start <= 1'b0;
      event_end <= 1'b0;
      event_aborted <= 1'b0;
    end else begin
      row_write <= scaled_valid;
      row_line <= scaled_line;
      if (scaled_valid) begin
        row_data <= {saturated_i, saturated_q};
      end
      event_start <= scaled_start;
      event_end <= scaled_end;
      event_aborted <= scaled_end && scaled_aborted;
    end
  end

endmodule
