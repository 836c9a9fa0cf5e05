// Interpolated crossing time by restoring division, three quotient bits per stage, and the hit record.
module crossing_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pulse_done,
  input  logic        pulse_good,
  input  logic        pulse_found,
  input  logic [3:0]  pulse_crossing,
  input  logic [14:0] pulse_numerator,
  input  logic [14:0] pulse_denominator,
  input  logic [9:0]  pulse_peak,
  input  logic [4:0]  pulse_over,
  input  logic        pulse_saturated,
  input  logic [5:0]  hit_pixel,
  input  logic [11:0] hit_bunch,
  output logic        below,            // a well-framed hit never reached the threshold
  output logic        record_valid,
  output logic [43:0] record
);

  logic        valid_5;
  logic [14:0] remainder_5;
  logic [2:0]  quotient_5;
  logic [14:0] denominator_5;
  logic [3:0]  crossing_5;
  logic [9:0]  peak_5;
  logic [4:0]  over_5;
  logic        saturated_5;
  logic [5:0]  pixel_5;
  logic [11:0] bunch_5;

  logic [14:0] partial_1;
  logic [14:0] partial_2;
  logic [14:0] partial_3;
  logic [14:0] partial_4;
  logic [14:0] partial_5;
  logic [5:0]  quotient;
  logic [9:0]  crossing_time;

  // One restoring step: the next quotient bit and the remainder that follows it.
  function automatic logic [15:0] divide_step(input logic [14:0] partial, input logic [14:0] denominator);
    logic [15:0] doubled;
    doubled = {partial, 1'b0};
    if (doubled < {1'b0, denominator}) begin
      return {1'b0, doubled[14:0]};
    end
    return {1'b1, 15'(doubled - {1'b0, denominator})};
  endfunction

  assign below = pulse_done && pulse_good && !pulse_found;

  // STAGE 5

  // N <= D always, so the remainder stays below 2^15. N = D gives 63, the limit that the record needs.
  assign {quotient[5], partial_1} = divide_step(pulse_numerator, pulse_denominator);
  assign {quotient[4], partial_2} = divide_step(partial_1, pulse_denominator);
  assign {quotient[3], partial_3} = divide_step(partial_2, pulse_denominator);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= pulse_done && pulse_good && pulse_found;
    end
  end

  always_ff @(posedge clk) begin
    remainder_5   <= partial_3;
    quotient_5    <= quotient[5:3];
    denominator_5 <= pulse_denominator;
    crossing_5    <= pulse_crossing;
    peak_5        <= pulse_peak;
    over_5        <= pulse_over;
    saturated_5   <= pulse_saturated;
    pixel_5       <= hit_pixel;
    bunch_5       <= hit_bunch;
  end

  // STAGE 6

  assign {quotient[2], partial_4} = divide_step(remainder_5, denominator_5);
  assign {quotient[1], partial_5} = divide_step(partial_4, denominator_5);
  assign quotient[0]              = ({partial_5, 1'b0} >= {1'b0, denominator_5});
  assign crossing_time            = (crossing_5 == 4'd0) ? 10'd0 : {crossing_5 - 4'd1, quotient_5, quotient[2:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= valid_5;
    end
  end

  always_ff @(posedge clk) begin
    record <= {bunch_5, pixel_5, crossing_time, peak_5, over_5, saturated_5};
  end

endmodule
