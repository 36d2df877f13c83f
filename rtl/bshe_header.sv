// Meta-block header writer.
// A step machine walks the header fields in order and issues one request per cycle: a lane or aux read,
// or a word made here (plain field bits, context map entries, code-length code lengths). Every request's
// data comes back after the lanes' read latency, so all of them keep their order through one queue and a
// lookup-and-merge pipeline that turns eight 4-bit values per cycle into one packer put. For each complex
// tree the machine first reads the tree's information and code-length histogram, then builds the
// code-length code (Shannon lengths capped at 5, greedy completion, canonical codes) before its lengths
// are streamed through the pipeline's lookup table.
module bshe_header
  import bshe_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  phase_t                 phase,
  input  logic                   start,
  input  logic [24:0]            blk_mlen,
  input  logic [63:0]            snap_cmap,
  input  logic [1:0]             snap_cmode,

  input  logic [3:0]             lit_ntypes,
  input  logic [11:0][3:0]       lit_lane_of,
  input  logic [11:0]            lit_first_len,
  input  logic [3:0]             cmd_ntypes,
  input  logic [11:0][3:0]       cmd_lane_of,
  input  logic [11:0]            cmd_first_len,

  output logic [2:0]             aux_tree_sel,
  output logic [3:0]             aux_item,
  input  logic [31:0]            aux_info_data,
  output logic [2:0]             aux_len_sel,
  output logic [2:0]             aux_len_group,
  input  logic [31:0]            aux_len_data,
  output logic [1:0]             aux_code_sel,
  output logic [4:0]             aux_code_sym,
  input  logic [18:0]            aux_code,

  output logic [LANES-1:0]       ext_valid,
  output logic [1:0]             ext_op,
  output logic [2:0]             ext_slot,
  output logic [7:0]             ext_addr,
  input  logic [31:0]            ext_data,

  output logic                   pk_valid,
  output logic [63:0]            pk_bits,
  output logic [6:0]             pk_len,
  output logic                   pk_last,
  input  logic                   pk_ready,

  output logic                   done
);

  localparam int DEPTH = 8;

  // word modes: code-length table, context map entries, fixed code of code-length code lengths, plain bits
  localparam logic [1:0] MODE_TABLE = 2'd0;
  localparam logic [1:0] MODE_MAP = 2'd1;
  localparam logic [1:0] MODE_FIXED = 2'd2;
  localparam logic [1:0] MODE_PLAIN = 2'd3;

  // tree sources
  localparam logic [1:0] SRC_LANE = 2'd0;
  localparam logic [1:0] SRC_AUX = 2'd1;
  localparam logic [1:0] SRC_MAP = 2'd2;

  typedef enum logic [4:0] {
    S_IDLE,
    S_MLEN,
    S_LIT_TYPES,
    S_LIT_COUNT_TREE,
    S_LIT_FIRST_LOOK,
    S_LIT_FIRST,
    S_CMD_TYPES,
    S_CMD_COUNT_TREE,
    S_CMD_FIRST_LOOK,
    S_CMD_FIRST,
    S_MODES,
    S_NTREES,
    S_MAP,
    S_IMTF,
    S_LIT_TREE,
    S_LIT_NEXT,
    S_CMD_TREE,
    S_CMD_NEXT,
    S_DIST_TREE,
    S_FINISH,
    T_INFO,
    T_WAIT,
    T_DECIDE,
    T_GREEDY,
    T_DRAIN,
    T_COUNT,
    T_FIRST,
    T_ASSIGN,
    T_HEADER,
    T_STREAM
  } step_t;

  typedef struct packed {
    logic       valid;
    logic       info;
    logic [3:0] item;
    logic [1:0] mode;
    logic [5:0] count;
    logic [3:0] kind;
  } tag_t;

  typedef struct packed {
    logic [1:0]  mode;
    logic [5:0]  count;
    logic [3:0]  kind;
    logic [31:0] data;
  } word_t;

  // order of the code-length code lengths, RFC 7932 section 3.5
  function automatic logic [4:0] code_length_order(input int index);
    case (index)
      0: return 5'd1;
      1: return 5'd2;
      2: return 5'd3;
      3: return 5'd4;
      4: return 5'd0;
      5: return 5'd5;
      6: return 5'd17;
      7: return 5'd6;
      8: return 5'd16;
      default: return 5'(index - 2);
    endcase
  endfunction

  // variable-length code of NBLTYPES - 1 and NTREES - 1, RFC 7932 section 9.2
  function automatic logic [12:0] var_length_code(input logic [4:0] value);
    logic [2:0] n;
    logic [7:0] bits;
    if (value == 5'd0) begin
      return {8'd0, 5'd1};
    end
    n = 3'd0;
    for (int b = 1; b < 5; b++) begin
      if (value[b]) n = 3'(b);
    end
    bits = 8'd1 | ({4'd0, n, 1'b0}) | ({3'd0, value - (5'd1 << n)} << 4);
    return {bits, 5'd4 + {2'd0, n}};
  endfunction

  // number of bits of a value
  function automatic logic [3:0] bit_length(input logic [4:0] value);
    logic [3:0] length;
    length = 4'd0;
    for (int b = 0; b < 5; b++) begin
      if (value[b]) length = 4'(b + 1);
    end
    return length;
  endfunction

  // smallest l in 1 to 4 with count << l >= total, else 5
  function automatic logic [2:0] capped_shannon(input logic [9:0] count, input logic [10:0] total);
    logic [2:0] length;
    length = 3'd5;
    for (int l = 4; l >= 1; l--) begin
      if (({4'd0, count} << l) >= {3'd0, total}) length = 3'(l);
    end
    return (count == 10'd0) ? 3'd0 : length;
  endfunction

  // fixed code of the code-length code lengths 0 to 5 as {bits, code}, RFC 7932 section 3.5
  function automatic logic [7:0] fixed_code(input logic [3:0] value);
    case (value)
      4'd0: return {3'd2, 5'd0};
      4'd1: return {3'd4, 5'd7};
      4'd2: return {3'd3, 5'd3};
      4'd3: return {3'd2, 5'd2};
      4'd4: return {3'd2, 5'd1};
      default: return {3'd4, 5'd15};
    endcase
  endfunction

  function automatic logic [3:0] lane_of_type(input logic [11:0][3:0] lanes, input logic [3:0] number);
    logic [3:0] lane;
    lane = 4'd0;
    for (int t = 0; t < 12; t++) begin
      if (number == 4'(t)) lane = lanes[t];
    end
    return lane;
  endfunction

  function automatic logic [4:0] reverse_five(input logic [4:0] code, input logic [2:0] length);
    logic [4:0] reversed;
    for (int b = 0; b < 5; b++) begin
      reversed[b] = code[4 - b];
    end
    return reversed >> (3'd5 - length);
  endfunction

  // step machine
  step_t       step_q;
  step_t       return_q;
  logic [3:0]  type_q;
  logic        slot_q;
  logic [7:0]  word_q;

  // meta-block constants
  logic        cmap_uniform_q;
  logic [4:0]  map_trees;
  logic [4:0]  map_trees_q;
  logic [2:0]  map_depth_q;
  logic [4:0]  map_short_q;
  logic [4:0]  lit_count_code_q;
  logic [10:0] lit_count_extra_q;
  logic [3:0]  lit_count_bits_q;
  logic [4:0]  cmd_count_code_q;
  logic [10:0] cmd_count_extra_q;
  logic [3:0]  cmd_count_bits_q;

  // current tree
  logic [1:0]  tree_src_q;
  logic [3:0]  tree_lane_q;
  logic [2:0]  tree_kind_q;
  logic [3:0]  tree_abits_q;

  // tree information
  logic [3:0]  info_seen_q;
  logic [1:0]  used_class_q;
  logic [9:0]  single_sym_q;
  logic [9:0]  last_sym_q;
  logic [9:0]  cl_hist_q [16];
  logic        shannon_valid_q;
  logic [2:0]  shannon_pair_q;
  logic [9:0]  shannon_count_q [2];

  // code-length code
  logic [2:0]  cl_len_q [16];
  logic [8:0]  kraft_q;
  logic [5:0]  room_q;
  logic        single_cl_q;
  logic [4:0]  bl_count_q [1:5];
  logic [4:0]  next_code_q [1:5];
  logic [4:0]  table_code_q [16];
  logic [2:0]  table_len_q [16];

  // requests
  logic        issue;
  logic        issue_info;
  logic        issue_stream;
  logic [3:0]  issue_item;
  logic [1:0]  issue_mode;
  logic [5:0]  issue_count;
  logic [3:0]  issue_kind;
  logic        issue_local;
  logic [31:0] issue_data;
  logic        credit;
  logic [3:0]  reserved_q;

  logic [31:0] local_q;
  logic        aux_info_req_q;
  logic        aux_len_req_q;
  tag_t        tag_q [EXT_LATENCY + 1];
  logic [31:0] delay_q [1:EXT_LATENCY];
  logic [31:0] local_now;
  logic [31:0] arrival_data;
  tag_t        arrival;

  // queue and pipeline
  word_t       queue_q [DEPTH];
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic [3:0]  queue_count_q;
  word_t       head;
  logic        advance;
  logic        pop;
  logic        push;
  logic        put_taken;
  logic        spare_valid_q;
  logic [39:0] spare_bits_q;
  logic [5:0]  spare_len_q;
  logic [39:0] merged_bits;
  logic [5:0]  merged_len;

  logic        look_valid_q;
  logic [4:0]  look_code_q [8];
  logic [2:0]  look_len_q [8];
  logic        pair_valid_q;
  logic [9:0]  pair_bits_q [4];
  logic [3:0]  pair_len_q [4];
  logic        quad_valid_q;
  logic [19:0] quad_bits_q [2];
  logic [4:0]  quad_len_q [2];

  // derived values
  logic [4:0]  cl_entries [19];
  logic [4:0]  cl_written;
  logic [15:0] cl_used;
  logic [4:0]  cl_used_count;
  logic [9:0]  stream_words;
  logic [10:0] stream_left;
  logic [12:0] lit_types_code;
  logic [12:0] cmd_types_code;
  logic [12:0] map_trees_code;
  logic [23:0] mlen_less;
  logic [2:0]  mlen_nibbles;
  logic [31:0] modes_bits;
  logic [31:0] info_map_item;
  logic [31:0] map_lengths;
  logic [31:0] first_bits;
  logic [5:0]  first_len;

  // greedy step of the code-length code
  logic [5:0]  cl_share;
  logic [2:0]  cl_share_log;
  logic [2:0]  cl_greedy_len;

  // uniform context map
  // A map whose bits are all equal uses one literal tree of each type, so the header writes NTREESL =
  // NBLTYPESL and that slot's trees alone. The snapshot holds from the meta-block's start, so the test is
  // registered every cycle and is settled long before the header phase.
  always_ff @(posedge clk) begin
    cmap_uniform_q <= (&snap_cmap) || !(|snap_cmap);
  end

  assign map_trees = cmap_uniform_q ? {1'b0, lit_ntypes} : {lit_ntypes, 1'b0};

  // meta-block constants, fixed while the header is written
  always_ff @(posedge clk) begin
    if (start && phase == PH_HEADER) begin
      map_trees_q <= map_trees;
      map_depth_q <= 3'(bit_length(map_trees - 5'd1));
      map_short_q <= 5'((6'd1 << bit_length(map_trees - 5'd1)) - {1'b0, map_trees});
      lit_count_code_q <= block_count_code(lit_first_len);
      lit_count_extra_q <= 11'(lit_first_len - 12'(block_count_base(block_count_code(lit_first_len))));
      lit_count_bits_q <= 4'(block_count_extra(block_count_code(lit_first_len)));
      cmd_count_code_q <= block_count_code(cmd_first_len);
      cmd_count_extra_q <= 11'(cmd_first_len - 12'(block_count_base(block_count_code(cmd_first_len))));
      cmd_count_bits_q <= 4'(block_count_extra(block_count_code(cmd_first_len)));
    end
  end

  // plain fields
  assign mlen_less = 24'(blk_mlen - 25'd1);
  assign mlen_nibbles = (mlen_less[23:16] == 8'd0) ? 3'd4 : (mlen_less[23:20] == 4'd0) ? 3'd5 : 3'd6;
  assign lit_types_code = var_length_code({1'b0, lit_ntypes - 4'd1});
  assign cmd_types_code = var_length_code({1'b0, cmd_ntypes - 4'd1});
  assign map_trees_code = var_length_code(map_trees_q - 5'd1);

  always_comb begin
    modes_bits = '0;
    for (int t = 0; t < 12; t++) begin
      if (4'(t) < lit_ntypes) begin
        modes_bits[7 + 2 * t +: 2] = snap_cmode;
      end
    end
  end

  assign first_bits = (step_q == S_LIT_FIRST)
                    ? ({17'd0, aux_code[14:0]} | ({21'd0, lit_count_extra_q} << aux_code[18:15]))
                    : ({17'd0, aux_code[14:0]} | ({21'd0, cmd_count_extra_q} << aux_code[18:15]));
  assign first_len = {2'd0, aux_code[18:15]} + {2'd0, (step_q == S_LIT_FIRST) ? lit_count_bits_q : cmd_count_bits_q};

  // fixed context map tree: the first map_short values take map_depth - 1 bits, the rest map_depth
  always_comb begin
    info_map_item = '0;
    if (word_q[3:0] == 4'd0) begin
      info_map_item = {2'd0, 2'd2, 2'd0, 10'd0, 6'd0, 5'd0, map_trees_q - 5'd1};
    end
    else begin
      for (int half = 0; half < 2; half++) begin
        for (int v = 0; v < 16; v++) begin
          if ({word_q[3:0] - 4'd1, 1'(half)} == 5'(v)) begin
            if (v + 1 == int'(map_depth_q)) begin
              info_map_item[16 * half +: 10] = {5'd0, map_short_q};
            end
            if (v == int'(map_depth_q)) begin
              info_map_item[16 * half +: 10] = {5'd0, map_trees_q - map_short_q};
            end
          end
        end
      end
    end
  end

  always_comb begin
    map_lengths = '0;
    for (int j = 0; j < 8; j++) begin
      if ({word_q[1:0], 3'(j)} < map_trees_q) begin
        map_lengths[4 * j +: 4] = ({word_q[1:0], 3'(j)} < map_short_q) ? 4'(map_depth_q - 3'd1) : 4'(map_depth_q);
      end
    end
  end

  // code-length code lengths in written order, after HSKIP
  always_comb begin
    cl_entries[0] = 5'd0;
    for (int i = 0; i < 18; i++) begin
      cl_entries[i + 1] = (code_length_order(i) < 5'd16) ? {2'd0, cl_len_q[code_length_order(i)[3:0]]} : 5'd0;
    end
    cl_written = 5'd18;
    if (!single_cl_q) begin
      cl_written = 5'd0;
      for (int i = 0; i < 18; i++) begin
        if (cl_entries[i + 1] != 5'd0) cl_written = 5'(i + 1);
      end
    end
  end

  always_comb begin
    for (int v = 0; v < 16; v++) begin
      cl_used[v] = cl_hist_q[v] != 10'd0;
    end
    cl_used_count = '0;
    for (int v = 0; v < 16; v++) begin
      cl_used_count = cl_used_count + {4'd0, cl_used[v]};
    end
  end

  assign stream_words = {3'd0, last_sym_q[9:3]};
  assign stream_left = {1'b0, last_sym_q} + 11'd1 - {word_q[7:0], 3'd0};

  // greedy step: X = D + 32 >> len, new length max(1, 5 - floor(log2 X)), D = X - 32 >> new length
  // The greedy and assign passes rotate the sixteen lengths through position 0, one symbol per cycle.
  always_comb begin
    cl_share = room_q + (6'd32 >> cl_len_q[0]);
    cl_share_log = 3'd0;
    for (int b = 1; b < 6; b++) begin
      if (cl_share[b]) cl_share_log = 3'(b);
    end
    cl_greedy_len = (cl_share_log >= 3'd4) ? 3'd1 : 3'd5 - cl_share_log;
  end

  // request of this cycle
  assign credit = reserved_q < 4'(DEPTH);

  always_comb begin
    issue_info = 1'b0;
    issue_stream = 1'b0;
    issue_item = '0;
    issue_mode = MODE_PLAIN;
    issue_count = '0;
    issue_kind = '0;
    issue_local = 1'b1;
    issue_data = '0;
    case (step_q)
      S_MLEN: begin
        issue_stream = 1'b1;
        issue_data = ({8'd0, mlen_less} << 3) | {29'd0, 2'(mlen_nibbles - 3'd4), 1'b0};
        issue_count = 6'd4 + {1'b0, mlen_nibbles, 2'd0};
      end
      S_LIT_TYPES: begin
        issue_stream = 1'b1;
        issue_data = {24'd0, lit_types_code[12:5]};
        issue_count = {1'b0, lit_types_code[4:0]};
      end
      S_CMD_TYPES: begin
        issue_stream = 1'b1;
        issue_data = {24'd0, cmd_types_code[12:5]};
        issue_count = {1'b0, cmd_types_code[4:0]};
      end
      S_LIT_FIRST, S_CMD_FIRST: begin
        issue_stream = 1'b1;
        issue_data = first_bits;
        issue_count = first_len;
      end
      S_MODES: begin
        issue_stream = 1'b1;
        issue_data = modes_bits;
        issue_count = 6'd7 + {1'b0, lit_ntypes, 1'b0};
      end
      S_NTREES: begin
        issue_stream = 1'b1;
        issue_data = {24'd0, map_trees_code[12:5]};
        issue_count = {1'b0, map_trees_code[4:0]} + {5'd0, map_trees_q != 5'd1};
      end
      // The lookup writes entry {kind, bit}, so a uniform map's entry t goes in as t >> 1 and bit t[0].
      S_MAP: begin
        issue_stream = 1'b1;
        issue_mode = MODE_MAP;
        issue_count = 6'd8;
        issue_kind = cmap_uniform_q ? {1'b0, type_q[3:1]} : type_q;
        for (int j = 0; j < 8; j++) begin
          issue_data[4 * j] = cmap_uniform_q ? type_q[0] : snap_cmap[{word_q[2:0], 3'(j)}];
        end
      end
      S_IMTF: begin
        issue_stream = 1'b1;
        issue_count = (map_trees_q == 5'd1) ? 6'd1 : 6'd2;
      end
      T_INFO: begin
        issue_info = 1'b1;
        issue_item = word_q[3:0];
        issue_local = tree_src_q == SRC_MAP;
        issue_data = info_map_item;
      end
      T_DECIDE: begin
        if (used_class_q != 2'd2) begin
          issue_stream = 1'b1;
          issue_data = {18'd0, single_sym_q, 4'b0001};
          issue_count = 6'd4 + {2'd0, tree_abits_q};
        end
      end
      T_HEADER: begin
        issue_stream = 1'b1;
        issue_mode = MODE_FIXED;
        for (int j = 0; j < 8; j++) begin
          for (int i = 0; i < 19; i++) begin
            if ({word_q[1:0], 3'(j)} == 5'(i)) begin
              issue_data[4 * j +: 4] = cl_entries[i][3:0];
            end
          end
        end
        issue_count = (cl_written + 5'd1 - {word_q[1:0], 3'd0} >= 5'd8) ? 6'd8
                    : {1'b0, cl_written + 5'd1 - {word_q[1:0], 3'd0}};
      end
      T_STREAM: begin
        issue_stream = 1'b1;
        issue_mode = MODE_TABLE;
        issue_count = (stream_left >= 11'd8) ? 6'd8 : 6'(stream_left);
        issue_local = tree_src_q == SRC_MAP;
        issue_data = map_lengths;
      end
      default: begin
      end
    endcase
  end

  assign issue = issue_info || (issue_stream && credit);

  // step machine
  task automatic call_tree(input logic [1:0] source, input logic [3:0] lane, input logic [2:0] kind,
                           input logic [3:0] abits, input step_t after);
    tree_src_q <= source;
    tree_lane_q <= lane;
    tree_kind_q <= kind;
    tree_abits_q <= abits;
    return_q <= after;
    word_q <= '0;
    step_q <= T_INFO;
  endtask

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= S_IDLE;
      return_q <= S_IDLE;
      type_q <= '0;
      slot_q <= 1'b0;
      word_q <= '0;
      tree_src_q <= '0;
      tree_lane_q <= '0;
      tree_kind_q <= '0;
      tree_abits_q <= '0;
      done <= 1'b0;
    end
    else begin
      done <= 1'b0;
      case (step_q)
        S_IDLE: begin
          if (start && phase == PH_HEADER) begin
            step_q <= S_MLEN;
          end
        end

        S_MLEN: begin
          if (issue) step_q <= S_LIT_TYPES;
        end

        S_LIT_TYPES: begin
          if (issue) begin
            if (lit_ntypes >= 4'd2) begin
              call_tree(SRC_AUX, 4'd0, 3'd0, bit_length({1'b0, lit_ntypes + 4'd1}), S_LIT_COUNT_TREE);
            end
            else begin
              step_q <= S_CMD_TYPES;
            end
          end
        end

        S_LIT_COUNT_TREE: call_tree(SRC_AUX, 4'd0, 3'd1, 4'd5, S_LIT_FIRST_LOOK);

        S_LIT_FIRST_LOOK: step_q <= S_LIT_FIRST;

        S_LIT_FIRST: begin
          if (issue) step_q <= S_CMD_TYPES;
        end

        S_CMD_TYPES: begin
          if (issue) begin
            if (cmd_ntypes >= 4'd2) begin
              call_tree(SRC_AUX, 4'd0, 3'd2, bit_length({1'b0, cmd_ntypes + 4'd1}), S_CMD_COUNT_TREE);
            end
            else begin
              step_q <= S_MODES;
            end
          end
        end

        S_CMD_COUNT_TREE: call_tree(SRC_AUX, 4'd0, 3'd3, 4'd5, S_CMD_FIRST_LOOK);

        S_CMD_FIRST_LOOK: step_q <= S_CMD_FIRST;

        S_CMD_FIRST: begin
          if (issue) step_q <= S_MODES;
        end

        S_MODES: begin
          if (issue) step_q <= S_NTREES;
        end

        // One literal tree in all has no context map, RFC 7932 section 9.2.
        S_NTREES: begin
          if (issue && map_trees_q == 5'd1) begin
            step_q <= S_IMTF;
          end
          else if (issue) begin
            type_q <= '0;
            call_tree(SRC_MAP, 4'd0, 3'd0, 4'd0, S_MAP);
          end
        end

        S_MAP: begin
          if (issue) begin
            word_q <= word_q + 8'd1;
            if (word_q[2:0] == 3'd7) begin
              word_q <= '0;
              type_q <= type_q + 4'd1;
              if (type_q == lit_ntypes - 4'd1) begin
                step_q <= S_IMTF;
              end
            end
          end
        end

        S_IMTF: begin
          if (issue) begin
            type_q <= '0;
            slot_q <= cmap_uniform_q && snap_cmap[0];
            step_q <= S_LIT_TREE;
          end
        end

        S_LIT_TREE: call_tree(SRC_LANE, lane_of_type(lit_lane_of, type_q), {2'd0, slot_q}, 4'd8, S_LIT_NEXT);

        S_LIT_NEXT: begin
          slot_q <= cmap_uniform_q ? slot_q : !slot_q;
          if (!slot_q && !cmap_uniform_q) begin
            step_q <= S_LIT_TREE;
          end
          else if (type_q == lit_ntypes - 4'd1) begin
            type_q <= '0;
            step_q <= S_CMD_TREE;
          end
          else begin
            type_q <= type_q + 4'd1;
            step_q <= S_LIT_TREE;
          end
        end

        S_CMD_TREE: call_tree(SRC_LANE, lane_of_type(cmd_lane_of, type_q), 3'd2, 4'd10, S_CMD_NEXT);

        S_CMD_NEXT: begin
          if (type_q == cmd_ntypes - 4'd1) begin
            step_q <= S_DIST_TREE;
          end
          else begin
            type_q <= type_q + 4'd1;
            step_q <= S_CMD_TREE;
          end
        end

        S_DIST_TREE: call_tree(SRC_AUX, 4'd0, 3'd4, 4'd6, S_FINISH);

        S_FINISH: begin
          if (reserved_q == 4'd0 && !look_valid_q && !pair_valid_q && !quad_valid_q && !pk_valid && !spare_valid_q) begin
            done <= 1'b1;
            step_q <= S_IDLE;
          end
        end

        // tree: information and code-length histogram
        T_INFO: begin
          word_q <= word_q + 8'd1;
          if (word_q[3:0] == 4'd8) begin
            step_q <= T_WAIT;
          end
        end

        T_WAIT: begin
          if (info_seen_q == 4'd9 && !shannon_valid_q) begin
            step_q <= T_DECIDE;
          end
        end

        T_DECIDE: begin
          word_q <= '0;
          if (used_class_q != 2'd2) begin
            if (issue) step_q <= return_q;
          end
          else if (cl_used_count == 5'd1) begin
            step_q <= T_HEADER;
          end
          else if (kraft_q > 9'd32) begin
            step_q <= T_DRAIN;
          end
          else begin
            step_q <= T_GREEDY;
          end
        end

        T_GREEDY: begin
          word_q <= word_q + 8'd1;
          if (word_q[3:0] == 4'd15) begin
            step_q <= T_DRAIN;
          end
        end

        // The lookup table is rewritten only when no queued word still needs the previous tree's codes.
        T_DRAIN: begin
          if (reserved_q == 4'd0) begin
            step_q <= T_COUNT;
          end
        end

        T_COUNT: step_q <= T_FIRST;

        T_FIRST: begin
          word_q <= '0;
          step_q <= T_ASSIGN;
        end

        T_ASSIGN: begin
          word_q <= word_q + 8'd1;
          if (word_q[3:0] == 4'd15) begin
            word_q <= '0;
            step_q <= T_HEADER;
          end
        end

        T_HEADER: begin
          if (issue) begin
            word_q <= word_q + 8'd1;
            if ({word_q[1:0], 3'd0} + 5'd8 >= cl_written + 5'd1) begin
              word_q <= '0;
              step_q <= single_cl_q ? return_q : T_STREAM;
            end
          end
        end

        T_STREAM: begin
          if (issue) begin
            word_q <= word_q + 8'd1;
            if ({2'd0, word_q} == stream_words) begin
              word_q <= '0;
              step_q <= return_q;
            end
          end
        end

        default: step_q <= S_IDLE;
      endcase
    end
  end

  // tree information from the data coming back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_seen_q <= '0;
      shannon_valid_q <= 1'b0;
    end
    else begin
      if (step_q == T_INFO && word_q[3:0] == 4'd0) begin
        info_seen_q <= '0;
      end
      else if (arrival.valid && arrival.info) begin
        info_seen_q <= info_seen_q + 4'd1;
      end
      shannon_valid_q <= arrival.valid && arrival.info && arrival.item != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival.valid && arrival.info) begin
      if (arrival.item == 4'd0) begin
        used_class_q <= arrival_data[29:28];
        single_sym_q <= arrival_data[25:16];
        last_sym_q <= arrival_data[9:0];
      end
      else begin
        for (int i = 1; i <= 8; i++) begin
          if (arrival.item == 4'(i)) begin
            cl_hist_q[2 * i - 2] <= arrival_data[9:0];
            cl_hist_q[2 * i - 1] <= arrival_data[25:16];
          end
        end
      end
      shannon_pair_q <= 3'(arrival.item - 4'd1);
      shannon_count_q[0] <= arrival_data[9:0];
      shannon_count_q[1] <= arrival_data[25:16];
    end
  end

  // code-length code lengths
  always_ff @(posedge clk) begin
    if (step_q == T_INFO && word_q[3:0] == 4'd0) begin
      kraft_q <= '0;
    end
    else if (shannon_valid_q) begin
      kraft_q <= kraft_q
               + ((shannon_count_q[0] == 10'd0) ? 9'd0 : 9'(6'd32 >> capped_shannon(shannon_count_q[0], {1'b0, last_sym_q} + 11'd1)))
               + ((shannon_count_q[1] == 10'd0) ? 9'd0 : 9'(6'd32 >> capped_shannon(shannon_count_q[1], {1'b0, last_sym_q} + 11'd1)));
    end
  end

  always_ff @(posedge clk) begin
    if (shannon_valid_q) begin
      for (int p = 0; p < 8; p++) begin
        if (shannon_pair_q == 3'(p)) begin
          cl_len_q[2 * p] <= capped_shannon(shannon_count_q[0], {1'b0, last_sym_q} + 11'd1);
          cl_len_q[2 * p + 1] <= capped_shannon(shannon_count_q[1], {1'b0, last_sym_q} + 11'd1);
        end
      end
    end
    else if (step_q == T_DECIDE && used_class_q == 2'd2) begin
      if (cl_used_count == 5'd1) begin
        for (int v = 0; v < 16; v++) begin
          cl_len_q[v] <= {2'd0, cl_used[v]};
        end
      end
      else if (kraft_q > 9'd32) begin
        for (int v = 0; v < 16; v++) begin
          cl_len_q[v] <= 3'd4;
        end
      end
    end
    else if (step_q == T_GREEDY || step_q == T_ASSIGN) begin
      for (int v = 0; v < 15; v++) begin
        cl_len_q[v] <= cl_len_q[v + 1];
      end
      cl_len_q[15] <= (step_q == T_GREEDY && cl_len_q[0] != 3'd0) ? cl_greedy_len : cl_len_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (step_q == T_DECIDE) begin
      single_cl_q <= cl_used_count == 5'd1;
      room_q <= 6'(9'd32 - kraft_q);
    end
    else if (step_q == T_GREEDY && cl_len_q[0] != 3'd0) begin
      room_q <= cl_share - (6'd32 >> cl_greedy_len);
    end
  end

  // canonical code of the code-length code
  logic [4:0] assign_code;

  always_comb begin
    assign_code = 5'd0;
    for (int l = 1; l <= 5; l++) begin
      if (cl_len_q[0] == 3'(l)) assign_code = next_code_q[l];
    end
  end

  always_ff @(posedge clk) begin
    if (step_q == T_COUNT) begin
      for (int l = 1; l <= 5; l++) begin
        logic [4:0] count;
        count = '0;
        for (int v = 0; v < 16; v++) begin
          count = count + {4'd0, cl_len_q[v] == 3'(l)};
        end
        bl_count_q[l] <= count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_q == T_FIRST) begin
      next_code_q[1] <= 5'd0;
      next_code_q[2] <= bl_count_q[1] << 1;
      next_code_q[3] <= ((bl_count_q[1] << 1) + bl_count_q[2]) << 1;
      next_code_q[4] <= ((((bl_count_q[1] << 1) + bl_count_q[2]) << 1) + bl_count_q[3]) << 1;
      next_code_q[5] <= ((((((bl_count_q[1] << 1) + bl_count_q[2]) << 1) + bl_count_q[3]) << 1) + bl_count_q[4]) << 1;
    end
    else if (step_q == T_ASSIGN) begin
      for (int l = 1; l <= 5; l++) begin
        if (cl_len_q[0] == 3'(l)) begin
          next_code_q[l] <= next_code_q[l] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_q == T_ASSIGN) begin
      for (int v = 0; v < 16; v++) begin
        if (word_q[3:0] == 4'(v)) begin
          table_len_q[v] <= cl_len_q[0];
          table_code_q[v] <= reverse_five(assign_code, cl_len_q[0]);
        end
      end
    end
  end

  // requests to the lanes and the aux builder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ext_valid <= '0;
      ext_op <= '0;
      ext_slot <= '0;
      ext_addr <= '0;
      aux_tree_sel <= '0;
      aux_item <= '0;
      aux_len_sel <= '0;
      aux_len_group <= '0;
      aux_info_req_q <= 1'b0;
      aux_len_req_q <= 1'b0;
      aux_code_sel <= '0;
      aux_code_sym <= '0;
      local_q <= '0;
    end
    else begin
      for (int k = 0; k < LANES; k++) begin
        ext_valid[k] <= issue && !issue_local && tree_src_q == SRC_LANE && tree_lane_q == 4'(k);
      end
      ext_op <= issue_info ? EXT_INFO : EXT_PACKED;
      ext_slot <= '0;
      if (issue_info) begin
        ext_addr <= {2'd0, issue_item, tree_kind_q[1:0]};
      end
      else begin
        ext_addr <= ((tree_kind_q[1:0] == 2'd2) ? 8'd64 : tree_kind_q[0] ? 8'd32 : 8'd0) + word_q;
      end
      aux_info_req_q <= issue && issue_info && tree_src_q == SRC_AUX;
      aux_len_req_q <= issue && !issue_info && step_q == T_STREAM && tree_src_q == SRC_AUX;
      aux_tree_sel <= tree_kind_q;
      aux_item <= issue_item;
      aux_len_sel <= tree_kind_q;
      aux_len_group <= word_q[2:0];
      if (step_q == S_LIT_FIRST_LOOK || step_q == S_LIT_FIRST) begin
        aux_code_sel <= 2'd1;
        aux_code_sym <= lit_count_code_q;
      end
      else if (step_q == S_CMD_FIRST_LOOK || step_q == S_CMD_FIRST) begin
        aux_code_sel <= 2'd3;
        aux_code_sym <= cmd_count_code_q;
      end
      else begin
        aux_code_sel <= '0;
        aux_code_sym <= '0;
      end
      local_q <= (issue && issue_local) ? issue_data : 32'd0;
    end
  end

  assign pk_last = 1'b0;

  // return path: local data waits as long as a lane read
  assign local_now = local_q
                   | (aux_info_req_q ? aux_info_data : 32'd0)
                   | (aux_len_req_q ? aux_len_data : 32'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i <= EXT_LATENCY; i++) begin
        tag_q[i] <= '0;
      end
    end
    else begin
      tag_q[0] <= '{valid: issue, info: issue_info, item: issue_item, mode: issue_mode,
                    count: issue_count, kind: issue_kind};
      for (int i = 1; i <= EXT_LATENCY; i++) begin
        tag_q[i] <= tag_q[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_q[1] <= local_now;
    for (int i = 2; i <= EXT_LATENCY; i++) begin
      delay_q[i] <= delay_q[i - 1];
    end
  end

  assign arrival = tag_q[EXT_LATENCY];
  assign arrival_data = ext_data | delay_q[EXT_LATENCY];

  // queue
  assign push = arrival.valid && !arrival.info;
  assign head = queue_q[read_ptr_q];
  // The pipeline moves on a registered flag, so that the packer's ready reaches only the two output words.
  assign advance = !spare_valid_q;
  assign put_taken = pk_valid && pk_ready;
  assign pop = queue_count_q != 4'd0 && advance;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[write_ptr_q] <= '{mode: arrival.mode, count: arrival.count, kind: arrival.kind, data: arrival_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      queue_count_q <= '0;
      reserved_q <= '0;
    end
    else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end
      queue_count_q <= queue_count_q + {3'd0, push} - {3'd0, pop};
      reserved_q <= reserved_q + {3'd0, issue && issue_stream} - {3'd0, pop};
    end
  end

  // lookup: eight values to eight codes
  logic [4:0] map_value [2];
  logic [4:0] map_code [2];
  logic [2:0] map_len [2];
  logic [4:0] value_code [8];
  logic [2:0] value_len [8];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      map_value[b] = {head.kind, 1'(b)};
      if (map_value[b] < map_short_q) begin
        map_len[b] = map_depth_q - 3'd1;
        map_code[b] = reverse_five(map_value[b], map_depth_q - 3'd1);
      end
      else begin
        map_len[b] = map_depth_q;
        map_code[b] = reverse_five(map_value[b] + map_short_q, map_depth_q);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [3:0] value;
      logic [5:0] plain_left;
      value = head.data[4 * j +: 4];
      plain_left = head.count - 6'(4 * j);
      value_code[j] = '0;
      value_len[j] = '0;
      case (head.mode)
        MODE_TABLE: begin
          value_code[j] = table_code_q[value];
          value_len[j] = table_len_q[value];
        end
        MODE_MAP: begin
          value_code[j] = map_code[value[0]];
          value_len[j] = map_len[value[0]];
        end
        MODE_FIXED: begin
          {value_len[j], value_code[j]} = fixed_code(value);
        end
        default: begin
          value_code[j] = {1'b0, value};
          value_len[j] = (head.count <= 6'(4 * j)) ? 3'd0 : (plain_left >= 6'd4) ? 3'd4 : plain_left[2:0];
        end
      endcase
      if (head.mode != MODE_PLAIN && head.count <= 6'(j)) begin
        value_code[j] = '0;
        value_len[j] = '0;
      end
    end
  end

  // merge tree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid_q <= 1'b0;
      pair_valid_q <= 1'b0;
      quad_valid_q <= 1'b0;
    end
    else if (advance) begin
      look_valid_q <= pop;
      pair_valid_q <= look_valid_q;
      quad_valid_q <= pair_valid_q;
    end
  end

  assign merged_bits = {20'd0, quad_bits_q[0]} | ({20'd0, quad_bits_q[1]} << quad_len_q[0]);
  assign merged_len = {1'b0, quad_len_q[0]} + {1'b0, quad_len_q[1]};

  // output words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
      pk_bits <= '0;
      pk_len <= '0;
      spare_valid_q <= 1'b0;
    end
    else begin
      if (!pk_valid || put_taken) begin
        pk_valid <= spare_valid_q || (advance && quad_valid_q);
        pk_bits <= {24'd0, spare_valid_q ? spare_bits_q : merged_bits};
        pk_len <= {1'b0, spare_valid_q ? spare_len_q : merged_len};
        spare_valid_q <= 1'b0;
      end
      else if (advance && quad_valid_q) begin
        spare_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid_q) begin
      spare_bits_q <= merged_bits;
      spare_len_q <= merged_len;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 8; j++) begin
        look_code_q[j] <= pop ? value_code[j] : 5'd0;
        look_len_q[j] <= pop ? value_len[j] : 3'd0;
      end
      for (int j = 0; j < 4; j++) begin
        pair_bits_q[j] <= {5'd0, look_code_q[2 * j]} | ({5'd0, look_code_q[2 * j + 1]} << look_len_q[2 * j]);
        pair_len_q[j] <= {1'b0, look_len_q[2 * j]} + {1'b0, look_len_q[2 * j + 1]};
      end
      for (int j = 0; j < 2; j++) begin
        quad_bits_q[j] <= {10'd0, pair_bits_q[2 * j]} | ({10'd0, pair_bits_q[2 * j + 1]} << pair_len_q[2 * j]);
        quad_len_q[j] <= {1'b0, pair_len_q[2 * j]} + {1'b0, pair_len_q[2 * j + 1]};
      end
    end
  end

endmodule
