// Input register and buffer for the hit bus of one partition.
module hit_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [43:0] hit_data,
  output logic        head_valid,
  output logic [43:0] head_data,
  input  logic        head_taken
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]       entry_valid;   // contiguous from entry 0, the input register
  logic [DEPTH-1:0][43:0] entry_data;
  logic [DEPTH-1:0]       shifted_valid;
  logic [DEPTH-1:0][43:0] shifted_data;
  logic [DEPTH-1:0]       write_entry;
  logic [DEPTH-1:0]       valid_next;
  logic                   push;

  assign push = hit_valid && hit_ready;
  assign head_valid = entry_valid[0];
  assign head_data = entry_data[0];

  // SHIFT AND WRITE
  always_comb begin
    shifted_valid = entry_valid;
    shifted_data = entry_data;
    if (head_taken) begin
      shifted_valid = {1'b0, entry_valid[DEPTH-1:1]};
      for (int i = 0; i < DEPTH - 1; i++) begin
        shifted_data[i] = entry_data[i+1];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      write_entry[i] = push && !shifted_valid[i] && (i == 0 || shifted_valid[i-1]);
    end
    valid_next = shifted_valid | write_entry;
  end

  // VALID BITS AND READY
  // A hit that finds the buffer empty lands in entry 0, the input register,
  // and reaches the merge at the next edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      hit_ready <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      hit_ready <= !valid_next[DEPTH-1];
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_entry[i]) begin
        entry_data[i] <= hit_data;
      end else if (head_taken) begin
        entry_data[i] <= shifted_data[i];
      end
    end
  end

endmodule
