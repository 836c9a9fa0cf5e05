// Slot acceptance and the table of open 2x2 clusters.
module cluster_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        synced,
  input  logic        hit_valid,
  input  logic [11:0] hit_bunch,
  input  logic [7:0]  hit_pixel,        // {row[3:0], global column[3:0]}
  input  logic [10:0] hit_time,
  input  logic [9:0]  hit_peak,
  input  logic        hit_flag,
  input  logic        found,
  input  logic [5:0]  found_slot,
  input  logic [5:0]  found_count,
  input  logic        opened,
  input  logic [5:0]  opened_slot,
  input  logic [11:0] opened_tag,
  input  logic        closed,
  input  logic [5:0]  closed_slot,
  input  logic        closing,
  input  logic [5:0]  close_slot,
  output logic        record_open,
  output logic        overflow_set,
  output logic [5:0]  accept_slot,
  output logic [5:0]  accept_count,
  output logic        late,
  output logic        unsynced,
  output logic        record_valid,
  output logic [5:0]  record_slot,
  output logic [4:0]  record_index,
  output logic [31:0] record_data
);

  localparam int ENTRIES = 8;

  // TABLE
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][5:0]   entry_slot;
  logic [ENTRIES-1:0][4:0]   entry_index;
  logic [ENTRIES-1:0][3:0]   entry_row;      // origin, the lowest row and column
  logic [ENTRIES-1:0][3:0]   entry_column;
  logic [ENTRIES-1:0][3:0]   entry_mask;
  logic [ENTRIES-1:0][10:0]  entry_time;
  logic [ENTRIES-1:0]        entry_flag;
  logic [ENTRIES-1:0][11:0]  entry_sum;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;    // older[a][b]: a was opened before b

  // SLOT RECHECK
  // The lookup saw the slots as they were after edge 13. A slot that opened
  // at edge 14 with this bunch is more recent than any it found, and a found
  // slot that closed at edge 14 no longer takes hits.
  logic       use_opened;
  logic       found_live;
  logic       accept;
  logic [5:0] base_count;

  assign use_opened = opened && opened_tag == hit_bunch;
  assign found_live = found && !(closed && closed_slot == found_slot);
  assign accept = hit_valid && synced && (use_opened || found_live);
  assign accept_slot = use_opened ? opened_slot : found_slot;
  assign base_count = use_opened ? 6'd0 : found_count;
  assign accept_count = base_count + 6'd1;
  assign unsynced = hit_valid && !synced;
  assign late = hit_valid && synced && !use_opened && !found_live;

  // FIT AND UPDATE OF EVERY ENTRY
  logic [3:0]                hit_row;
  logic [3:0]                hit_column;
  logic [ENTRIES-1:0]        match;
  logic [ENTRIES-1:0][3:0]   update_row;
  logic [ENTRIES-1:0][3:0]   update_column;
  logic [ENTRIES-1:0][3:0]   update_mask;
  logic [ENTRIES-1:0][10:0]  update_time;
  logic [ENTRIES-1:0][11:0]  update_sum;

  assign hit_row = hit_pixel[7:4];
  assign hit_column = hit_pixel[3:0];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic       tall;
      logic       wide;
      logic       row_fit;
      logic       column_fit;
      logic       below;
      logic       left;
      logic       hit_lower;
      logic       hit_right;
      logic [3:0] mask;
      logic [12:0] sum;

      // fit within 2x2
      tall = entry_mask[entry][2] || entry_mask[entry][3];
      wide = entry_mask[entry][1] || entry_mask[entry][3];
      below = 5'(hit_row) + 5'd1 == 5'(entry_row[entry]);
      left = 5'(hit_column) + 5'd1 == 5'(entry_column[entry]);
      row_fit = hit_row == entry_row[entry] || 5'(hit_row) == 5'(entry_row[entry]) + 5'd1 || (below && !tall);
      column_fit = hit_column == entry_column[entry] || 5'(hit_column) == 5'(entry_column[entry]) + 5'd1 || (left && !wide);
      match[entry] = entry_valid[entry] && !use_opened && entry_slot[entry] == found_slot && row_fit && column_fit;

      // entry with the hit added
      mask = entry_mask[entry];
      if (below) begin
        mask = {mask[1:0], 2'b00};
      end
      if (left) begin
        mask = {mask[2], 1'b0, mask[0], 1'b0};
      end
      hit_lower = !below && hit_row != entry_row[entry];
      hit_right = !left && hit_column != entry_column[entry];
      update_mask[entry] = mask | (4'b0001 << {hit_lower, hit_right});
      update_row[entry] = below ? hit_row : entry_row[entry];
      update_column[entry] = left ? hit_column : entry_column[entry];
      update_time[entry] = hit_time < entry_time[entry] ? hit_time : entry_time[entry];
      sum = 13'(entry_sum[entry]) + 13'(hit_peak);
      update_sum[entry] = sum[12] ? 12'hFFF : sum[11:0];
    end
  end

  // FIRST MATCH AND VICTIM
  logic [ENTRIES-1:0] first;
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0] victim;
  logic               joins;
  logic               opens;

  always_comb begin
    first = match & ~(match - ENTRIES'(1));
    free_first = ~entry_valid & (entry_valid + ENTRIES'(1));
    for (int entry = 0; entry < ENTRIES; entry++) begin
      oldest[entry] = 1'b1;
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && !older[entry][other]) begin
          oldest[entry] = 1'b0;
        end
      end
    end
    victim = (&entry_valid) ? oldest : free_first;
  end

  assign joins = accept && |match;
  assign opens = accept && !(|match) && !base_count[5];
  assign record_open = opens;
  assign overflow_set = accept && !(|match) && base_count[5];

  // RECORD OF THE JOINED CLUSTER
  logic [3:0]  join_row;
  logic [3:0]  join_column;
  logic [3:0]  join_mask;
  logic [10:0] join_time;
  logic        join_flag;
  logic [11:0] join_sum;
  logic [4:0]  join_index;

  always_comb begin
    join_row = '0;
    join_column = '0;
    join_mask = '0;
    join_time = '0;
    join_flag = 1'b0;
    join_sum = '0;
    join_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (first[entry]) begin
        join_row |= update_row[entry];
        join_column |= update_column[entry];
        join_mask |= update_mask[entry];
        join_time |= update_time[entry];
        join_flag |= entry_flag[entry] || hit_flag;
        join_sum |= update_sum[entry];
        join_index |= entry_index[entry];
      end
    end
  end

  // TABLE UPDATE
  // Entries of a closing slot are invalidated at the closing edge, including
  // one written at that edge by a hit that the slot still accepted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      older <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (opens && victim[entry]) begin
          entry_valid[entry] <= !(closing && close_slot == accept_slot);
          for (int other = 0; other < ENTRIES; other++) begin
            older[entry][other] <= 1'b0;
            if (other != entry) begin
              older[other][entry] <= 1'b1;
            end
          end
        end else if (entry_valid[entry] && closing && close_slot == entry_slot[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (opens && victim[entry]) begin
        entry_slot[entry] <= accept_slot;
        entry_index[entry] <= base_count[4:0];
        entry_row[entry] <= hit_row;
        entry_column[entry] <= hit_column;
        entry_mask[entry] <= 4'b0001;
        entry_time[entry] <= hit_time;
        entry_flag[entry] <= hit_flag;
        entry_sum[entry] <= 12'(hit_peak);
      end else if (joins && first[entry]) begin
        entry_row[entry] <= update_row[entry];
        entry_column[entry] <= update_column[entry];
        entry_mask[entry] <= update_mask[entry];
        entry_time[entry] <= update_time[entry];
        entry_flag[entry] <= entry_flag[entry] || hit_flag;
        entry_sum[entry] <= update_sum[entry];
      end
    end
  end

  // RECORD REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= joins || opens;
    end
  end

  always_ff @(posedge clk) begin
    if (joins) begin
      record_slot <= found_slot;
      record_index <= join_index;
      record_data <= {join_row, join_column, join_mask, join_time, join_flag, join_sum[11:4]};
    end else if (opens) begin
      record_slot <= accept_slot;
      record_index <= base_count[4:0];
      record_data <= {hit_row, hit_column, 4'b0001, hit_time, hit_flag, 2'b00, hit_peak[9:4]};
    end
  end

endmodule
