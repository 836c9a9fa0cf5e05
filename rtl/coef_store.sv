// Commits and register reads of coefficient sets on port 0 of both coefficient memories.
module coef_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             commit_request,
  input  logic             read_request,
  input  logic [7:0]       request_pixel,
  input  logic             next_read_valid,   // merge register after the coming edge
  input  logic [7:0]       next_read_pixel,
  output logic             port0_select,
  output logic             port0_writing,
  output logic             port0_valid,       // port 0 address register after the coming edge
  output logic [7:0]       port0_address,
  input  logic [31:0]      low_rdata,
  input  logic [31:0]      high_rdata,
  output logic [3:0][15:0] coef_data
);

  logic       commit_pending;
  logic       read_pending;
  logic [7:0] commit_pixel;
  logic [7:0] read_pixel;
  logic       conflict;
  logic       issue_commit;
  logic       issue_read;
  logic       port0_write;
  logic       read_latched;
  logic       read_returned;

  // ISSUE
  // The port 0 pins come straight from registers in the memory wrappers, so a
  // commit is checked one cycle early against the pixel that the port 1
  // registers will present when the macros latch. A commit that meets a read
  // of its own pixel waits, and is checked again in the next cycle.
  assign conflict = next_read_valid && next_read_pixel == commit_pixel;
  assign issue_commit = commit_pending && !conflict;
  assign issue_read = read_pending && !commit_pending;

  assign port0_valid = issue_commit || issue_read;
  assign port0_write = issue_commit;
  assign port0_address = issue_commit ? commit_pixel : read_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      read_pending <= 1'b0;
      port0_select <= 1'b0;
      port0_writing <= 1'b0;
    end else begin
      commit_pending <= commit_request || (commit_pending && !issue_commit);
      read_pending <= read_request || (read_pending && !issue_read);
      port0_select <= port0_valid;
      port0_writing <= port0_write;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_request) begin
      commit_pixel <= request_pixel;
    end
    if (read_request) begin
      read_pixel <= request_pixel;
    end
  end

  // READ BACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_latched <= 1'b0;
      read_returned <= 1'b0;
      coef_data <= '0;
    end else begin
      read_latched <= port0_select && !port0_writing;
      read_returned <= read_latched;
      if (read_returned) begin
        coef_data <= {high_rdata, low_rdata};
      end
    end
  end

endmodule
