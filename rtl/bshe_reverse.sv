// Reverse walk of a refinement pass.
// Positions are visited from the last entry to the first, two cycles each. Each entry of a category gets its
// type from the switch field and the category's current type, and is recounted into that lane. The switch
// memory is read a word ahead, and in pass 2 each word is written back with the block records once its lowest
// position is done. Pass 2 also counts the block-count symbols and keeps the lanes in order of first use with a
// move-to-front list, whose entries count the switches into their lane, so the block-type histogram needs no
// renumbering afterwards.
module bshe_reverse
  import bshe_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  phase_t                 phase,
  input  logic                   start,
  input  logic                   pass2,
  input  logic [11:0]            blk_n,
  input  logic [63:0]            snap_cmap,

  output logic                   buf_ce,
  output logic [10:0]            buf_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [38:0]            buf_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                   sw_ce,
  output logic                   sw_we,
  output logic [7:0]             sw_addr,
  output logic [127:0]           sw_wdata,
  input  logic [127:0]           sw_rdata,

  output logic                   cnt_valid,
  output logic [3:0]             cnt_lane,
  output logic                   cnt_kind,
  output logic                   cnt_tree,
  output logic [9:0]             cnt_sym,

  output logic [3:0]             lit_ntypes,
  output logic [LANES-1:0][3:0]  lit_num,
  output logic [11:0][3:0]       lit_lane_of,
  output logic [3:0]             lit_first_lane,
  output logic [11:0]            lit_first_len,
  output logic [13:0][11:0]      lit_bt_hist,
  output logic [25:0][11:0]      lit_bc_hist,
  output logic [3:0]             cmd_ntypes,
  output logic [LANES-1:0][3:0]  cmd_num,
  output logic [11:0][3:0]       cmd_lane_of,
  output logic [3:0]             cmd_first_lane,
  output logic [11:0]            cmd_first_len,
  output logic [13:0][11:0]      cmd_bt_hist,
  output logic [25:0][11:0]      cmd_bc_hist,

  output logic                   done
);

  localparam int COUNT_DRAIN = 8;

  // end of the walk, counted from the last entry read
  localparam int FIRST_LIT = 3;
  localparam int FIRST_CMD = 4;
  localparam int NUMBER_START = 6;
  localparam int FINISH_END = NUMBER_START + LANES + COUNT_DRAIN;
  localparam int CODES = 22;

  // block-count code bases up to the longest block of 2,048
  localparam logic [11:0] BLOCK_BASE [CODES] = '{
    12'd1, 12'd5, 12'd9, 12'd13, 12'd17, 12'd25, 12'd33, 12'd41, 12'd49, 12'd65, 12'd81,
    12'd97, 12'd113, 12'd145, 12'd177, 12'd209, 12'd241, 12'd305, 12'd369, 12'd497, 12'd753, 12'd1265
  };

  // walk
  logic        walk_q;
  logic        half_q;
  logic [10:0] pos_q;
  logic        read_valid_q;
  logic [10:0] read_pos_q;
  logic        dec_valid_q;
  logic [10:0] dec_pos_q;
  logic [15:0] entry_q;
  logic [4:0]  finish_q;
  logic        finishing_q;

  // switch words
  logic [127:0] word_q;
  logic [127:0] next_word_q;
  logic [7:0]   first_word;
  logic         read_word_q;
  logic         read_next_q;
  logic         load_word_q;
  logic         load_next_q;
  logic         swap_q;
  logic         prefetch_q;
  logic [7:0]   prefetch_addr_q;
  logic         prologue_q;

  // type decision
  logic        is_literal;
  logic        is_a;
  logic        in_category;
  logic [15:0] field;
  logic [3:0]  cur;
  logic        cur_valid;
  logic [11:0] run;
  logic [3:0]  lane;
  logic        record;
  logic [1:0][3:0]  cur_q;
  logic [1:0]       cur_valid_q;
  logic [1:0][11:0] run_q;

  // block events, one cycle after the decision
  logic        event_valid_q;
  logic        event_cmd_q;
  logic [3:0]  event_lane_q;
  logic [11:0] event_run_q;
  logic        event_count_q;
  logic [CODES-1:0] at_least;
  logic [CODES-1:0] code_hot;

  // first-use lists, lane and switch count per entry
  logic [1:0][LANES-1:0][3:0]  list_lane_q;
  logic [1:0][LANES-1:0][11:0] list_count_q;
  logic [1:0][3:0]             list_size_q;
  logic [LANES-1:0] match;
  logic [LANES-1:0] seen;
  logic [11:0]      hit_count;
  logic             found;
  logic [1:0][CODES-1:0][11:0] count_hist_q;
  logic [11:0] count_old;
  logic [11:0] count_new;
  logic [3:0]  number_q;
  logic [3:0]  number_lane;
  logic [3:0]  number_lane_cmd;
  logic [1:0]  number_valid;

  // walk control
  assign first_word = 8'((blk_n - 12'd1) >> 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_q <= 1'b0;
      half_q <= 1'b0;
      prologue_q <= 1'b0;
      finishing_q <= 1'b0;
      finish_q <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      prologue_q <= phase == PH_REV && start;
      if (phase == PH_REV && start) begin
        walk_q <= 1'b1;
        half_q <= 1'b1;
      end else if (walk_q) begin
        half_q <= !half_q;
        if (!half_q && pos_q == 11'd0) begin
          walk_q <= 1'b0;
          finishing_q <= 1'b1;
          finish_q <= 5'd0;
        end
      end else if (finishing_q) begin
        finish_q <= finish_q + 5'd1;
        if (finish_q == 5'(FINISH_END)) begin
          finishing_q <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PH_REV && start) begin
      pos_q <= 11'(blk_n - 12'd1);
    end else if (walk_q && !half_q) begin
      pos_q <= pos_q - 11'd1;
    end
  end

  // entry reads, two cycles per position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_ce <= 1'b0;
      read_valid_q <= 1'b0;
      dec_valid_q <= 1'b0;
    end else begin
      buf_ce <= walk_q && !half_q;
      read_valid_q <= buf_ce;
      dec_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_q && !half_q) begin
      buf_addr <= pos_q;
    end
    read_pos_q <= buf_addr;
    dec_pos_q <= read_pos_q;
    entry_q <= {buf_rdata[38:37], buf_rdata[13:0]};
  end

  // switch memory, two words at the start and then one word ahead at each word boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_ce <= 1'b0;
      sw_we <= 1'b0;
      sw_addr <= 8'd0;
      read_word_q <= 1'b0;
      read_next_q <= 1'b0;
      load_word_q <= 1'b0;
      load_next_q <= 1'b0;
      swap_q <= 1'b0;
      prefetch_q <= 1'b0;
    end else begin
      sw_ce <= 1'b0;
      sw_we <= 1'b0;
      read_word_q <= 1'b0;
      read_next_q <= 1'b0;
      swap_q <= 1'b0;
      prefetch_q <= 1'b0;
      if (phase == PH_REV && start) begin
        sw_ce <= 1'b1;
        sw_addr <= first_word;
        read_word_q <= 1'b1;
      end else if (prologue_q && sw_addr != 8'd0) begin
        sw_ce <= 1'b1;
        sw_addr <= sw_addr - 8'd1;
        read_next_q <= 1'b1;
      end else if (dec_valid_q && dec_pos_q[2:0] == 3'd0) begin
        sw_ce <= pass2;
        sw_we <= pass2;
        sw_addr <= dec_pos_q[10:3];
        swap_q <= 1'b1;
        prefetch_q <= dec_pos_q[10:4] != 7'd0;
        prefetch_addr_q <= dec_pos_q[10:3] - 8'd2;
      end else if (prefetch_q) begin
        sw_ce <= 1'b1;
        sw_addr <= prefetch_addr_q;
        read_next_q <= 1'b1;
      end
      load_word_q <= read_word_q;
      load_next_q <= read_next_q;
    end
  end

  assign sw_wdata = word_q;

  // type of the position
  assign is_literal = dec_valid_q && !entry_q[15];
  assign is_a = dec_valid_q && entry_q[15:14] == 2'b10;
  assign in_category = is_literal || is_a;
  assign field = word_q[16 * dec_pos_q[2:0] +: 16];
  assign cur = cur_q[is_a];
  assign cur_valid = cur_valid_q[is_a];
  assign run = run_q[is_a];
  assign lane = !cur_valid || field[cur] ? field[15:12] : cur;
  assign record = pass2 && in_category && cur_valid && lane != cur;

  always_ff @(posedge clk) begin
    if (phase == PH_REV && start) begin
      cur_valid_q <= 2'b00;
      run_q <= '0;
    end else if (in_category) begin
      cur_q[is_a] <= lane;
      cur_valid_q[is_a] <= 1'b1;
      run_q[is_a] <= record ? 12'd1 : run + 12'd1;
    end
  end

  // Pass 2 rewrites every field of the word, with a record at the last position of a block and zero elsewhere.
  // Each field is written under a compare of its own, because Yosys turns a write at a variable part-select
  // into a select at a negative offset, which Verilator reads from bit 0.
  always_ff @(posedge clk) begin
    if (load_word_q) begin
      word_q <= sw_rdata;
    end else if (swap_q) begin
      word_q <= next_word_q;
    end else if (dec_valid_q && pass2) begin
      for (int j = 0; j < 8; j++) begin
        if (dec_pos_q[2:0] == 3'(j)) begin
          word_q[16 * j +: 16] <= record ? {1'b1, cur, run[10:0] - 11'd1} : 16'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_next_q) begin
      next_word_q <= sw_rdata;
    end
  end

  // recount request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_valid <= 1'b0;
      cnt_lane <= 4'd0;
      cnt_kind <= 1'b0;
      cnt_tree <= 1'b0;
      cnt_sym <= 10'd0;
    end else begin
      cnt_valid <= in_category;
      cnt_lane <= in_category ? lane : 4'd0;
      cnt_kind <= is_a;
      cnt_tree <= is_literal && snap_cmap[entry_q[13:8]];
      cnt_sym <= is_a ? entry_q[9:0] : (is_literal ? {2'd0, entry_q[7:0]} : 10'd0);
    end
  end

  // block events, the records of the walk and then the first block of each category
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid_q <= 1'b0;
    end else if (finishing_q && pass2 && finish_q == 5'(FIRST_LIT)) begin
      event_valid_q <= cur_valid_q[0];
    end else if (finishing_q && pass2 && finish_q == 5'(FIRST_CMD)) begin
      event_valid_q <= cur_valid_q[1];
    end else begin
      event_valid_q <= record;
    end
  end

  always_ff @(posedge clk) begin
    if (finishing_q && finish_q == 5'(FIRST_LIT)) begin
      event_cmd_q <= 1'b0;
      event_lane_q <= cur_q[0];
      event_run_q <= run_q[0];
      event_count_q <= 1'b0;
    end else if (finishing_q && finish_q == 5'(FIRST_CMD)) begin
      event_cmd_q <= 1'b1;
      event_lane_q <= cur_q[1];
      event_run_q <= run_q[1];
      event_count_q <= 1'b0;
    end else begin
      event_cmd_q <= is_a;
      event_lane_q <= cur;
      event_run_q <= run;
      event_count_q <= 1'b1;
    end
  end

  // block-count code of the event's length
  always_comb begin
    for (int i = 0; i < CODES; i++) begin
      at_least[i] = event_run_q >= BLOCK_BASE[i];
    end
    for (int i = 0; i < CODES - 1; i++) begin
      code_hot[i] = at_least[i] && !at_least[i + 1];
    end
    code_hot[CODES - 1] = at_least[CODES - 1];
  end

  // one increment per event, so a single adder serves every count
  always_comb begin
    count_old = 12'd0;
    for (int i = 0; i < CODES; i++) begin
      count_old = count_old | (code_hot[i] ? count_hist_q[event_cmd_q][i] : 12'd0);
    end
  end

  assign count_new = count_old + 12'd1;

  always_ff @(posedge clk) begin
    if (phase == PH_REV && start && pass2) begin
      count_hist_q <= '0;
    end else if (event_valid_q) begin
      for (int i = 0; i < CODES; i++) begin
        if (code_hot[i]) begin
          count_hist_q[event_cmd_q][i] <= count_new;
        end
      end
    end
  end

  // move the event's lane to the front of its category's list
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      match[n] = 4'(n) < list_size_q[event_cmd_q] && list_lane_q[event_cmd_q][n] == event_lane_q;
    end
    for (int n = 0; n < LANES; n++) begin
      seen[n] = 1'b0;
      for (int m = 0; m < n; m++) begin
        seen[n] = seen[n] | match[m];
      end
    end
    found = |match;
    hit_count = 12'd0;
    for (int n = 0; n < LANES; n++) begin
      hit_count = hit_count | (match[n] ? list_count_q[event_cmd_q][n] : 12'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PH_REV && start && pass2) begin
      list_lane_q <= '0;
      list_count_q <= '0;
      list_size_q <= '0;
    end else if (event_valid_q) begin
      list_lane_q[event_cmd_q][0] <= event_lane_q;
      list_count_q[event_cmd_q][0] <= hit_count + {11'd0, event_count_q};
      for (int n = 1; n < LANES; n++) begin
        if (!seen[n]) begin
          list_lane_q[event_cmd_q][n] <= list_lane_q[event_cmd_q][n - 1];
          list_count_q[event_cmd_q][n] <= list_count_q[event_cmd_q][n - 1];
        end
      end
      if (!found) begin
        list_size_q[event_cmd_q] <= list_size_q[event_cmd_q] + 4'd1;
      end
    end
  end

  // lane to number, one list entry per cycle once both first blocks are in
  always_ff @(posedge clk) begin
    if (finishing_q && finish_q == 5'(NUMBER_START - 1)) begin
      number_q <= 4'd0;
    end else begin
      number_q <= number_q + 4'd1;
    end
  end

  always_comb begin
    number_lane = 4'd0;
    number_lane_cmd = 4'd0;
    for (int n = 0; n < LANES; n++) begin
      if (number_q == 4'(n)) begin
        number_lane = list_lane_q[0][n];
        number_lane_cmd = list_lane_q[1][n];
      end
    end
  end

  assign number_valid[0] = finishing_q && pass2 && finish_q >= 5'(NUMBER_START) && number_q < list_size_q[0];
  assign number_valid[1] = finishing_q && pass2 && finish_q >= 5'(NUMBER_START) && number_q < list_size_q[1];

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (number_valid[0] && number_lane == 4'(k)) begin
        lit_num[k] <= number_q;
      end
      if (number_valid[1] && number_lane_cmd == 4'(k)) begin
        cmd_num[k] <= number_q;
      end
    end
  end

  // results held for the trees, header and data phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_first_lane <= 4'd0;
      lit_first_len <= 12'd0;
      cmd_first_lane <= 4'd0;
      cmd_first_len <= 12'd0;
    end else if (finishing_q && pass2 && finish_q == 5'(FIRST_LIT)) begin
      lit_first_lane <= cur_valid_q[0] ? cur_q[0] : 4'd0;
      lit_first_len <= cur_valid_q[0] ? run_q[0] : 12'd0;
      cmd_first_lane <= cur_valid_q[1] ? cur_q[1] : 4'd0;
      cmd_first_len <= cur_valid_q[1] ? run_q[1] : 12'd0;
    end
  end

  assign lit_ntypes = list_size_q[0] == 4'd0 ? 4'd1 : list_size_q[0];
  assign cmd_ntypes = list_size_q[1] == 4'd0 ? 4'd1 : list_size_q[1];

  always_comb begin
    lit_lane_of = '0;
    cmd_lane_of = '0;
    lit_bt_hist = '0;
    cmd_bt_hist = '0;
    lit_bc_hist = '0;
    cmd_bc_hist = '0;
    for (int n = 0; n < LANES; n++) begin
      lit_lane_of[n] = list_lane_q[0][n];
      cmd_lane_of[n] = list_lane_q[1][n];
      lit_bt_hist[n + 2] = list_count_q[0][n];
      cmd_bt_hist[n + 2] = list_count_q[1][n];
    end
    for (int i = 0; i < CODES; i++) begin
      lit_bc_hist[i] = count_hist_q[0][i];
      cmd_bc_hist[i] = count_hist_q[1][i];
    end
  end

endmodule
