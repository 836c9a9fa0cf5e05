// Hit output register with its buffer, and the sample bus flow control that keeps the buffer from overflowing.
module hit_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        record_valid,
  input  logic [43:0] record,
  input  logic        hit_claimed,      // a well-framed hit ended on the sample bus
  input  logic        hit_discarded,    // a claimed hit was dropped below threshold
  input  logic        hit_ready,
  output logic        hit_valid,
  output logic [43:0] hit_data,
  output logic        hit_sent,
  output logic        sample_ready
);

  // Output register plus three entries hold every hit that sample_ready let in.
  localparam int ENTRIES = 3;

  logic                       hit_ready_seen;
  logic                       holding;          // hit_data holds a hit not yet sent
  logic                       awaiting;         // hit_data was offered in the last cycle
  logic                       retry;
  logic                       output_free;
  logic                       load_buffered;
  logic                       load_record;
  logic                       push;
  logic [ENTRIES-1:0][43:0]   buffer;
  logic [43:0]                buffer_head;
  logic [1:0]                 read_pointer;
  logic [1:0]                 write_pointer;
  logic [1:0]                 buffered;
  logic [2:0]                 claimed;
  logic [2:0]                 claimed_next;

  // OFFER AND RESULT

  // hit_ready is registered first, so the outcome of an offer is known one cycle later. Each offer
  // lasts one cycle and is followed by a cycle without hit_valid, which avoids sending a hit twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready_seen <= 1'b0;
    end else begin
      hit_ready_seen <= hit_ready;
    end
  end

  assign hit_sent      = awaiting && hit_ready_seen;
  assign retry         = awaiting && !hit_ready_seen;
  assign output_free   = !holding || hit_sent;
  assign load_buffered = output_free && (buffered != 2'd0);
  assign load_record   = output_free && (buffered == 2'd0) && record_valid;
  assign push          = record_valid && !load_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding   <= 1'b0;
      awaiting  <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      holding   <= load_buffered || load_record || (holding && !hit_sent);
      awaiting  <= hit_valid;
      hit_valid <= load_buffered || load_record || retry;
    end
  end

  always_comb begin
    buffer_head = buffer[0];
    for (int entry = 1; entry < ENTRIES; entry++) begin
      if (read_pointer == 2'(entry)) begin
        buffer_head = buffer[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_buffered) begin
      hit_data <= buffer_head;
    end else if (load_record) begin
      hit_data <= record;
    end
  end

  // BUFFER

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (push && write_pointer == 2'(entry)) begin
        buffer[entry] <= record;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      buffered      <= 2'd0;
    end else begin
      if (load_buffered) begin
        read_pointer <= (read_pointer == 2'(ENTRIES - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      if (push) begin
        write_pointer <= (write_pointer == 2'(ENTRIES - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      buffered <= buffered + 2'(push) - 2'(load_buffered);
    end
  end

  // SAMPLE BUS FLOW CONTROL

  // Hits are counted from their last beat until they are sent or dropped. sample_ready rises only if
  // a hit ending in this cycle and one more in the next would still find room.
  assign claimed_next = claimed + 3'(hit_claimed) - 3'(hit_discarded) - 3'(hit_sent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed      <= 3'd0;
      sample_ready <= 1'b0;
    end else begin
      claimed      <= claimed_next;
      sample_ready <= (claimed_next + 3'(sample_ready)) <= 3'(ENTRIES);
    end
  end

endmodule
