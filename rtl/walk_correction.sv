// Time-walk correction of merged hits by a cubic in the peak amplitude.
module walk_correction (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  pileup_tot,
  input  logic        merge_valid,
  input  logic [11:0] merge_bunch,
  input  logic [7:0]  merge_pixel,
  input  logic [9:0]  merge_time,
  input  logic [9:0]  merge_peak,
  input  logic [4:0]  merge_tot,
  input  logic        merge_saturated,
  input  logic [31:0] low_coef,        // {w1, w0}, registered at edge 11
  input  logic [31:0] high_coef,       // {w3, w2}
  output logic        lookup_valid,    // edge 13, for the slot lookup
  output logic [11:0] lookup_bunch,
  output logic        hit_valid,       // edge 14
  output logic [11:0] hit_bunch,
  output logic [7:0]  hit_pixel,
  output logic [10:0] hit_time,
  output logic [9:0]  hit_peak,
  output logic        hit_flag
);

  // STAGE REGISTERS
  logic [14:10]       valid;
  logic [11:0]        bunch [10:14];
  logic [7:0]         pixel [10:14];
  logic [9:0]         crossing [10:12];
  logic [9:0]         peak [10:14];
  logic               flag [10:14];
  logic signed [15:0] w1_q;
  logic signed [15:0] w0_q;
  logic signed [16:0] difference_q;    // crossing time minus w0
  logic signed [15:0] p1_q;
  logic signed [15:0] p2_q;

  // HORNER STEPS
  logic signed [27:0] product1;
  logic signed [27:0] product2;
  logic signed [27:0] product3;
  logic signed [17:0] sum1;
  logic signed [17:0] sum2;
  logic signed [17:0] corrected;
  logic signed [15:0] p1_next;
  logic signed [15:0] p2_next;
  logic [10:0]        time_next;

  // Adding w << 10 before the shift equals adding w after it, because the
  // low ten bits of w << 10 are zero. It keeps the adder inside the multiplier.
  always_comb begin
    product1 = $signed(high_coef[31:16]) * $signed({1'b0, peak[11]}) + $signed({{2{high_coef[15]}}, high_coef[15:0], 10'd0});
    sum1 = 18'(product1 >>> 10);
    p1_next = sum1[15:0];
    if (sum1 > 18'sd32767) begin
      p1_next = 16'sh7FFF;
    end else if (sum1 < -18'sd32768) begin
      p1_next = 16'sh8000;
    end
  end

  always_comb begin
    product2 = p1_q * $signed({1'b0, peak[12]}) + $signed({{2{w1_q[15]}}, w1_q, 10'd0});
    sum2 = 18'(product2 >>> 10);
    p2_next = sum2[15:0];
    if (sum2 > 18'sd32767) begin
      p2_next = 16'sh7FFF;
    end else if (sum2 < -18'sd32768) begin
      p2_next = 16'sh8000;
    end
  end

  // The last step forms t - w0 - floor(p2 * A / 1024) as the single floor of
  // (1024 * (t - w0) + 1023 - p2 * A) / 1024, so the subtraction stays inside
  // the multiplier as well. Its limit to 16 bits is left out, because a sum
  // beyond that range limits the corrected time to 0 or 2047 in any case.
  always_comb begin
    product3 = $signed({difference_q[16], difference_q, 10'h3FF}) - p2_q * $signed({1'b0, peak[13]});
    corrected = 18'(product3 >>> 10);
    time_next = corrected[10:0];
    if (corrected < 0) begin
      time_next = '0;
    end else if (corrected > 18'sd2047) begin
      time_next = 11'd2047;
    end
  end

  // PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[13:10], merge_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      bunch[10] <= merge_bunch;
      pixel[10] <= merge_pixel;
      crossing[10] <= merge_time;
      peak[10] <= merge_peak;
      flag[10] <= merge_saturated || merge_tot > pileup_tot;
    end
    for (int stage = 11; stage <= 14; stage++) begin
      if (valid[stage-1]) begin
        bunch[stage] <= bunch[stage-1];
        pixel[stage] <= pixel[stage-1];
        peak[stage] <= peak[stage-1];
        flag[stage] <= flag[stage-1];
      end
    end
    for (int stage = 11; stage <= 12; stage++) begin
      if (valid[stage-1]) begin
        crossing[stage] <= crossing[stage-1];
      end
    end
    if (valid[11]) begin
      w1_q <= $signed(low_coef[31:16]);
      w0_q <= $signed(low_coef[15:0]);
      p1_q <= p1_next;
    end
    if (valid[12]) begin
      difference_q <= $signed({7'd0, crossing[12]}) - w0_q;
      p2_q <= p2_next;
    end
    if (valid[13]) begin
      hit_time <= time_next;
    end
  end

  assign lookup_valid = valid[13];
  assign lookup_bunch = bunch[13];
  assign hit_valid = valid[14];
  assign hit_bunch = bunch[14];
  assign hit_pixel = pixel[14];
  assign hit_peak = peak[14];
  assign hit_flag = flag[14];

endmodule
