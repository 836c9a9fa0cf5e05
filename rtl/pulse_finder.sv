// Peak, first threshold crossing and time over threshold, accumulated over the beats of a hit.
module pulse_finder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             filtered_valid,
  input  logic             filtered_first,
  input  logic             filtered_end,
  input  logic             filtered_good,
  input  logic [1:0]       filtered_index,
  input  logic             filtered_saturated,
  input  logic [3:0][15:0] filtered_y,
  input  logic [3:0]       filtered_above,
  input  logic [9:0]       filtered_threshold,
  output logic             pulse_done,        // the hit's last beat has been taken in
  output logic             pulse_good,
  output logic             pulse_found,
  output logic [3:0]       pulse_crossing,    // first sample at or above the threshold
  output logic [14:0]      pulse_numerator,   // threshold minus the sample before the crossing
  output logic [14:0]      pulse_denominator, // rise across the crossing
  output logic [9:0]       pulse_peak,
  output logic [4:0]       pulse_over,        // time over threshold
  output logic             pulse_saturated
);

  logic [3:0][9:0]   limited;
  logic [3:0]        too_high;
  logic [9:0]        pair_low;
  logic [9:0]        pair_high;
  logic [9:0]        running_peak;
  logic [9:0]        next_peak;
  logic [15:0]       last_y;         // y[4b - 1] for a crossing at the start of a beat
  logic              found_before;
  logic [1:0]        first_above;
  logic [15:0]       before_crossing;
  logic [15:0]       at_crossing;
  logic [14:0]       numerator;
  logic [14:0]       denominator;
  logic [2:0]        above_count;

  // PER SAMPLE

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      too_high[i] = !filtered_y[i][15] && (filtered_y[i][14:10] != 5'd0);
      if (filtered_y[i][15]) begin
        limited[i] = 10'd0;
      end else if (too_high[i]) begin
        limited[i] = 10'd1023;
      end else begin
        limited[i] = filtered_y[i][9:0];
      end
    end
  end

  // PEAK

  // Two levels of compares: the pairs, then both pairs against the running peak at once
  assign pair_low     = (limited[1] > limited[0]) ? limited[1] : limited[0];
  assign pair_high    = (limited[3] > limited[2]) ? limited[3] : limited[2];
  assign running_peak = filtered_first ? 10'd0 : pulse_peak;

  always_comb begin
    if (pair_low >= pair_high && pair_low >= running_peak) begin
      next_peak = pair_low;
    end else if (pair_high >= running_peak) begin
      next_peak = pair_high;
    end else begin
      next_peak = running_peak;
    end
  end

  // FIRST CROSSING

  always_comb begin
    first_above = 2'd3;
    for (int i = 2; i >= 0; i--) begin
      if (filtered_above[i]) begin
        first_above = 2'(i);
      end
    end
  end

  assign found_before    = pulse_found && !filtered_first;
  assign at_crossing     = filtered_y[first_above];
  assign before_crossing = (first_above == 2'd0) ? last_y : filtered_y[first_above - 2'd1];
  // Both are positive and below 2^15 because y[c-1] < T <= y[c] and |y| < 2^14
  assign numerator       = 15'({6'b0, filtered_threshold} - before_crossing);
  assign denominator     = 15'(at_crossing - before_crossing);

  always_comb begin
    above_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      above_count = above_count + 3'(filtered_above[i]);
    end
  end

  // HIT STATE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_done <= 1'b0;
    end else begin
      pulse_done <= filtered_valid && filtered_end;
    end
  end

  always_ff @(posedge clk) begin
    if (filtered_valid) begin
      pulse_good      <= filtered_good;
      last_y          <= filtered_y[3];
      pulse_peak      <= next_peak;
      pulse_saturated <= (pulse_saturated && !filtered_first) || filtered_saturated || (too_high != 4'd0);
      pulse_over      <= (filtered_first ? 5'd0 : pulse_over) + 5'(above_count);

      if (!found_before) begin
        pulse_found <= (filtered_above != 4'd0);
        if (filtered_above != 4'd0) begin
          pulse_crossing    <= {filtered_index, first_above};
          pulse_numerator   <= numerator;
          pulse_denominator <= denominator;
        end
      end
    end
  end

endmodule
