// Sample bus input register, beat counting and framing.
module quadrant_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        sample_ready,
  input  logic [31:0] sample_data,
  input  logic [5:0]  sample_pixel,
  input  logic [11:0] sample_bunch,
  input  logic        sample_last,
  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic [5:0]  beat_pixel,
  output logic        beat_first,
  output logic        beat_end,      // last beat of a hit, well framed or not
  output logic        beat_good,     // fourth beat with sample_last
  output logic [1:0]  beat_index,
  output logic [5:0]  hit_pixel,     // held from the last good beat
  output logic [11:0] hit_bunch
);

  logic        last;
  logic [11:0] bunch;
  logic [2:0]  beat_count;           // beats of the current hit before this one

  // INPUT REGISTER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= sample_valid && sample_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data  <= sample_data;
    beat_pixel <= sample_pixel;
    bunch      <= sample_bunch;
    last       <= sample_last;
  end

  // FRAMING

  assign beat_first = (beat_count == 3'd0);
  assign beat_end   = last || (beat_count == 3'd4);
  assign beat_good  = last && (beat_count == 3'd3);
  assign beat_index = beat_count[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 3'd0;
    end else if (beat_valid) begin
      beat_count <= beat_end ? 3'd0 : beat_count + 3'd1;
    end
  end

  // HIT ADDRESS AND BUNCH

  always_ff @(posedge clk) begin
    if (beat_valid && beat_good) begin
      hit_pixel <= beat_pixel;
      hit_bunch <= bunch;
    end
  end

endmodule
