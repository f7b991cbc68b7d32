module ibank #(parameter logic [2:0] BANK = 3'd0) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       req_valid,
  input  logic [1:0][7:0]  req_x,
  input  logic [1:0][7:0]  req_y,
  input  logic [1:0][14:0] req_time,
  input  logic [14:0]      holdoff,
  input  logic             mem_busy,
  output logic [1:0]       res_valid,
  output logic [1:0][1:0]  res_status,
  output logic [1:0][14:0] res_interval,
  output logic             def_valid,
  output logic [1:0]       def_status,
  output logic [14:0]      def_interval,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic [63:0]      bist_din,
  output logic [63:0]      mem_dout
);

  localparam logic [1:0] ST_CLASSIFY = 2'd0;
  localparam logic [1:0] ST_FIRST    = 2'd1;
  localparam logic [1:0] ST_HOLDOFF  = 2'd2;
  localparam logic [1:0] ST_BUSY     = 2'd3;

  // local copy of a configuration register, so that the far net from the
  // always-on column ends on a register next to its users
  logic [14:0] holdoff_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_local <= '0;
    end else begin
      holdoff_local <= holdoff;
    end
  end

  // write-back buffer
  logic [3:0]       entry_full;
  logic [3:0]       entry_dirty;
  logic [3:0][8:0]  entry_addr;
  logic [3:0][63:0] entry_data;

  // deferred read waiting for the next slot
  logic        wait_valid;
  logic [1:0]  wait_entry;
  logic [1:0]  wait_field;
  logic [14:0] wait_time;
  logic [8:0]  wait_addr;

  // stage 1 (E1): steer result and memory request; each stage holds three event
  // slots, 0 for the deferred event and 1 and 2 for lanes 0 and 1
  logic [2:0]       s1_present;
  logic [2:0]       s1_busy;
  logic [2:0][1:0]  s1_entry;
  logic [2:0][1:0]  s1_field;
  logic [2:0][14:0] s1_time;
  logic             s1_read;
  logic [1:0]       s1_read_entry;
  logic [8:0]       s1_read_addr;
  logic             s1_write;
  logic [1:0]       s1_write_entry;

  // stage 2 (E2)
  logic [2:0]       s2_present;
  logic [2:0]       s2_busy;
  logic [2:0][1:0]  s2_entry;
  logic [2:0][1:0]  s2_field;
  logic [2:0][14:0] s2_time;
  logic             s2_read;
  logic [1:0]       s2_read_entry;
  logic [14:0]      s2_interval_def_lane0;
  logic [14:0]      s2_interval_def_lane1;
  logic [14:0]      s2_interval_lanes;

  // stage 3 (E3), with the read data at the macro pins
  logic [2:0]       s3_present;
  logic [2:0]       s3_busy;
  logic [2:0][1:0]  s3_entry;
  logic [2:0][1:0]  s3_field;
  logic [2:0][14:0] s3_time;
  logic [2:0]       s3_from_mem;
  logic             s3_read;
  logic [1:0]       s3_read_entry;
  logic             s3_same_def_lane0;
  logic             s3_same_def_lane1;
  logic             s3_same_lanes;
  logic [14:0]      s3_interval_def_lane0;
  logic [14:0]      s3_interval_def_lane1;
  logic [14:0]      s3_interval_lanes;
  logic             s3_holdoff_def_lane0;
  logic             s3_holdoff_def_lane1;
  logic             s3_holdoff_lanes;
  logic [63:0]      read_data;

  // request decode
  logic [1:0]      lane_act;
  logic [1:0][8:0] lane_addr;
  logic [1:0][1:0] lane_field;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_act[l]   = req_valid[l] && !mem_busy && ({req_y[l][2], req_x[l][2], req_x[l][3] ^ req_y[l][3]} == BANK);
      lane_addr[l]  = {req_y[l][7:3], req_x[l][7:4]};
      lane_field[l] = {req_y[l][1], req_x[l][1]};
    end
  end

  // entries still needed by an event between E1 and its merge
  logic [3:0] entry_needed;

  always_comb begin
    entry_needed = '0;
    for (int s = 0; s < 3; s++) begin
      if (s1_present[s] && !s1_busy[s]) entry_needed[s1_entry[s]] = 1'b1;
      if (s2_present[s] && !s2_busy[s]) entry_needed[s2_entry[s]] = 1'b1;
      if (s3_present[s] && !s3_busy[s]) entry_needed[s3_entry[s]] = 1'b1;
    end
  end

  function automatic logic [3:0] lowest(input logic [3:0] set);
    return set & (~set + 4'd1);
  endfunction

  function automatic logic [1:0] index_of(input logic [3:0] onehot);
    logic [1:0] index;
    index = 2'd0;
    for (int e = 0; e < 4; e++) begin
      if (onehot[e]) index = index | 2'(e);
    end
    return index;
  endfunction

  // free entries, from the state alone
  logic [3:0]      entry_free;
  logic [3:0]      free_first;
  logic [3:0]      free_second;
  logic [3:0][3:0] free_except;

  always_comb begin
    entry_free  = ~entry_full | (~entry_dirty & ~entry_needed);
    free_first  = lowest(entry_free);
    free_second = lowest(entry_free & ~free_first);
    for (int e = 0; e < 4; e++) begin
      free_except[e] = lowest(entry_free & ~(4'd1 << e));
    end
  end

  // hit check
  logic [1:0][3:0] lane_hits;
  logic            same_word;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int e = 0; e < 4; e++) begin
        lane_hits[l][e] = lane_act[l] && entry_full[e] && (entry_addr[e] == lane_addr[l]);
      end
    end
    same_word = lane_act[0] && (lane_addr[1] == lane_addr[0]);
  end

  // slot arbitration and allocation
  logic       hit0;
  logic       take0;
  logic       busy0;
  logic [3:0] entry0;
  logic [3:0] taken_hits1;
  logic       taken_hit1;
  logic [3:0] kept_free1;
  logic       hit1;
  logic       take1;
  logic       defer1;
  logic       busy1;
  logic [3:0] alloc1;
  logic [3:0] entry1;
  logic       slot_taken;
  logic [3:0] lowest_dirty;

  always_comb begin
    hit0   = |lane_hits[0];
    take0  = lane_act[0] && !hit0 && !wait_valid && (|free_first);
    busy0  = lane_act[0] && !hit0 && !take0;
    entry0 = hit0 ? lane_hits[0] : free_first;

    // Lane 1 is resolved for both outcomes of lane 0 and selected by take0 last, to keep the
    // steer shallow. It sees the buffer after lane 0: a word in the entry that lane 0 takes is
    // gone, and an entry that lane 0 hits or takes is not free.
    taken_hits1 = lane_hits[1] & ~free_first;
    taken_hit1  = (|taken_hits1) || same_word;
    kept_free1  = '0;
    for (int e = 0; e < 4; e++) begin
      if (lane_hits[0][e]) kept_free1 = free_except[e];
    end
    if (!hit0) kept_free1 = free_first;

    hit1   = take0 ? taken_hit1 : (|lane_hits[1]);
    take1  = lane_act[1] && !take0 && !(|lane_hits[1]) && !wait_valid && (|kept_free1);
    defer1 = lane_act[1] && take0 && !taken_hit1 && (|free_second);
    busy1  = lane_act[1] && !hit1 && !take1 && !defer1;
    alloc1 = take0 ? free_second : kept_free1;
    if (!hit1) entry1 = alloc1;
    else if (!take0) entry1 = lane_hits[1];
    else if (same_word) entry1 = free_first;
    else entry1 = taken_hits1;

    slot_taken   = wait_valid || take0 || take1;
    lowest_dirty = lowest(entry_dirty);
  end

  // merge: base fields, then the chain in age order
  logic [2:0][15:0] base_field;
  logic [2:0][14:0] mem_interval;
  logic [2:0][1:0]  mem_status;
  logic [2:0][1:0]  merge_status;
  logic [2:0][14:0] merge_interval;
  logic [2:0]       merge_store;
  logic [2:0]       merge_served;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      base_field[s]   = s3_from_mem[s] ? read_data[16*s3_field[s] +: 16] : entry_data[s3_entry[s]][16*s3_field[s] +: 16];
      mem_interval[s] = s3_time[s] - base_field[s][14:0];
      if (!base_field[s][15]) mem_status[s] = ST_FIRST;
      else if (mem_interval[s] < holdoff_local) mem_status[s] = ST_HOLDOFF;
      else mem_status[s] = ST_CLASSIFY;
      merge_served[s] = s3_present[s] && !s3_busy[s];
    end

    merge_status[0]   = mem_status[0];
    merge_interval[0] = mem_interval[0];
    merge_store[0]    = mem_status[0] != ST_HOLDOFF;

    if (s3_same_def_lane0 && merge_store[0]) begin
      merge_status[1]   = s3_holdoff_def_lane0 ? ST_HOLDOFF : ST_CLASSIFY;
      merge_interval[1] = s3_interval_def_lane0;
    end else begin
      merge_status[1]   = mem_status[1];
      merge_interval[1] = mem_interval[1];
    end
    merge_store[1] = merge_status[1] != ST_HOLDOFF;

    if (s3_same_lanes && merge_store[1]) begin
      merge_status[2]   = s3_holdoff_lanes ? ST_HOLDOFF : ST_CLASSIFY;
      merge_interval[2] = s3_interval_lanes;
    end else if (s3_same_def_lane1 && merge_store[0]) begin
      merge_status[2]   = s3_holdoff_def_lane1 ? ST_HOLDOFF : ST_CLASSIFY;
      merge_interval[2] = s3_interval_def_lane1;
    end else begin
      merge_status[2]   = mem_status[2];
      merge_interval[2] = mem_interval[2];
    end
    merge_store[2] = merge_status[2] != ST_HOLDOFF;

    for (int s = 0; s < 3; s++) begin
      if (s3_busy[s]) merge_status[s] = ST_BUSY;
    end
  end

  // merged words, later events last; only a stored time makes the entry dirty
  logic [3:0]       entry_touched;
  logic [3:0]       entry_stored;
  logic [3:0][63:0] entry_merged;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_touched[e] = 1'b0;
      entry_stored[e]  = 1'b0;
      entry_merged[e]  = (s3_read && s3_read_entry == 2'(e)) ? read_data : entry_data[e];
      for (int s = 0; s < 3; s++) begin
        if (merge_served[s] && s3_entry[s] == 2'(e)) begin
          entry_touched[e] = 1'b1;
          if (merge_store[s]) begin
            entry_stored[e] = 1'b1;
            for (int f = 0; f < 4; f++) begin
              if (s3_field[s] == 2'(f)) begin
                entry_merged[e][16*f +: 16] = {1'b1, s3_time[s]};
              end
            end
          end
        end
      end
    end
  end

  // entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_full  <= '0;
      entry_dirty <= '0;
      entry_addr  <= '0;
      entry_data  <= '0;
    end else if (mem_busy) begin
      entry_full  <= '0;
      entry_dirty <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (!slot_taken && lowest_dirty[e]) entry_dirty[e] <= 1'b0;
        if (take0 && free_first[e]) begin
          entry_full[e]  <= 1'b1;
          entry_dirty[e] <= 1'b0;
          entry_addr[e]  <= lane_addr[0];
        end
        if ((take1 || defer1) && alloc1[e]) begin
          entry_full[e]  <= 1'b1;
          entry_dirty[e] <= 1'b0;
          entry_addr[e]  <= lane_addr[1];
        end
        if (entry_touched[e]) entry_data[e] <= entry_merged[e];
        if (entry_stored[e]) entry_dirty[e] <= 1'b1;
      end
    end
  end

  // deferred read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_entry <= '0;
      wait_field <= '0;
      wait_time  <= '0;
      wait_addr  <= '0;
    end else begin
      wait_valid <= defer1;
      if (defer1) begin
        wait_entry <= index_of(free_second);
        wait_field <= lane_field[1];
        wait_time  <= req_time[1];
        wait_addr  <= lane_addr[1];
      end
    end
  end

  // stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_present     <= '0;
      s1_busy        <= '0;
      s1_entry       <= '0;
      s1_field       <= '0;
      s1_time        <= '0;
      s1_read        <= 1'b0;
      s1_read_entry  <= '0;
      s1_read_addr   <= '0;
      s1_write       <= 1'b0;
      s1_write_entry <= '0;
    end else begin
      s1_present <= {lane_act[1] && !defer1, lane_act[0], wait_valid && !mem_busy};
      s1_busy    <= {busy1, busy0, 1'b0};
      s1_entry   <= {index_of(entry1), index_of(entry0), wait_entry};
      s1_field   <= {lane_field[1], lane_field[0], wait_field};
      s1_time    <= {req_time[1], req_time[0], wait_time};

      s1_read  <= slot_taken && !mem_busy;
      s1_write <= !slot_taken && (|entry_dirty) && !mem_busy;
      if (wait_valid) begin
        s1_read_entry <= wait_entry;
        s1_read_addr  <= wait_addr;
      end else if (take0) begin
        s1_read_entry <= index_of(free_first);
        s1_read_addr  <= lane_addr[0];
      end else begin
        s1_read_entry <= index_of(kept_free1);
        s1_read_addr  <= lane_addr[1];
      end
      s1_write_entry <= index_of(lowest_dirty);
    end
  end

  // stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_present    <= '0;
      s2_busy       <= '0;
      s2_entry      <= '0;
      s2_field      <= '0;
      s2_time       <= '0;
      s2_read       <= 1'b0;
      s2_read_entry <= '0;
      s2_interval_def_lane0 <= '0;
      s2_interval_def_lane1 <= '0;
      s2_interval_lanes     <= '0;
    end else begin
      s2_present    <= mem_busy ? 3'b000 : s1_present;
      s2_busy       <= s1_busy;
      s2_entry      <= s1_entry;
      s2_field      <= s1_field;
      s2_time       <= s1_time;
      s2_read       <= s1_read && !mem_busy;
      s2_read_entry <= s1_read_entry;
      s2_interval_def_lane0 <= s1_time[1] - s1_time[0];
      s2_interval_def_lane1 <= s1_time[2] - s1_time[0];
      s2_interval_lanes     <= s1_time[2] - s1_time[1];
    end
  end

  // chain terms that need no memory data
  logic [2:0] s2_served;

  assign s2_served = s2_present & ~s2_busy;

  // stage 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_present            <= '0;
      s3_busy               <= '0;
      s3_entry              <= '0;
      s3_field              <= '0;
      s3_time               <= '0;
      s3_from_mem           <= '0;
      s3_read               <= 1'b0;
      s3_read_entry         <= '0;
      s3_same_def_lane0     <= 1'b0;
      s3_same_def_lane1     <= 1'b0;
      s3_same_lanes         <= 1'b0;
      s3_interval_def_lane0 <= '0;
      s3_interval_def_lane1 <= '0;
      s3_interval_lanes     <= '0;
      s3_holdoff_def_lane0  <= 1'b0;
      s3_holdoff_def_lane1  <= 1'b0;
      s3_holdoff_lanes      <= 1'b0;
    end else begin
      s3_present    <= mem_busy ? 3'b000 : s2_present;
      s3_busy       <= s2_busy;
      s3_entry      <= s2_entry;
      s3_field      <= s2_field;
      s3_time       <= s2_time;
      s3_read       <= s2_read && !mem_busy;
      s3_read_entry <= s2_read_entry;
      for (int s = 0; s < 3; s++) begin
        s3_from_mem[s] <= s2_read && (s2_read_entry == s2_entry[s]);
      end
      s3_same_def_lane0     <= s2_served[0] && s2_served[1] && (s2_entry[0] == s2_entry[1]) && (s2_field[0] == s2_field[1]);
      s3_same_def_lane1     <= s2_served[0] && s2_served[2] && (s2_entry[0] == s2_entry[2]) && (s2_field[0] == s2_field[2]);
      s3_same_lanes         <= s2_served[1] && s2_served[2] && (s2_entry[1] == s2_entry[2]) && (s2_field[1] == s2_field[2]);
      s3_interval_def_lane0 <= s2_interval_def_lane0;
      s3_interval_def_lane1 <= s2_interval_def_lane1;
      s3_interval_lanes     <= s2_interval_lanes;
      s3_holdoff_def_lane0  <= s2_interval_def_lane0 < holdoff_local;
      s3_holdoff_def_lane1  <= s2_interval_def_lane1 < holdoff_local;
      s3_holdoff_lanes      <= s2_interval_lanes < holdoff_local;
    end
  end

  // read data is taken at the macro pins with nothing in between
  logic [63:0] macro_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_data <= '0;
    else read_data <= macro_dout;
  end

  // the memory test compares the same registered data
  assign mem_dout = read_data;

  // results at E4, the deferred one a cycle after its lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid    <= '0;
      res_status   <= '0;
      res_interval <= '0;
      def_valid    <= 1'b0;
      def_status   <= '0;
      def_interval <= '0;
    end else begin
      res_valid    <= mem_busy ? 2'b00 : s3_present[2:1];
      res_status   <= {merge_status[2], merge_status[1]};
      res_interval <= {merge_interval[2], merge_interval[1]};
      def_valid    <= s3_present[0] && !mem_busy;
      def_status   <= merge_status[0];
      def_interval <= merge_interval[0];
    end
  end

  // memory port: the slot's read, else a write-back
  logic        mem_enable;
  logic [8:0]  mem_addr;
  logic [63:0] mem_din;

  always_comb begin
    mem_enable = s1_read || s1_write;
    mem_addr   = s1_read ? s1_read_addr : entry_addr[s1_write_entry];
    mem_din    = entry_data[s1_write_entry];
  end

  sram_512x64 u_sram (
    .clk       (clk),
    .men       (mem_enable),
    .wen       (s1_write),
    .ren       (s1_read),
    .addr      (mem_addr),
    .din       (mem_din),
    .dout      (macro_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

endmodule
