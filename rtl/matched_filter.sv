// Pedestal subtraction, matched filter and threshold compare, four samples per beat.
module matched_filter #(
  parameter int TAPS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  beat_valid,
  input  logic [31:0]           beat_data,
  input  logic                  beat_first,
  input  logic                  beat_end,
  input  logic                  beat_good,
  input  logic [1:0]            beat_index,
  input  logic [7:0]            pedestal,           // read in the cycle of the first beat
  input  logic [TAPS-1:0][7:0]  active_taps,
  input  logic [9:0]            active_threshold,
  output logic                  filtered_valid,
  output logic                  filtered_first,
  output logic                  filtered_end,
  output logic                  filtered_good,
  output logic [1:0]            filtered_index,
  output logic                  filtered_saturated, // a sample of this beat is 255
  output logic [3:0][15:0]      filtered_y,
  output logic [3:0]            filtered_above,
  output logic [9:0]            filtered_threshold
);

  localparam int HISTORY = TAPS - 1;
  localparam int WINDOW  = TAPS + 3;

  // STAGE 1

  logic                       valid_1;
  logic                       first_1;
  logic                       end_1;
  logic                       good_1;
  logic [1:0]                 index_1;
  logic                       saturated_1;
  logic [7:0]                 held_pedestal;
  logic [7:0]                 used_pedestal;
  logic [3:0][8:0]            current;
  logic [HISTORY-1:0][8:0]    history;          // oldest first
  logic [WINDOW-1:0][8:0]     window;
  logic [TAPS-1:0][7:0]       hit_taps;
  logic [9:0]                 hit_threshold;
  logic                       load_hit_set;
  logic                       hit_set_clk;
  logic                       beat_saturated;

  // STAGE 2

  logic                       valid_2;
  logic                       first_2;
  logic                       end_2;
  logic                       good_2;
  logic [1:0]                 index_2;
  logic                       saturated_2;
  logic [9:0]                 threshold_2;
  logic [3:0][TAPS-1:0][16:0] product;

  // STAGE 3

  logic [3:0][19:0]           sum;
  logic [3:0]                 above;

  // SIDEBAND

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1        <= 1'b0;
      valid_2        <= 1'b0;
      filtered_valid <= 1'b0;
    end else begin
      valid_1        <= beat_valid;
      valid_2        <= valid_1;
      filtered_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    first_1            <= beat_first;
    end_1              <= beat_end;
    good_1             <= beat_good;
    index_1            <= beat_index;
    saturated_1        <= beat_saturated;
    first_2            <= first_1;
    end_2              <= end_1;
    good_2             <= good_1;
    index_2            <= index_1;
    saturated_2        <= saturated_1;
    filtered_first     <= first_2;
    filtered_end       <= end_2;
    filtered_good      <= good_2;
    filtered_index     <= index_2;
    filtered_saturated <= saturated_2;
  end

  // PEDESTAL

  assign used_pedestal = beat_first ? pedestal : held_pedestal;

  always_comb begin
    beat_saturated = 1'b0;
    for (int i = 0; i < 4; i++) begin
      beat_saturated = beat_saturated || (beat_data[8*i +: 8] == 8'hFF);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      held_pedestal <= pedestal;
    end
  end

  // History restarts from zero with each hit
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int i = 0; i < 4; i++) begin
        current[i] <= {1'b0, beat_data[8*i +: 8]} - {1'b0, used_pedestal};
      end
      history <= beat_first ? '0 : window[WINDOW-1:4];
    end
  end

  assign window = {current, history};

  // TAP SET OF THE HIT

  // Taken from the active set at each first beat, so a commit never reaches a hit in progress.
  assign load_hit_set = beat_valid && beat_first;

  clock_gate u_hit_set_gate (
    .clk       (clk),
    .enable    (load_hit_set),
    .scan_en   (scan_en),
    .gated_clk (hit_set_clk)
  );

  always_ff @(posedge hit_set_clk) begin
    hit_taps      <= active_taps;
    hit_threshold <= active_threshold;
  end

  // PRODUCTS

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < TAPS; k++) begin
        product[i][k] <= 17'($signed(hit_taps[k]) * $signed(window[HISTORY + i - k]));
      end
    end
  end

  // The threshold follows the first beat of each hit down the pipeline
  always_ff @(posedge clk) begin
    if (valid_1 && first_1) begin
      threshold_2 <= hit_threshold;
    end
    if (valid_2 && first_2) begin
      filtered_threshold <= threshold_2;
    end
  end

  // SUMS AND COMPARE

  // y >= T is decided as sum >= 16 T, which the floor shift leaves unchanged
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sum[i] = '0;
      for (int k = 0; k < TAPS; k++) begin
        sum[i] = sum[i] + {{3{product[i][k][16]}}, product[i][k]};
      end
      above[i] = ($signed(sum[i]) >= $signed({6'b0, threshold_2, 4'b0}));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      filtered_y[i] <= sum[i][19:4];
    end
    filtered_above <= above;
  end

endmodule
