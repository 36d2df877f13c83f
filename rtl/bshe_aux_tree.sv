// Block-switch and distance tree builder.
// Five trees are built one after another, one symbol per cycle in five passes each: the histogram total,
// the Shannon lengths and their Kraft sum, the greedy pass that completes the code, the first code of each
// length, and the canonical codes. The block-type and block-count trees keep their lengths and codes in
// registers for the header and the emitter; the distance tree writes its codes over its histogram in the
// distance memory and keeps only its lengths here.
module bshe_aux_tree
  import bshe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  phase_t             phase,
  input  logic               start,

  input  logic [13:0][11:0]  lit_bt_hist,
  input  logic [25:0][11:0]  lit_bc_hist,
  input  logic [13:0][11:0]  cmd_bt_hist,
  input  logic [25:0][11:0]  cmd_bc_hist,

  output logic               dist_ce,
  output logic               dist_we,
  output logic [5:0]         dist_addr,
  output logic [27:0]        dist_wdata,
  input  logic [27:0]        dist_rdata,

  input  logic [2:0]         aux_tree_sel,
  input  logic [3:0]         aux_item,
  output logic [31:0]        aux_info_data,

  input  logic [2:0]         aux_len_sel,
  input  logic [2:0]         aux_len_group,
  output logic [31:0]        aux_len_data,

  input  logic [1:0]         aux_code_sel,
  input  logic [4:0]         aux_code_sym,
  output logic [18:0]        aux_code,

  input  logic               aux_type_sel,
  input  logic [3:0]         aux_type_sym,
  output logic [18:0]        aux_type_code,

  output logic               done
);

  // trees: literal block type, literal block count, command block type, command block count, distance
  localparam int TREES = 5;
  localparam int SYMBOLS = 144;
  localparam int CODED = 80;
  localparam int DIST_TREE = 4;

  // Totals stay at or below 2,048, so no length exceeds 11.
  localparam int MAX_LEN = 11;

  typedef enum logic [2:0] {
    P_IDLE    = 3'd0,
    P_SUM     = 3'd1,
    P_SHANNON = 3'd2,
    P_GREEDY  = 3'd3,
    P_FIRST   = 3'd4,
    P_ASSIGN  = 3'd5
  } pass_t;

  function automatic logic [6:0] tree_size(input logic [2:0] tree);
    case (tree)
      3'd0, 3'd2: return 7'd14;
      3'd1, 3'd3: return 7'd26;
      default: return 7'd64;
    endcase
  endfunction

  function automatic logic [7:0] tree_base(input logic [2:0] tree);
    case (tree)
      3'd0: return 8'd0;
      3'd1: return 8'd14;
      3'd2: return 8'd40;
      3'd3: return 8'd54;
      default: return 8'd80;
    endcase
  endfunction

  // smallest l >= 1 with count << l >= total
  function automatic logic [3:0] shannon_length(input logic [11:0] count, input logic [11:0] total);
    logic [3:0] length;
    length = 4'(MAX_LEN);
    for (int l = MAX_LEN; l >= 1; l--) begin
      if (({12'd0, count} << l) >= {12'd0, total}) length = 4'(l);
    end
    return length;
  endfunction

  function automatic logic [10:0] reverse_code(input logic [10:0] code, input logic [3:0] length);
    logic [10:0] reversed;
    for (int b = 0; b < 11; b++) begin
      reversed[b] = code[10 - b];
    end
    return reversed >> (4'd11 - length);
  endfunction

  logic gated_clk;

  bshe_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase == PH_TREES || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // tree storage
  logic [3:0]  len_q [SYMBOLS];
  logic [10:0] code_q [CODED];
  logic [1:0]  used_class_q [TREES];
  logic [5:0]  single_q [TREES];
  logic [5:0]  last_q [TREES];
  logic [6:0]  cl_hist_q [TREES][MAX_LEN + 1];

  // pass control
  pass_t       pass_q;
  logic [2:0]  tree_q;
  logic [6:0]  issue_sym_q;
  logic        issuing_q;
  logic        drained;
  logic        pass_end;
  logic        begin_tree;

  // per-tree working state
  logic [11:0] total_q;
  logic [1:0]  used_q;
  logic [15:0] kraft_q;
  logic [15:0] room_q;
  logic [6:0]  bl_count_q [1:MAX_LEN];
  logic [10:0] next_code_q [1:MAX_LEN];
  logic [11:0] first_acc_q;
  logic [3:0]  first_len_q;

  // symbol pipeline
  logic        p0_valid;
  logic [6:0]  p0_sym;
  logic        p1_valid;
  logic [6:0]  p1_sym;
  logic        p2_valid;
  logic [6:0]  p2_sym;
  logic [11:0] p2_count;
  logic [3:0]  p2_len;
  logic        p3_valid;
  logic [3:0]  p3_len;

  logic [11:0] p1_count;
  logic [7:0]  p1_index;
  logic [7:0]  p2_index;
  logic [7:0]  p3_index;

  // Array reads decoded against each index, so that no index can leave its array: an index outside
  // reads zero, and the reference and the netlist agree on every value of it.
  logic [3:0]  p1_len;
  logic [6:0]  first_prev_count;
  logic [10:0] p2_next_code;

  // greedy step
  logic [15:0] share;
  logic [3:0]  share_log;
  logic [3:0]  greedy_len;
  logic [15:0] greedy_room;

  // issue
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      p0_sym <= '0;
      dist_ce <= 1'b0;
      dist_we <= 1'b0;
      dist_addr <= '0;
    end
    else begin
      p0_valid <= issuing_q;
      p0_sym <= issue_sym_q;
      dist_ce <= (issuing_q && tree_q == 3'(DIST_TREE) && (pass_q == P_SUM || pass_q == P_SHANNON))
               || (p2_valid && tree_q == 3'(DIST_TREE) && pass_q == P_ASSIGN);
      dist_we <= p2_valid && tree_q == 3'(DIST_TREE) && pass_q == P_ASSIGN;
      if (p2_valid && pass_q == P_ASSIGN) begin
        dist_addr <= p2_sym[5:0];
      end
      else begin
        dist_addr <= issue_sym_q[5:0];
      end
    end
  end

  // histogram count and stored length of the symbol read
  always_comb begin
    p1_count = '0;
    case (tree_q)
      3'd0: begin
        for (int s = 0; s < 14; s++) begin
          if (p1_sym == 7'(s)) p1_count = lit_bt_hist[s];
        end
      end
      3'd1: begin
        for (int s = 0; s < 26; s++) begin
          if (p1_sym == 7'(s)) p1_count = lit_bc_hist[s];
        end
      end
      3'd2: begin
        for (int s = 0; s < 14; s++) begin
          if (p1_sym == 7'(s)) p1_count = cmd_bt_hist[s];
        end
      end
      3'd3: begin
        for (int s = 0; s < 26; s++) begin
          if (p1_sym == 7'(s)) p1_count = cmd_bc_hist[s];
        end
      end
      default: p1_count = dist_rdata[11:0];
    endcase
  end

  assign p1_index = tree_base(tree_q) + {1'b0, p1_sym};

  always_comb begin
    p1_len = '0;
    for (int i = 0; i < SYMBOLS; i++) begin
      if (p1_index == 8'(i)) p1_len = len_q[i];
    end
  end

  // count of the length below first_len_q; none below length 1
  always_comb begin
    first_prev_count = '0;
    for (int l = 1; l < MAX_LEN; l++) begin
      if (first_len_q == 4'(l + 1)) first_prev_count = bl_count_q[l];
    end
  end

  always_comb begin
    p2_next_code = '0;
    for (int l = 1; l <= MAX_LEN; l++) begin
      if (p2_len == 4'(l)) p2_next_code = next_code_q[l];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end
    else begin
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid && (pass_q == P_SHANNON || pass_q == P_GREEDY);
    end
  end

  always_ff @(posedge gated_clk) begin
    p1_sym <= p0_sym;
    p2_sym <= p1_sym;
    p2_index <= p1_index;
    p2_count <= p1_valid ? p1_count : 12'd0;
    p2_len <= p1_len;
    p3_index <= p2_index;
    if (pass_q == P_GREEDY) begin
      p3_len <= (p2_len == 4'd0) ? 4'd0 : greedy_len;
    end
    else begin
      p3_len <= (p2_count == 12'd0) ? 4'd0 : shannon_length(p2_count, total_q);
    end
  end

  // greedy step: X = D + 2^(15 - len), new length max(1, 15 - floor(log2 X)), D = X - 2^(15 - new length)
  always_comb begin
    share = room_q + (16'd1 << (4'd15 - p2_len));
    share_log = 4'd0;
    for (int b = 1; b < 16; b++) begin
      if (share[b]) share_log = 4'(b);
    end
    greedy_len = (share_log >= 4'd14) ? 4'd1 : 4'd15 - share_log;
    greedy_room = share - (16'd1 << (4'd15 - greedy_len));
  end

  // pass sequencing
  assign drained = !issuing_q && !p0_valid && !p1_valid && !p2_valid && !p3_valid;
  assign pass_end = issuing_q && issue_sym_q == tree_size(tree_q) - 7'd1;
  assign begin_tree = (pass_q == P_IDLE && start && phase == PH_TREES)
                   || (pass_q == P_SUM && drained && used_q != 2'd2 && tree_q != 3'(DIST_TREE))
                   || (pass_q == P_ASSIGN && drained && !dist_ce && tree_q != 3'(DIST_TREE));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pass_q <= P_IDLE;
      tree_q <= '0;
      issuing_q <= 1'b0;
      issue_sym_q <= '0;
      first_len_q <= '0;
      first_acc_q <= '0;
      done <= 1'b0;
    end
    else begin
      done <= 1'b0;
      if (issuing_q) begin
        issue_sym_q <= issue_sym_q + 7'd1;
        if (pass_end) begin
          issuing_q <= 1'b0;
        end
      end

      case (pass_q)
        P_IDLE: begin
          if (start && phase == PH_TREES) begin
            pass_q <= P_SUM;
            tree_q <= '0;
            issuing_q <= 1'b1;
            issue_sym_q <= '0;
          end
        end

        P_SUM: begin
          if (drained) begin
            issue_sym_q <= '0;
            if (used_q == 2'd2) begin
              pass_q <= P_SHANNON;
              issuing_q <= 1'b1;
            end
            else if (tree_q == 3'(DIST_TREE)) begin
              // The distance memory still holds counts, so a tree of one symbol is written as zero codes.
              pass_q <= P_ASSIGN;
              issuing_q <= 1'b1;
            end
            else begin
              tree_q <= tree_q + 3'd1;
              pass_q <= P_SUM;
              issuing_q <= 1'b1;
            end
          end
        end

        P_SHANNON: begin
          if (drained) begin
            pass_q <= P_GREEDY;
            issuing_q <= 1'b1;
            issue_sym_q <= '0;
          end
        end

        P_GREEDY: begin
          if (drained) begin
            pass_q <= P_FIRST;
            first_len_q <= 4'd1;
            first_acc_q <= '0;
          end
        end

        P_FIRST: begin
          first_acc_q <= (first_acc_q + {5'd0, first_prev_count}) << 1;
          first_len_q <= first_len_q + 4'd1;
          if (first_len_q == 4'(MAX_LEN)) begin
            pass_q <= P_ASSIGN;
            issuing_q <= 1'b1;
            issue_sym_q <= '0;
          end
        end

        P_ASSIGN: begin
          if (drained && !dist_ce) begin
            issue_sym_q <= '0;
            if (tree_q == 3'(DIST_TREE)) begin
              pass_q <= P_IDLE;
              done <= 1'b1;
            end
            else begin
              tree_q <= tree_q + 3'd1;
              pass_q <= P_SUM;
              issuing_q <= 1'b1;
            end
          end
        end

        default: pass_q <= P_IDLE;
      endcase
    end
  end

  // first code of each length: code = (code + bl_count[l - 1]) << 1
  always_ff @(posedge gated_clk) begin
    if (pass_q == P_FIRST) begin
      for (int l = 1; l <= MAX_LEN; l++) begin
        if (first_len_q == 4'(l)) begin
          next_code_q[l] <= 11'((first_acc_q + ((l == 1) ? 12'd0 : {5'd0, bl_count_q[l - 1]})) << 1);
        end
      end
    end
    else if (pass_q == P_ASSIGN && p2_valid && p2_len != 4'd0) begin
      for (int l = 1; l <= MAX_LEN; l++) begin
        if (p2_len == 4'(l)) begin
          next_code_q[l] <= next_code_q[l] + 11'd1;
        end
      end
    end
  end

  // per-tree sums
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      total_q <= '0;
      used_q <= '0;
      kraft_q <= '0;
      room_q <= '0;
    end
    else if (begin_tree) begin
      total_q <= '0;
      used_q <= '0;
      kraft_q <= '0;
    end
    else begin
      if (pass_q == P_SUM && p2_valid) begin
        total_q <= total_q + p2_count;
        if (p2_count != 12'd0 && used_q != 2'd2) begin
          used_q <= used_q + 2'd1;
        end
      end
      if (p3_valid && pass_q == P_SHANNON && p3_len != 4'd0) begin
        kraft_q <= kraft_q + (16'd1 << (4'd15 - p3_len));
      end
      if (pass_q == P_SHANNON && drained) begin
        room_q <= 16'h8000 - kraft_q;
      end
      else if (pass_q == P_GREEDY && p2_valid && p2_len != 4'd0) begin
        room_q <= greedy_room;
      end
    end
  end

  // tree information and code-length histograms
  always_ff @(posedge gated_clk) begin
    if (!rst_n || (start && phase == PH_TREES)) begin
      for (int t = 0; t < TREES; t++) begin
        used_class_q[t] <= '0;
        single_q[t] <= '0;
        last_q[t] <= '0;
        for (int v = 0; v <= MAX_LEN; v++) begin
          cl_hist_q[t][v] <= '0;
        end
      end
    end
    else begin
      if (pass_q == P_SUM && p2_valid && p2_count != 12'd0) begin
        used_class_q[tree_q] <= (used_q == 2'd0) ? 2'd1 : 2'd2;
        last_q[tree_q] <= p2_sym[5:0];
        if (used_q == 2'd0) begin
          single_q[tree_q] <= p2_sym[5:0];
        end
      end
      for (int t = 0; t < TREES; t++) begin
        if (pass_q == P_GREEDY && p2_valid && tree_q == 3'(t) && p2_sym[5:0] <= last_q[t]) begin
          for (int v = 0; v <= MAX_LEN; v++) begin
            if (((p2_len == 4'd0) ? 4'd0 : greedy_len) == 4'(v)) begin
              cl_hist_q[t][v] <= cl_hist_q[t][v] + 7'd1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pass_q == P_SUM && drained) begin
      for (int l = 1; l <= MAX_LEN; l++) begin
        bl_count_q[l] <= '0;
      end
    end
    else if (pass_q == P_GREEDY && p2_valid && p2_len != 4'd0) begin
      for (int l = 1; l <= MAX_LEN; l++) begin
        if (greedy_len == 4'(l)) begin
          bl_count_q[l] <= bl_count_q[l] + 7'd1;
        end
      end
    end
  end

  // lengths and codes
  always_ff @(posedge gated_clk) begin
    if (start && phase == PH_TREES) begin
      for (int i = 0; i < SYMBOLS; i++) begin
        len_q[i] <= '0;
      end
      for (int i = 0; i < CODED; i++) begin
        code_q[i] <= '0;
      end
    end
    else begin
      if (p3_valid) begin
        len_q[p3_index] <= p3_len;
      end
      if (pass_q == P_ASSIGN && p2_valid && p2_len != 4'd0 && tree_q != 3'(DIST_TREE)) begin
        code_q[p2_index[6:0]] <= reverse_code(p2_next_code, p2_len);
      end
    end
  end

  // distance codes over the distance histogram
  always_ff @(posedge gated_clk) begin
    if (p2_len == 4'd0) begin
      dist_wdata <= '0;
    end
    else begin
      dist_wdata <= {9'd0, p2_len, 4'd0, reverse_code(p2_next_code, p2_len)};
    end
  end

  // tree information for the header
  always_comb begin
    aux_info_data = '0;
    for (int t = 0; t < TREES; t++) begin
      if (aux_tree_sel == 3'(t)) begin
        if (aux_item == 4'd0) begin
          aux_info_data = {2'd0, used_class_q[t], 2'd0, 4'd0, single_q[t], 6'd0, 4'd0, last_q[t]};
        end
        for (int i = 1; i <= (MAX_LEN + 1) / 2; i++) begin
          if (aux_item == 4'(i)) begin
            aux_info_data = {9'd0, cl_hist_q[t][2 * i - 1], 9'd0, cl_hist_q[t][2 * i - 2]};
          end
        end
      end
    end
  end

  // eight lengths of a group
  always_comb begin
    aux_len_data = '0;
    for (int t = 0; t < TREES; t++) begin
      if (aux_len_sel == 3'(t)) begin
        for (int g = 0; g < 8; g++) begin
          if (aux_len_group == 3'(g)) begin
            for (int j = 0; j < 8; j++) begin
              if (8 * g + j < tree_size(3'(t))) begin
                aux_len_data[4 * j +: 4] = len_q[tree_base(3'(t)) + 8'(8 * g + j)];
              end
            end
          end
        end
      end
    end
  end

  // block-count codes for the emitter and the header
  // Block types have their own port, so sel 0 and 2 read zero here.
  always_comb begin
    aux_code = '0;
    for (int s = 0; s < 26; s++) begin
      if (aux_code_sym == 5'(s)) begin
        if (aux_code_sel == 2'd1) begin
          aux_code = {len_q[14 + s], 4'd0, code_q[14 + s]};
        end
        if (aux_code_sel == 2'd3) begin
          aux_code = {len_q[54 + s], 4'd0, code_q[54 + s]};
        end
      end
    end
  end

  always_comb begin
    aux_type_code = '0;
    for (int s = 0; s < 14; s++) begin
      if (aux_type_sym == 4'(s)) begin
        aux_type_code = aux_type_sel ? {len_q[40 + s], 4'd0, code_q[40 + s]} : {len_q[s], 4'd0, code_q[s]};
      end
    end
  end

endmodule
