// Data walk of the meta-block.
// The processed buffer and the switch memory are read one position per cycle, and every literal and command
// A looks up its code in the lane of its category's current block. Block switches, extra bits and the held
// distance of the previous command are gathered beside each lookup into one item per literal or command,
// which waits in a small queue and leaves as one to three packer puts. Reads are issued only against free
// queue places, because the lane lookups cannot be stalled once issued.
module bshe_emit
  import bshe_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  phase_t                 phase,
  input  logic                   start,
  input  logic [11:0]            blk_n,
  input  logic [11:0]            blk_final_b,
  input  logic [63:0]            snap_cmap,
  input  logic [LANES-1:0][3:0]  lit_num,
  input  logic [3:0]             lit_first_lane,
  input  logic [LANES-1:0][3:0]  cmd_num,
  input  logic [3:0]             cmd_first_lane,

  output logic                   buf_ce,
  output logic [10:0]            buf_addr,
  input  logic [38:0]            buf_rdata,

  output logic                   sw_ce,
  output logic [7:0]             sw_addr,
  input  logic [127:0]           sw_rdata,

  output logic                   dist_ce,
  output logic                   dist_we,
  output logic [5:0]             dist_addr,
  output logic [27:0]            dist_wdata,
  input  logic [27:0]            dist_rdata,

  output logic [LANES-1:0]       ext_valid,
  output logic [1:0]             ext_op,
  output logic [2:0]             ext_slot,
  output logic [7:0]             ext_addr,
  input  logic [31:0]            ext_data,

  output logic [1:0]             aux_code_sel,
  output logic [4:0]             aux_code_sym,
  input  logic [18:0]            aux_code,
  output logic                   aux_type_sel,
  output logic [3:0]             aux_type_sym,
  input  logic [18:0]            aux_type_code,

  output logic                   pk_valid,
  output logic [63:0]            pk_bits,
  output logic [6:0]             pk_len,
  output logic                   pk_last,
  input  logic                   pk_ready,

  output logic                   done
);

  localparam int DEPTH = 8;
  localparam int SYM_BITS = 49;

  typedef struct packed {
    logic                last;
    logic                has_sym;
    logic [SYM_BITS-1:0] sym_bits;
    logic [5:0]          sym_len;
    logic                has_switch;
    logic [39:0]         switch_bits;
    logic [5:0]          switch_len;
    logic                has_dist;
    logic [38:0]         dist_bits;
    logic [5:0]          dist_len;
  } item_t;

  // insert length code extra bits, RFC 7932 section 5
  function automatic logic [4:0] insert_extra_bits(input logic [4:0] code);
    case (code)
      5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5: return 5'd0;
      5'd6, 5'd7: return 5'd1;
      5'd8, 5'd9: return 5'd2;
      5'd10, 5'd11: return 5'd3;
      5'd12, 5'd13: return 5'd4;
      5'd14, 5'd15: return 5'd5;
      5'd16: return 5'd6;
      5'd17: return 5'd7;
      5'd18: return 5'd8;
      5'd19: return 5'd9;
      5'd20: return 5'd10;
      5'd21: return 5'd12;
      5'd22: return 5'd14;
      default: return 5'd24;
    endcase
  endfunction

  // copy length code extra bits, RFC 7932 section 5
  function automatic logic [4:0] copy_extra_bits(input logic [4:0] code);
    case (code)
      5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6, 5'd7: return 5'd0;
      5'd8, 5'd9: return 5'd1;
      5'd10, 5'd11: return 5'd2;
      5'd12, 5'd13: return 5'd3;
      5'd14, 5'd15: return 5'd4;
      5'd16, 5'd17: return 5'd5;
      5'd18: return 5'd6;
      5'd19: return 5'd7;
      5'd20: return 5'd8;
      5'd21: return 5'd9;
      5'd22: return 5'd10;
      default: return 5'd24;
    endcase
  endfunction

  // block count code of a block length less one
  function automatic logic [4:0] count_code_of(input logic [10:0] length_less);
    logic [4:0] code;
    code = 5'd0;
    for (int k = 1; k < 22; k++) begin
      if ({14'd0, length_less} >= block_count_base(5'(k)) - 25'd1) code = 5'(k);
    end
    return code;
  endfunction

  // walk control
  logic        walking_q;
  logic        end_issued_q;
  logic [11:0] next_pos_q;
  logic [3:0]  reserved_q;
  logic        issue;
  logic        issue_end;

  // stage 0: reads in flight
  logic        s0_valid;
  logic        s0_end;
  logic [11:0] s0_pos;

  // stage 1: read data
  logic        s1_valid;
  logic        s1_end;
  logic [11:0] s1_pos;

  // stage 2: captured entry
  logic        s2_valid;
  logic        s2_end;
  logic [11:0] s2_pos;
  logic [38:0] s2_entry;
  logic [15:0] s2_field;

  // stage 3: lookups issued
  logic        s3_valid;
  logic        s3_lit;
  logic        s3_cmd;
  logic        s3_dist;
  logic        s3_end;
  logic        s3_switch;
  logic        s3_cat;
  logic [3:0]  s3_type_sym;
  logic [4:0]  s3_count_code;
  logic [10:0] s3_count_less;
  logic [11:0] s3_ins_extra;
  logic [9:0]  s3_copy_extra;
  logic [4:0]  s3_ins_bits;
  logic [4:0]  s3_copy_bits;
  logic [23:0] s3_dist_extra;
  logic [4:0]  s3_dist_bits;

  // stage 4: distance code read, switch codes
  logic        s4_valid;
  logic        s4_lit;
  logic        s4_cmd;
  logic        s4_dist;
  logic        s4_end;
  logic        s4_switch;
  logic [18:0] s4_type_code;
  logic [18:0] s4_count_code;
  logic [10:0] s4_count_extra;
  logic [3:0]  s4_count_bits;
  logic [33:0] s4_extras;
  logic [5:0]  s4_extras_len;
  logic [23:0] s4_dist_extra;
  logic [4:0]  s4_dist_bits;

  // held distance
  logic        held_valid_q;
  logic [14:0] held_code_q;
  logic [3:0]  held_len_q;
  logic [23:0] held_extra_q;
  logic [4:0]  held_bits_q;

  // stage 5
  logic        s5_valid;
  logic        s5_item;
  logic        s5_sym;
  logic        s5_end;
  logic        s5_switch;
  logic [18:0] s5_type_code;
  logic [18:0] s5_count_code;
  logic [10:0] s5_count_extra;
  logic [3:0]  s5_count_bits;
  logic [33:0] s5_extras;
  logic [5:0]  s5_extras_len;
  logic        s5_has_dist;
  logic [14:0] s5_dist_code;
  logic [3:0]  s5_dist_len;
  logic [23:0] s5_dist_extra;
  logic [4:0]  s5_dist_bits;

  // stage 6
  logic        s6_valid;
  logic        s6_item;
  logic        s6_sym;
  logic        s6_end;
  logic        s6_switch;
  logic [29:0] s6_switch_codes;
  logic [4:0]  s6_switch_codes_len;
  logic [10:0] s6_count_extra;
  logic [3:0]  s6_count_bits;
  logic [33:0] s6_extras;
  logic [5:0]  s6_extras_len;
  logic        s6_has_dist;
  logic [38:0] s6_dist_seg;
  logic [5:0]  s6_dist_len;

  // stage 7: lane code back
  logic        s7_valid;
  logic        s7_item;
  logic        s7_sym;
  logic        s7_end;
  logic        s7_switch;
  logic [39:0] s7_switch_seg;
  logic [5:0]  s7_switch_len;
  logic [33:0] s7_extras;
  logic [5:0]  s7_extras_len;
  logic        s7_has_dist;
  logic [38:0] s7_dist_seg;
  logic [5:0]  s7_dist_len;

  // item queue and puts
  item_t       queue_q [DEPTH];
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic [3:0]  queue_count_q;
  logic [1:0]  step_q;
  item_t       head;
  item_t       arriving;
  logic        push;
  logic        pop;
  logic        pop_q;
  logic        release_slot;
  logic        advance;
  logic        put_taken;

  // second output word
  logic        spare_valid_q;
  logic [63:0] spare_bits_q;
  logic [6:0]  spare_len_q;
  logic        spare_last_q;
  logic [63:0] put_bits;
  logic [6:0]  put_len;
  logic        put_last;

  // category state
  logic [3:0]  cur_lane_q [2];
  logic        pend_q [2];
  logic [3:0]  pend_lane_q [2];
  logic [10:0] pend_less_q [2];

  // decode
  logic        dec_lit;
  logic        dec_cmd;
  logic        dec_b;
  logic        dec_has_cat;
  logic        dec_cat;
  logic        dec_apply;
  logic [3:0]  dec_lane;
  logic        dec_record;
  logic        dec_explicit;
  logic [3:0]  dec_num;
  logic [9:0]  dec_sym;
  logic [4:0]  dec_ins_code;
  logic [4:0]  dec_copy_code;
  logic [5:0]  dec_dist_sym;

  // issue
  assign issue = walking_q && !end_issued_q && (reserved_q < 4'(DEPTH) || pop_q);
  assign issue_end = next_pos_q == blk_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking_q <= 1'b0;
      end_issued_q <= 1'b0;
      next_pos_q <= '0;
    end
    else if (start && phase == PH_DATA) begin
      walking_q <= 1'b1;
      end_issued_q <= 1'b0;
      next_pos_q <= '0;
    end
    else begin
      if (done) begin
        walking_q <= 1'b0;
      end
      if (issue) begin
        next_pos_q <= next_pos_q + 12'd1;
        end_issued_q <= issue_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_ce <= 1'b0;
      buf_addr <= '0;
      sw_ce <= 1'b0;
      sw_addr <= '0;
      s0_valid <= 1'b0;
      s0_end <= 1'b0;
      s0_pos <= '0;
    end
    else begin
      buf_ce <= issue && !issue_end;
      buf_addr <= next_pos_q[10:0];
      sw_ce <= issue && !issue_end;
      sw_addr <= next_pos_q[10:3];
      s0_valid <= issue;
      s0_end <= issue_end;
      s0_pos <= next_pos_q;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_end <= 1'b0;
      s1_pos <= '0;
      s2_valid <= 1'b0;
      s2_end <= 1'b0;
      s2_pos <= '0;
      s2_entry <= '0;
      s2_field <= '0;
    end
    else begin
      s1_valid <= s0_valid;
      s1_end <= s0_end;
      s1_pos <= s0_pos;
      s2_valid <= s1_valid;
      s2_end <= s1_end;
      s2_pos <= s1_pos;
      if (s1_valid && !s1_end) begin
        s2_entry <= buf_rdata;
        s2_field <= sw_rdata[16 * s1_pos[2:0] +: 16];
      end
      else begin
        s2_entry <= '0;
        s2_field <= '0;
      end
    end
  end

  // decode
  assign dec_lit = s2_valid && !s2_end && !s2_entry[38];
  assign dec_cmd = s2_valid && !s2_end && s2_entry[38:37] == 2'b10;
  assign dec_b = s2_valid && !s2_end && s2_entry[38:37] == 2'b11;
  assign dec_has_cat = dec_lit || dec_cmd;
  assign dec_cat = dec_cmd;
  assign dec_apply = dec_has_cat && pend_q[dec_cat];
  assign dec_lane = dec_apply ? pend_lane_q[dec_cat] : cur_lane_q[dec_cat];
  assign dec_record = dec_has_cat && s2_field[15];
  assign dec_explicit = dec_b && s2_entry[36] && s2_pos != blk_final_b;
  assign dec_sym = s2_entry[9:0];
  assign dec_dist_sym = s2_entry[5:0];

  always_comb begin
    dec_num = 4'd0;
    for (int k = 0; k < LANES; k++) begin
      if (pend_lane_q[dec_cat] == 4'(k)) begin
        dec_num = dec_cat ? cmd_num[k] : lit_num[k];
      end
    end
  end

  // insert and copy codes of the insert-and-copy symbol, RFC 7932 section 5
  always_comb begin
    case (dec_sym[9:6])
      4'd1, 4'd3: begin
        dec_ins_code = {2'b00, dec_sym[5:3]};
        dec_copy_code = {2'b01, dec_sym[2:0]};
      end
      4'd4: begin
        dec_ins_code = {2'b01, dec_sym[5:3]};
        dec_copy_code = {2'b00, dec_sym[2:0]};
      end
      4'd5: begin
        dec_ins_code = {2'b01, dec_sym[5:3]};
        dec_copy_code = {2'b01, dec_sym[2:0]};
      end
      4'd6: begin
        dec_ins_code = {2'b00, dec_sym[5:3]};
        dec_copy_code = {2'b10, dec_sym[2:0]};
      end
      4'd7: begin
        dec_ins_code = {2'b10, dec_sym[5:3]};
        dec_copy_code = {2'b00, dec_sym[2:0]};
      end
      4'd8: begin
        dec_ins_code = {2'b01, dec_sym[5:3]};
        dec_copy_code = {2'b10, dec_sym[2:0]};
      end
      4'd9: begin
        dec_ins_code = {2'b10, dec_sym[5:3]};
        dec_copy_code = {2'b01, dec_sym[2:0]};
      end
      4'd10: begin
        dec_ins_code = {2'b10, dec_sym[5:3]};
        dec_copy_code = {2'b10, dec_sym[2:0]};
      end
      default: begin
        dec_ins_code = {2'b00, dec_sym[5:3]};
        dec_copy_code = {2'b00, dec_sym[2:0]};
      end
    endcase
  end

  // category state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        cur_lane_q[c] <= '0;
        pend_q[c] <= 1'b0;
        pend_lane_q[c] <= '0;
        pend_less_q[c] <= '0;
      end
    end
    else if (start && phase == PH_DATA) begin
      cur_lane_q[0] <= lit_first_lane;
      cur_lane_q[1] <= cmd_first_lane;
      pend_q[0] <= 1'b0;
      pend_q[1] <= 1'b0;
    end
    else if (dec_has_cat) begin
      cur_lane_q[dec_cat] <= dec_lane;
      pend_q[dec_cat] <= dec_record;
      if (dec_record) begin
        pend_lane_q[dec_cat] <= s2_field[14:11];
        pend_less_q[dec_cat] <= s2_field[10:0];
      end
    end
  end

  // lookups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ext_valid <= '0;
      ext_slot <= '0;
      ext_addr <= '0;
      dist_ce <= 1'b0;
      dist_addr <= '0;
      s3_valid <= 1'b0;
      s3_lit <= 1'b0;
      s3_cmd <= 1'b0;
      s3_dist <= 1'b0;
      s3_end <= 1'b0;
      s3_switch <= 1'b0;
      s3_cat <= 1'b0;
      s3_type_sym <= '0;
      s3_count_code <= '0;
    end
    else begin
      for (int k = 0; k < LANES; k++) begin
        ext_valid[k] <= dec_has_cat && dec_lane == 4'(k);
      end
      if (dec_lit) begin
        ext_slot <= {2'b00, snap_cmap[s2_entry[13:8]]};
        ext_addr <= s2_entry[7:0];
      end
      else begin
        ext_slot <= 3'd2 + {1'b0, dec_sym[9:8]};
        ext_addr <= dec_sym[7:0];
      end
      dist_ce <= dec_explicit;
      dist_addr <= dec_dist_sym;
      s3_valid <= s2_valid;
      s3_lit <= dec_lit;
      s3_cmd <= dec_cmd;
      s3_dist <= dec_explicit;
      s3_end <= s2_valid && s2_end;
      s3_switch <= dec_apply;
      s3_cat <= dec_cat;
      s3_type_sym <= dec_num + 4'd2;
      s3_count_code <= count_code_of(pend_less_q[dec_cat]);
    end
  end

  always_ff @(posedge clk) begin
    s3_count_less <= pend_less_q[dec_cat];
    s3_ins_extra <= s2_entry[21:10];
    s3_copy_extra <= s2_entry[31:22];
    s3_ins_bits <= insert_extra_bits(dec_ins_code);
    s3_copy_bits <= copy_extra_bits(dec_copy_code);
    s3_dist_extra <= s2_entry[29:6];
    s3_dist_bits <= (dec_dist_sym < 6'd16) ? 5'd0 : 5'(dec_dist_sym[5:1]) - 5'd7;
  end

  assign ext_op = EXT_CODE;
  assign dist_we = 1'b0;
  assign dist_wdata = '0;

  // switch codes from the aux builder
  assign aux_type_sel = s3_switch && s3_cat;
  assign aux_type_sym = s3_switch ? s3_type_sym : 4'd0;
  assign aux_code_sel = s3_switch ? {s3_cat, 1'b1} : 2'd0;
  assign aux_code_sym = s3_switch ? s3_count_code : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_lit <= 1'b0;
      s4_cmd <= 1'b0;
      s4_dist <= 1'b0;
      s4_end <= 1'b0;
      s4_switch <= 1'b0;
    end
    else begin
      s4_valid <= s3_valid;
      s4_lit <= s3_lit;
      s4_cmd <= s3_cmd;
      s4_dist <= s3_dist;
      s4_end <= s3_end;
      s4_switch <= s3_switch;
    end
  end

  always_ff @(posedge clk) begin
    s4_type_code <= aux_type_code;
    s4_count_code <= aux_code;
    s4_count_extra <= s3_count_less - (11'(block_count_base(s3_count_code)) - 11'd1);
    s4_count_bits <= 4'(block_count_extra(s3_count_code));
    s4_extras <= {22'd0, s3_ins_extra & ~(12'hFFF << s3_ins_bits)}
               | ({24'd0, s3_copy_extra & ~(10'h3FF << s3_copy_bits)} << s3_ins_bits);
    s4_extras_len <= {1'b0, s3_ins_bits} + {1'b0, s3_copy_bits};
    s4_dist_extra <= s3_dist_extra;
    s4_dist_bits <= s3_dist_bits;
  end

  // held distance
  // A command's distance is written after its literals, so the code read for its B entry waits here and
  // joins the item of the next command A, or the closing item of the meta-block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
    end
    else if (start && phase == PH_DATA) begin
      held_valid_q <= 1'b0;
    end
    else if (s4_dist) begin
      held_valid_q <= 1'b1;
    end
    else if (s4_cmd || s4_end) begin
      held_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_dist) begin
      held_code_q <= dist_rdata[14:0];
      held_len_q <= dist_rdata[18:15];
      held_extra_q <= s4_dist_extra;
      held_bits_q <= s4_dist_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_item <= 1'b0;
      s5_sym <= 1'b0;
      s5_end <= 1'b0;
      s5_switch <= 1'b0;
      s5_has_dist <= 1'b0;
    end
    else begin
      s5_valid <= s4_valid;
      s5_item <= s4_lit || s4_cmd || s4_end;
      s5_sym <= s4_lit || s4_cmd;
      s5_end <= s4_end;
      s5_switch <= s4_switch;
      s5_has_dist <= (s4_cmd || s4_end) && held_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s5_type_code <= s4_type_code;
    s5_count_code <= s4_count_code;
    s5_count_extra <= s4_count_extra;
    s5_count_bits <= s4_count_bits;
    s5_extras <= s4_cmd ? s4_extras : '0;
    s5_extras_len <= s4_cmd ? s4_extras_len : 6'd0;
    s5_dist_code <= held_code_q;
    s5_dist_len <= held_len_q;
    s5_dist_extra <= held_extra_q;
    s5_dist_bits <= held_bits_q;
  end

  // segments: distance, and block type with block count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_item <= 1'b0;
      s6_sym <= 1'b0;
      s6_end <= 1'b0;
      s6_switch <= 1'b0;
      s6_has_dist <= 1'b0;
    end
    else begin
      s6_valid <= s5_valid;
      s6_item <= s5_item;
      s6_sym <= s5_sym;
      s6_end <= s5_end;
      s6_switch <= s5_switch;
      s6_has_dist <= s5_has_dist;
    end
  end

  always_ff @(posedge clk) begin
    s6_switch_codes <= {15'd0, s5_type_code[14:0]} | ({15'd0, s5_count_code[14:0]} << s5_type_code[18:15]);
    s6_switch_codes_len <= {1'b0, s5_type_code[18:15]} + {1'b0, s5_count_code[18:15]};
    s6_count_extra <= s5_count_extra & ~(11'h7FF << s5_count_bits);
    s6_count_bits <= s5_count_bits;
    s6_extras <= s5_extras;
    s6_extras_len <= s5_extras_len;
    s6_dist_seg <= {24'd0, s5_dist_code} | ({15'd0, s5_dist_extra & ~(24'hFFFFFF << s5_dist_bits)} << s5_dist_len);
    s6_dist_len <= {2'b00, s5_dist_len} + {1'b0, s5_dist_bits};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_item <= 1'b0;
      s7_sym <= 1'b0;
      s7_end <= 1'b0;
      s7_switch <= 1'b0;
      s7_has_dist <= 1'b0;
    end
    else begin
      s7_valid <= s6_valid;
      s7_item <= s6_item;
      s7_sym <= s6_sym;
      s7_end <= s6_end;
      s7_switch <= s6_switch;
      s7_has_dist <= s6_has_dist;
    end
  end

  always_ff @(posedge clk) begin
    s7_switch_seg <= {10'd0, s6_switch_codes} | ({29'd0, s6_count_extra} << s6_switch_codes_len);
    s7_switch_len <= {1'b0, s6_switch_codes_len} + {2'b00, s6_count_bits};
    s7_extras <= s6_extras;
    s7_extras_len <= s6_extras_len;
    s7_dist_seg <= s6_dist_seg;
    s7_dist_len <= s6_dist_len;
  end

  // item from the lane code
  always_comb begin
    arriving.last = s7_end;
    arriving.has_sym = s7_sym;
    arriving.sym_bits = {34'd0, ext_data[14:0]} | (SYM_BITS'(s7_extras) << ext_data[18:15]);
    arriving.sym_len = {2'b00, ext_data[18:15]} + s7_extras_len;
    arriving.has_switch = s7_switch;
    arriving.switch_bits = s7_switch_seg;
    arriving.switch_len = s7_switch_len;
    arriving.has_dist = s7_has_dist;
    arriving.dist_bits = s7_dist_seg;
    arriving.dist_len = s7_dist_len;
  end

  assign push = s7_valid && s7_item;
  assign release_slot = s7_valid && !s7_item;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[write_ptr_q] <= arriving;
    end
  end

  // puts
  logic       put_dist;
  logic       put_switch;
  logic       put_merged;
  logic       put_sym;
  logic       put_final;
  logic [6:0] merged_len;

  assign head = queue_q[read_ptr_q];

  // The queue moves on a registered flag, so that the packer's ready reaches only the two output words.
  assign advance = !spare_valid_q;
  assign put_taken = pk_valid && pk_ready;
  assign merged_len = {1'b0, head.switch_len} + {1'b0, head.sym_len};
  assign put_dist = head.has_dist && step_q == 2'd0;
  assign put_switch = !put_dist && head.has_switch && step_q != 2'd2;
  assign put_merged = put_switch && head.has_sym && merged_len <= 7'd64;
  assign put_sym = !put_dist && !put_switch && head.has_sym;
  assign put_final = put_dist ? !(head.has_switch || head.has_sym) : !(put_switch && head.has_sym && !put_merged);
  assign pop = queue_count_q != 4'd0 && advance && put_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      queue_count_q <= '0;
      reserved_q <= '0;
      step_q <= '0;
      pop_q <= 1'b0;
    end
    else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end
      queue_count_q <= queue_count_q + {3'd0, push} - {3'd0, pop};
      // A place is returned one cycle after its item leaves, to keep the head decode off the credit count.
      pop_q <= pop;
      reserved_q <= reserved_q + {3'd0, issue} - {3'd0, pop_q} - {3'd0, release_slot};
      if (pop) begin
        step_q <= 2'd0;
      end
      else if (queue_count_q != 4'd0 && advance) begin
        step_q <= put_dist ? 2'd1 : 2'd2;
      end
    end
  end

  always_comb begin
    put_last = queue_count_q != 4'd0 && head.last && put_final;
    if (queue_count_q == 4'd0) begin
      put_bits = '0;
      put_len = '0;
    end
    else if (put_dist) begin
      put_bits = {25'd0, head.dist_bits};
      put_len = {1'b0, head.dist_len};
    end
    else if (put_merged) begin
      put_bits = {24'd0, head.switch_bits} | ({15'd0, head.sym_bits} << head.switch_len);
      put_len = merged_len;
    end
    else if (put_switch) begin
      put_bits = {24'd0, head.switch_bits};
      put_len = {1'b0, head.switch_len};
    end
    else if (put_sym) begin
      put_bits = {15'd0, head.sym_bits};
      put_len = {1'b0, head.sym_len};
    end
    else begin
      put_bits = '0;
      put_len = '0;
    end
  end

  // output words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
      pk_bits <= '0;
      pk_len <= '0;
      pk_last <= 1'b0;
      spare_valid_q <= 1'b0;
    end
    else begin
      if (!pk_valid || put_taken) begin
        pk_valid <= spare_valid_q || (advance && queue_count_q != 4'd0);
        pk_bits <= spare_valid_q ? spare_bits_q : put_bits;
        pk_len <= spare_valid_q ? spare_len_q : put_len;
        pk_last <= spare_valid_q ? spare_last_q : put_last;
        spare_valid_q <= 1'b0;
      end
      else if (advance && queue_count_q != 4'd0) begin
        spare_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid_q) begin
      spare_bits_q <= put_bits;
      spare_len_q <= put_len;
      spare_last_q <= put_last;
    end
  end

  // finish once the closing put is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end
    else begin
      done <= put_taken && pk_last && !done;
    end
  end

endmodule
