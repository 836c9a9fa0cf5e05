// Frames of closed bunch slots, one 32-bit word per cycle to the serializer.
module frame_builder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_valid,
  input  logic [5:0]       scan_slot,
  input  logic [11:0]      scan_tag,
  input  logic [5:0]       scan_count,
  input  logic             scan_overflow,
  output logic             scan_take,
  output logic             sent_free,
  output logic [5:0]       sent_slot,
  output logic [3:0]       read_valid,
  output logic [8:0]       read_address,
  input  logic [3:0][31:0] read_data,
  output logic [31:0]      link_data,
  output logic             link_enable
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] HEADER = 2'd1;
  localparam logic [1:0] RECORD = 2'd2;
  localparam logic [1:0] TRAILER = 2'd3;

  // STATE
  logic [1:0]  phase;
  logic [5:0]  frame_slot;
  logic [11:0] frame_tag;
  logic [5:0]  frame_count;
  logic        frame_overflow;
  logic [4:0]  record_index;
  logic        last_read;

  // NEXT FRAME
  // The slot table offers only slots with records or overflow. A slot is taken
  // in the last cycle of the frame before, so frames follow without a gap and
  // the first record is read in the cycle after the header.
  assign scan_take = scan_valid && (phase == IDLE || phase == TRAILER);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      record_index <= '0;
    end else begin
      case (phase)
        HEADER: begin
          phase <= frame_count == 6'd0 ? TRAILER : RECORD;
          record_index <= '0;
        end
        RECORD: begin
          record_index <= record_index + 5'd1;
          if (6'(record_index) == frame_count - 6'd1) begin
            phase <= TRAILER;
          end
        end
        default: begin
          phase <= scan_take ? HEADER : IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (scan_take) begin
      frame_slot <= scan_slot;
      frame_tag <= scan_tag;
      frame_count <= scan_count;
      frame_overflow <= scan_overflow;
    end
  end

  // SLOT RELEASE
  // The slot is freed at the edge that takes its last record into the read
  // register, since the frame carries its tag, count and overflow flag from
  // then on. A reopened slot's first record reaches the macro three edges
  // after that read does, so the two ports never meet on one address.
  assign last_read = phase == RECORD ? 6'(record_index) == frame_count - 6'd1
                                     : phase == HEADER && frame_count == 6'd0;
  assign sent_free = last_read;
  assign sent_slot = frame_slot;

  // WORD PIPELINE
  // A record word takes three edges: the read register in the memory's
  // wrapper, the memory latch and the read data register. Headers and
  // trailers travel alongside.
  logic [2:0][1:0]  token_kind;
  logic [2:0][5:0]  token_slot;
  logic [2:0][11:0] token_tag;
  logic [2:0][5:0]  token_count;
  logic [2:0]       token_overflow;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_valid[bank] = phase == RECORD && frame_slot[1:0] == 2'(bank);
    end
  end

  assign read_address = {frame_slot[5:2], record_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_kind <= {3{IDLE}};
    end else begin
      token_kind <= {token_kind[1:0], phase};
    end
  end

  always_ff @(posedge clk) begin
    token_slot <= {token_slot[1:0], frame_slot};
    token_tag <= {token_tag[1:0], frame_tag};
    token_count <= {token_count[1:0], frame_count};
    token_overflow <= {token_overflow[1:0], frame_overflow};
  end

  // LAUNCH REGISTER AND CRC
  logic [1:0]  kind;
  logic [31:0] word;
  logic [15:0] crc;
  logic [15:0] crc_next;

  assign kind = token_kind[2];

  always_comb begin
    case (kind)
      HEADER: word = {8'hA5, token_tag[2], token_count[2], token_overflow[2], 5'd0};
      RECORD: word = read_data[token_slot[2][1:0]];
      TRAILER: word = {8'h5A, 8'h00, crc};
      default: word = 32'h3C3C_3C3C;
    endcase
  end

  crc16 u_crc (
    .crc_in  (kind == HEADER ? 16'hFFFF : crc),
    .data    (word),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 16'hFFFF;
      link_data <= '0;
      link_enable <= 1'b0;
    end else begin
      if (kind == HEADER || kind == RECORD) begin
        crc <= crc_next;
      end
      link_data <= word;
      link_enable <= 1'b1;
    end
  end

endmodule
