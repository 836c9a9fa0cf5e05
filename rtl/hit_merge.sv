// Round-robin merge of the four partition hit streams into one.
module hit_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       head_valid,
  input  logic [3:0][43:0] head_data,
  output logic [3:0]       head_taken,
  output logic             next_valid,      // merge_valid after the coming edge
  output logic [7:0]       next_pixel,
  output logic             merge_valid,
  output logic [11:0]      merge_bunch,
  output logic [7:0]       merge_pixel,     // global {row[3:0], quadrant[1:0], column[1:0]}
  output logic [9:0]       merge_time,
  output logic [9:0]       merge_peak,
  output logic [4:0]       merge_tot,
  output logic             merge_saturated
);

  logic [1:0]  last_grant;
  logic [1:0]  grant_index;
  logic [43:0] granted;

  // ROUND-ROBIN ARBITER
  always_comb begin
    next_valid = 1'b0;
    grant_index = last_grant;
    for (int offset = 4; offset >= 1; offset--) begin
      if (head_valid[2'(last_grant + 2'(offset))]) begin
        next_valid = 1'b1;
        grant_index = 2'(last_grant + 2'(offset));
      end
    end
    head_taken = '0;
    head_taken[grant_index] = next_valid;
    granted = head_data[grant_index];
    next_pixel = {granted[31:28], grant_index, granted[27:26]};
  end

  // MERGE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= next_valid;
      if (next_valid) begin
        last_grant <= grant_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid) begin
      merge_bunch <= granted[43:32];
      merge_pixel <= next_pixel;
      merge_time <= granted[25:16];
      merge_peak <= granted[15:6];
      merge_tot <= granted[5:1];
      merge_saturated <= granted[0];
    end
  end

endmodule
