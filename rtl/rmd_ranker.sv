// Ranker. The MPMs of a PU are derived from the best-mode map while its first
// tag is in stage 2, and stage 3 picks each mode's rate term from them. When a
// mode ends in stage 4, its cost is formed and inserted into the PU's sorted
// list in the same cycle. Each SATD lane has a list of its own, and a finished
// list moves to an output copy, which is written to the result buffer as one
// 12-word record while the next PU ranks.
module rmd_ranker
  import rmd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Tag pipeline, stage k holding the operation k cycles after pred_valid
  input  logic [4:1]       stage_valid,
  input  tag_t [4:1]       stage_tag,
  input  ctx_t             ctx,

  // Mode SATDs of the lanes in stage 4
  input  logic [SATD_LANES-1:0][17:0] satd,

  output logic             map_done,
  output logic [3:0][5:0]  map_row3,

  output logic             res_wr_en,
  output logic [8:0]       res_wr_addr,
  output logic [31:0]      res_wr_data,
  output logic             ctu_done,
  output logic             ctu_done_slot,

  output logic             busy
);

  localparam int LISTS = SATD_LANES;
  localparam logic [5:0] MODE_VERTICAL = 6'd26;
  localparam logic [31:0] FILL_WORD = 32'hFC00_0000;

  // Map position {row, column} of a PU in 8x8 units
  function automatic logic [3:0] map_position(input logic [4:0] pu);
    logic [3:0] index;
    if (pu == 5'd0) begin
      return 4'd0;
    end
    if (pu < 5'd5) begin
      index = 4'(pu - 5'd1);
      return {index[1], 1'b0, index[0], 1'b0};
    end
    index = 4'(pu - 5'd5);
    return {index[3], index[1], index[2], index[0]};
  endfunction

  // MPM list from the candidates, MPM 0 in element 0
  function automatic logic [2:0][5:0] mpm_rule(input logic [5:0] a,
                                               input logic [5:0] b);
    logic [4:0] below;
    logic [4:0] above;
    logic [5:0] third;
    if (a == b) begin
      if (a < 6'd2) begin
        return {MODE_VERTICAL, MODE_DC, MODE_PLANAR};
      end
      below = a[4:0] + 5'd29;
      above = a[4:0] - 5'd1;
      return {{1'b0, above} + 6'd2, {1'b0, below} + 6'd2, a};
    end
    if (a != MODE_PLANAR && b != MODE_PLANAR) begin
      third = MODE_PLANAR;
    end else if (a != MODE_DC && b != MODE_DC) begin
      third = MODE_DC;
    end else begin
      third = MODE_VERTICAL;
    end
    return {third, b, a};
  endfunction

  // Best-mode map, [row][column]
  logic [3:0][3:0][5:0] best_mode;

  for (genvar c = 0; c < 4; c++) begin : g_row3
    assign map_row3[c] = best_mode[3][c];
  end

  // CTU context of the derivation, and the left CTU's column 3
  logic            left_avail;
  logic            above_avail;
  logic [3:0][5:0] above_modes;
  logic [3:0][5:0] left_modes;

  always_ff @(posedge clk) begin
    if (stage_valid[1] && stage_tag[1].ctu_first) begin
      left_avail <= ctx.left_avail;
      above_avail <= ctx.above_avail;
      above_modes <= ctx.above_modes;
      for (int r = 0; r < 4; r++) begin
        left_modes[r] <= best_mode[r][3];
      end
    end
  end

  // MPM derivation
  logic [LISTS-1:0][4:0]      derive_pu;
  logic [LISTS-1:0]           derive_en;
  logic [LISTS-1:0][3:0]      derive_position;
  logic [LISTS-1:0]           a_in_map;
  logic [LISTS-1:0]           b_in_map;
  logic [LISTS-1:0][3:0]      a_entry;
  logic [LISTS-1:0][3:0]      b_entry;
  logic [LISTS-1:0][5:0]      candidate_a;
  logic [LISTS-1:0][5:0]      candidate_b;
  logic [LISTS-1:0][2:0][5:0] mpm_next;

  assign derive_pu[0] = stage_tag[2].pu0;
  assign derive_en[0] = stage_valid[2] && stage_tag[2].pu_first;

  if (LISTS == 2) begin : g_derive_pair
    assign derive_pu[1] = stage_tag[2].pu1;
    assign derive_en[1] = derive_en[0] && stage_tag[2].split && stage_tag[2].pu1_valid;
  end

  always_comb begin
    for (int h = 0; h < LISTS; h++) begin
      derive_position[h] = map_position(derive_pu[h]);
      a_in_map[h] = derive_position[h][1:0] != 2'd0;
      b_in_map[h] = derive_position[h][3:2] != 2'd0;
      a_entry[h] = {derive_position[h][3:2], derive_position[h][1:0] - 2'd1};
      b_entry[h] = {derive_position[h][3:2] - 2'd1, derive_position[h][1:0]};

      if (a_in_map[h]) begin
        candidate_a[h] = best_mode[a_entry[h][3:2]][a_entry[h][1:0]];
      end else if (left_avail) begin
        candidate_a[h] = left_modes[derive_position[h][3:2]];
      end else begin
        candidate_a[h] = MODE_DC;
      end

      if (b_in_map[h]) begin
        candidate_b[h] = best_mode[b_entry[h][3:2]][b_entry[h][1:0]];
      end else if (above_avail) begin
        candidate_b[h] = above_modes[derive_position[h][1:0]];
      end else begin
        candidate_b[h] = MODE_DC;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < LISTS; h++) begin
      if (derive_en[h]) begin
        mpm_next[h] <= mpm_rule(candidate_a[h], candidate_b[h]);
      end
    end
  end

  // Rate terms (lambda * bits + 8) >> 4 of the CTU, rounded to nearest
  logic [9:0]  rate_mpm0_next;
  logic [9:0]  rate_mpm12_next;
  logic [10:0] rate_other_next;
  logic [9:0]  rate_mpm0;
  logic [9:0]  rate_mpm12;
  logic [10:0] rate_other;

  assign rate_mpm0_next = 10'((14'(ctx.lambda) * 14'd2 + 14'd8) >> 4);
  assign rate_mpm12_next = 10'((14'(ctx.lambda) * 14'd3 + 14'd8) >> 4);
  assign rate_other_next = 11'((15'(ctx.lambda) * 15'd6 + 15'd8) >> 4);

  always_ff @(posedge clk) begin
    if (stage_valid[2] && stage_tag[2].ctu_first) begin
      rate_mpm0 <= rate_mpm0_next;
      rate_mpm12 <= rate_mpm12_next;
      rate_other <= rate_other_next;
    end
  end

  // Rate of each mode, and the MPMs that travel with the PU into stage 4
  logic [LISTS-1:0][2:0][5:0] mpm_rank;
  logic [LISTS-1:0][10:0]     rate;
  logic                 result_slot;

  always_ff @(posedge clk) begin
    for (int h = 0; h < LISTS; h++) begin
      if (stage_valid[3] && stage_tag[3].mode_last) begin
        if (stage_tag[3].mode == mpm_next[h][0]) begin
          rate[h] <= 11'(rate_mpm0);
        end else if (stage_tag[3].mode == mpm_next[h][1]
                     || stage_tag[3].mode == mpm_next[h][2]) begin
          rate[h] <= 11'(rate_mpm12);
        end else begin
          rate[h] <= rate_other;
        end
      end
      if (stage_valid[3] && stage_tag[3].pu_first) begin
        mpm_rank[h] <= mpm_next[h];
      end
    end
    if (stage_valid[3] && stage_tag[3].ctu_first) begin
      result_slot <= ctx.res_slot;
    end
  end

  // Rank
  logic [LISTS-1:0]      rank_en;
  logic [LISTS-1:0]      pu_end;
  logic [LISTS-1:0][4:0] rank_pu;
  logic [LISTS-1:0]      rank_small;

  assign rank_en[0] = stage_valid[4] && stage_tag[4].mode_last;
  assign rank_pu[0] = stage_tag[4].pu0;

  if (LISTS == 2) begin : g_rank_pair
    assign rank_en[1] = rank_en[0] && stage_tag[4].split && stage_tag[4].pu1_valid;
    assign rank_pu[1] = stage_tag[4].pu1;
  end

  assign pu_end = rank_en & {LISTS{stage_tag[4].pu_last}};

  for (genvar h = 0; h < LISTS; h++) begin : g_rank_small
    assign rank_small[h] = rank_pu[h] >= 5'd5;
  end

  logic [LISTS-1:0][7:0][18:0] list_cost;
  logic [LISTS-1:0][7:0][5:0]  list_mode;
  logic [LISTS-1:0][7:0]       list_valid;

  logic [LISTS-1:0][18:0]      cost;
  logic [LISTS-1:0][7:0]       ahead;
  logic [LISTS-1:0][7:0][18:0] list_cost_next;
  logic [LISTS-1:0][7:0][5:0]  list_mode_next;
  logic [LISTS-1:0][2:0][18:0] mpm_cost;
  logic [LISTS-1:0][2:0][18:0] mpm_cost_next;

  // A new cost goes ahead of every entry that costs more, so a tie keeps the
  // earlier mode in front. An empty entry counts as dearer than any cost.
  always_comb begin
    for (int h = 0; h < LISTS; h++) begin
      cost[h] = 19'(satd[h]) + 19'(rate[h]);
      for (int i = 0; i < 8; i++) begin
        ahead[h][i] = stage_tag[4].pu_first || !list_valid[h][i]
                      || cost[h] < list_cost[h][i];
      end

      list_cost_next[h][0] = ahead[h][0] ? cost[h] : list_cost[h][0];
      list_mode_next[h][0] = ahead[h][0] ? stage_tag[4].mode : list_mode[h][0];
      for (int i = 1; i < 8; i++) begin
        if (ahead[h][i-1]) begin
          list_cost_next[h][i] = list_cost[h][i-1];
          list_mode_next[h][i] = list_mode[h][i-1];
        end else if (ahead[h][i]) begin
          list_cost_next[h][i] = cost[h];
          list_mode_next[h][i] = stage_tag[4].mode;
        end else begin
          list_cost_next[h][i] = list_cost[h][i];
          list_mode_next[h][i] = list_mode[h][i];
        end
      end

      for (int k = 0; k < 3; k++) begin
        mpm_cost_next[h][k] = (stage_tag[4].mode == mpm_rank[h][k])
                              ? cost[h] : mpm_cost[h][k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
    end else if (stage_valid[4]) begin
      for (int h = 0; h < LISTS; h++) begin
        if (stage_tag[4].pu_first) begin
          list_valid[h] <= {7'd0, rank_en[h]};
        end else if (rank_en[h]) begin
          list_valid[h] <= {list_valid[h][6:0], 1'b1};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < LISTS; h++) begin
      if (rank_en[h]) begin
        list_cost[h] <= list_cost_next[h];
        list_mode[h] <= list_mode_next[h];
        mpm_cost[h] <= mpm_cost_next[h];
      end
    end
  end

  // Map entries of ending 8x8 PUs
  logic [LISTS-1:0][3:0] end_position;

  for (genvar h = 0; h < LISTS; h++) begin : g_end_position
    assign end_position[h] = map_position(rank_pu[h]);
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < LISTS; h++) begin
      for (int e = 0; e < 16; e++) begin
        if (pu_end[h] && rank_small[h] && end_position[h] == 4'(e)) begin
          best_mode[e / 4][e % 4] <= list_mode_next[h][0];
        end
      end
    end
  end

  // Map completion
  logic [LISTS-1:0] map_step;
  logic [4:0] map_count;
  logic [4:0] map_count_next;

  assign map_step = pu_end & rank_small;

  always_comb begin
    map_count_next = map_count;
    for (int h = 0; h < LISTS; h++) begin
      map_count_next = map_count_next + 5'(map_step[h]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_count <= '0;
      map_done <= 1'b0;
    end else begin
      if (stage_valid[4] && stage_tag[4].ctu_first) begin
        map_count <= '0;
      end else begin
        map_count <= map_count_next;
      end
      map_done <= map_step != '0 && map_count_next == 5'd16;
    end
  end

  // Output copies
  logic [LISTS-1:0][7:0][18:0] copy_cost;
  logic [LISTS-1:0][7:0][5:0]  copy_mode;
  logic [LISTS-1:0][2:0][5:0]  copy_mpm;
  logic [LISTS-1:0][2:0][18:0] copy_mpm_cost;
  logic [LISTS-1:0][4:0]       copy_pu;
  logic [LISTS-1:0]            copy_slot;
  logic [LISTS-1:0]            copy_ctu_last;
  logic [LISTS-1:0]      copy_pending;
  logic [LISTS-1:0]      copy_sent;

  always_ff @(posedge clk) begin
    for (int h = 0; h < LISTS; h++) begin
      if (pu_end[h]) begin
        copy_cost[h] <= list_cost_next[h];
        copy_mode[h] <= list_mode_next[h];
        copy_mpm[h] <= mpm_rank[h];
        copy_mpm_cost[h] <= mpm_cost_next[h];
        copy_pu[h] <= rank_pu[h];
        copy_slot[h] <= result_slot;
      end
    end
  end

  // The CTU is done after its last record, which is copy 1 of a pair
  if (LISTS == 1) begin : g_copy_last
    always_ff @(posedge clk) begin
      if (pu_end[0]) begin
        copy_ctu_last[0] <= stage_tag[4].ctu_last;
      end
    end
  end else begin : g_copy_last_pair
    always_ff @(posedge clk) begin
      if (pu_end[0]) begin
        copy_ctu_last[0] <= stage_tag[4].ctu_last && !rank_en[1];
      end
      if (pu_end[1]) begin
        copy_ctu_last[1] <= stage_tag[4].ctu_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pending <= '0;
    end else begin
      copy_pending <= (copy_pending & ~copy_sent) | pu_end;
    end
  end

  // Result writer: entries first, then the appended MPMs, then the header,
  // whose entry count is known only after the entries have been compared
  logic        write_busy;
  logic        write_copy;
  logic [3:0]  write_step;
  logic [2:0]  mpm_open;
  logic [1:0]  appended;

  logic [7:0][18:0] record_cost;
  logic [7:0][5:0]  record_mode;
  logic [2:0][5:0]  record_mpm;
  logic [2:0][18:0] record_mpm_cost;
  logic [4:0]       record_pu;
  logic             record_slot;
  logic             record_ctu_last;

  logic [18:0]     entry_cost;
  logic [5:0]      entry_mode;
  logic [2:0]      mpm_match;
  logic [1:0]      entry_tag;
  logic [2:0]      mpm_pick;
  logic [1:0]      pick_index;
  logic [1:0]      record_size;
  logic [3:0]      record_index;
  logic [3:0]      word_index;
  logic [7:0]      record_base;
  logic [31:0]     word;

  // Copy under write. With two copies, copy 0 goes first when both wait.
  if (LISTS == 1) begin : g_one_copy
    assign write_copy = 1'b0;
    assign record_cost = copy_cost[0];
    assign record_mode = copy_mode[0];
    assign record_mpm = copy_mpm[0];
    assign record_mpm_cost = copy_mpm_cost[0];
    assign record_pu = copy_pu[0];
    assign record_slot = copy_slot[0];
    assign record_ctu_last = copy_ctu_last[0];
    assign copy_sent = write_busy && write_step == 4'd11;
  end else begin : g_two_copies
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_copy <= 1'b0;
      end else if (!write_busy && copy_pending != '0) begin
        write_copy <= !copy_pending[0];
      end
    end

    assign record_cost = copy_cost[write_copy];
    assign record_mode = copy_mode[write_copy];
    assign record_mpm = copy_mpm[write_copy];
    assign record_mpm_cost = copy_mpm_cost[write_copy];
    assign record_pu = copy_pu[write_copy];
    assign record_slot = copy_slot[write_copy];
    assign record_ctu_last = copy_ctu_last[write_copy];
    assign copy_sent = (write_busy && write_step == 4'd11) ? (write_copy ? 2'b10 : 2'b01)
                                                            : 2'b00;
  end

  assign entry_cost = record_cost[write_step[2:0]];
  assign entry_mode = record_mode[write_step[2:0]];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      mpm_match[k] = entry_mode == record_mpm[k];
    end
    if (mpm_match[0]) begin
      entry_tag = 2'd1;
    end else if (mpm_match[1]) begin
      entry_tag = 2'd2;
    end else if (mpm_match[2]) begin
      entry_tag = 2'd3;
    end else begin
      entry_tag = 2'd0;
    end

    mpm_pick = mpm_open & ~(mpm_open - 3'd1);
    pick_index = mpm_pick[0] ? 2'd0 : mpm_pick[1] ? 2'd1 : 2'd2;

    if (record_pu == 5'd0) begin
      record_size = 2'd0;
      record_index = 4'd0;
    end else if (record_pu < 5'd5) begin
      record_size = 2'd1;
      record_index = 4'(record_pu - 5'd1);
    end else begin
      record_size = 2'd2;
      record_index = 4'(record_pu - 5'd5);
    end

    if (write_step < 4'd8) begin
      word = {entry_mode, entry_tag, 5'd0, entry_cost};
    end else if (write_step < 4'd11) begin
      if (mpm_open != 3'd0) begin
        word = {record_mpm[pick_index], pick_index + 2'd1, 5'd0,
                record_mpm_cost[pick_index]};
      end else begin
        word = FILL_WORD;
      end
    end else begin
      word = {record_size, record_index, 4'd8 + 4'(appended),
              record_mpm[0], record_mpm[1], record_mpm[2], 4'd0};
    end

    word_index = write_step == 4'd11 ? 4'd0 : write_step + 4'd1;
    record_base = {record_pu, 3'd0} + {1'b0, record_pu, 2'd0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
      write_step <= '0;
      mpm_open <= '0;
      appended <= '0;
    end else if (!write_busy) begin
      if (copy_pending != '0) begin
        write_busy <= 1'b1;
        write_step <= '0;
        mpm_open <= 3'b111;
        appended <= '0;
      end
    end else begin
      write_step <= write_step + 4'd1;
      if (write_step < 4'd8) begin
        mpm_open <= mpm_open & ~mpm_match;
      end else if (write_step < 4'd11) begin
        if (mpm_open != 3'd0) begin
          mpm_open <= mpm_open & ~mpm_pick;
          appended <= appended + 2'd1;
        end
      end else begin
        write_busy <= 1'b0;
      end
    end
  end

  // Result buffer port and CTU completion
  logic last_write;
  logic last_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_wr_en <= 1'b0;
      last_write <= 1'b0;
      ctu_done <= 1'b0;
    end else begin
      res_wr_en <= write_busy;
      last_write <= write_busy && write_step == 4'd11 && record_ctu_last;
      ctu_done <= last_write;
    end
  end

  always_ff @(posedge clk) begin
    if (write_busy) begin
      res_wr_addr <= {record_slot, record_base + 8'(word_index)};
      res_wr_data <= word;
      last_slot <= record_slot;
    end
    if (last_write) begin
      ctu_done_slot <= last_slot;
    end
  end

  assign busy = write_busy || copy_pending != '0 || res_wr_en || last_write
                || ctu_done || map_done;

`ifndef SYNTHESIS
  // MPM ordering check. Every map entry that a derivation reads must be final,
  // and final at least DEP_GAP cycles before the PU ranks its first cost. The
  // cycle count stops with the clock gate, which only makes the check stricter.
  longint unsigned cycle;
  logic [15:0]     entry_final;
  longint unsigned entry_final_at [16];
  logic [LISTS-1:0]      order_used;
  longint unsigned order_final_at [LISTS];
  logic [LISTS-1:0]      order_armed;
  longint unsigned order_check_at [LISTS];
  longint unsigned derive_final_at [LISTS];

  always_comb begin
    for (int h = 0; h < LISTS; h++) begin
      derive_final_at[h] = 0;
      if (a_in_map[h] && entry_final_at[a_entry[h]] > derive_final_at[h]) begin
        derive_final_at[h] = entry_final_at[a_entry[h]];
      end
      if (b_in_map[h] && entry_final_at[b_entry[h]] > derive_final_at[h]) begin
        derive_final_at[h] = entry_final_at[b_entry[h]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      entry_final <= '0;
      order_used <= '0;
      order_armed <= '0;
    end else begin
      cycle <= cycle + 1;

      if (stage_valid[2] && stage_tag[2].ctu_first) begin
        entry_final <= '0;
      end
      for (int h = 0; h < LISTS; h++) begin
        if (pu_end[h] && rank_small[h]) begin
          entry_final[end_position[h]] <= 1'b1;
          entry_final_at[end_position[h]] <= cycle + 1;
        end
      end

      for (int h = 0; h < LISTS; h++) begin
        if (derive_en[h]) begin
          assert (!a_in_map[h] || entry_final[a_entry[h]])
            else $error("PU %0d reads map entry %0d before it is final",
                        derive_pu[h], a_entry[h]);
          assert (!b_in_map[h] || entry_final[b_entry[h]])
            else $error("PU %0d reads map entry %0d before it is final",
                        derive_pu[h], b_entry[h]);
          order_used[h] <= a_in_map[h] || b_in_map[h];
          order_final_at[h] <= derive_final_at[h];
        end
        if (rank_en[h] && order_armed[h]) begin
          assert (cycle >= order_check_at[h])
            else $error("list %0d ranks its first cost %0d cycles after its MPM entries became final",
                        h, cycle + DEP_GAP - order_check_at[h]);
          order_armed[h] <= 1'b0;
        end
        if (stage_valid[3] && stage_tag[3].pu_first) begin
          order_armed[h] <= order_used[h] && (h == 0 || (stage_tag[3].split
                                                         && stage_tag[3].pu1_valid));
          order_check_at[h] <= order_final_at[h] + DEP_GAP;
        end
      end

      for (int h = 0; h < LISTS; h++) begin
        if (pu_end[h]) begin
          assert (!copy_pending[h] || copy_sent[h])
            else $error("output copy %0d reloaded before it was written", h);
        end
      end
    end
  end
`endif

endmodule
