// Header and a mutated copy side by side, for the mutant proofs
module bshe_header_pair
  import bshe_pkg::*;
#(
  parameter int LANES = 5,
  parameter bit ONLY_WHEN_READ = 1'b0,
  parameter bit COMPARE = 1'b1,
  parameter bit STRENGTHEN = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  phase_t           phase,
  input  logic             start,
  input  logic [24:0]      blk_mlen,
  input  logic [63:0]      snap_cmap,
  input  logic [1:0]       snap_cmode,
  input  logic [3:0]       lit_ntypes,
  input  logic [11:0][3:0] lit_lane_of,
  input  logic [11:0]      lit_first_len,
  input  logic [3:0]       cmd_ntypes,
  input  logic [11:0][3:0] cmd_lane_of,
  input  logic [11:0]      cmd_first_len,
  input  logic [31:0]      aux_info_data,
  input  logic [31:0]      aux_info_other,
  input  logic [31:0]      aux_len_data,
  input  logic [31:0]      aux_len_other,
  input  logic [18:0]      aux_code,
  input  logic [31:0]      ext_data,
  input  logic             pk_ready
);

  typedef struct packed {
    logic [2:0]       aux_tree_sel;
    logic [3:0]       aux_item;
    logic [2:0]       aux_len_sel;
    logic [2:0]       aux_len_group;
    logic [1:0]       aux_code_sel;
    logic [4:0]       aux_code_sym;
    logic [LANES-1:0] ext_valid;
    logic [1:0]       ext_op;
    logic [2:0]       ext_slot;
    logic [7:0]       ext_addr;
    logic             pk_valid;
    logic [63:0]      pk_bits;
    logic [6:0]       pk_len;
    logic             pk_last;
    logic             done;
  } outputs_t;

  outputs_t    original;
  outputs_t    mutant;
  logic [31:0] mutant_info_data;
  logic [31:0] mutant_len_data;

  bshe_header #(
    .LANES (LANES)
  ) u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase         (phase),
    .start         (start),
    .blk_mlen      (blk_mlen),
    .snap_cmap     (snap_cmap),
    .snap_cmode    (snap_cmode),
    .lit_ntypes    (lit_ntypes),
    .lit_lane_of   (lit_lane_of),
    .lit_first_len (lit_first_len),
    .cmd_ntypes    (cmd_ntypes),
    .cmd_lane_of   (cmd_lane_of),
    .cmd_first_len (cmd_first_len),
    .aux_tree_sel  (original.aux_tree_sel),
    .aux_item      (original.aux_item),
    .aux_info_data (aux_info_data),
    .aux_len_sel   (original.aux_len_sel),
    .aux_len_group (original.aux_len_group),
    .aux_len_data  (aux_len_data),
    .aux_code_sel  (original.aux_code_sel),
    .aux_code_sym  (original.aux_code_sym),
    .aux_code      (aux_code),
    .ext_valid     (original.ext_valid),
    .ext_op        (original.ext_op),
    .ext_slot      (original.ext_slot),
    .ext_addr      (original.ext_addr),
    .ext_data      (ext_data),
    .pk_valid      (original.pk_valid),
    .pk_bits       (original.pk_bits),
    .pk_len        (original.pk_len),
    .pk_last       (original.pk_last),
    .pk_ready      (pk_ready),
    .done          (original.done)
  );

  // The aux tree builder answers a selection from its own state, which no header output changes. So the
  // mutated copy gets the same answer for the same question, and any value for another.
  assign mutant_info_data = (mutant.aux_tree_sel == original.aux_tree_sel && mutant.aux_item == original.aux_item)
                          ? aux_info_data : aux_info_other;
  assign mutant_len_data = (mutant.aux_len_sel == original.aux_len_sel && mutant.aux_len_group == original.aux_len_group)
                         ? aux_len_data : aux_len_other;

  bshe_header_mutant #(
    .LANES (LANES)
  ) u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase         (phase),
    .start         (start),
    .blk_mlen      (blk_mlen),
    .snap_cmap     (snap_cmap),
    .snap_cmode    (snap_cmode),
    .lit_ntypes    (lit_ntypes),
    .lit_lane_of   (lit_lane_of),
    .lit_first_len (lit_first_len),
    .cmd_ntypes    (cmd_ntypes),
    .cmd_lane_of   (cmd_lane_of),
    .cmd_first_len (cmd_first_len),
    .aux_tree_sel  (mutant.aux_tree_sel),
    .aux_item      (mutant.aux_item),
    .aux_info_data (mutant_info_data),
    .aux_len_sel   (mutant.aux_len_sel),
    .aux_len_group (mutant.aux_len_group),
    .aux_len_data  (mutant_len_data),
    .aux_code_sel  (mutant.aux_code_sel),
    .aux_code_sym  (mutant.aux_code_sym),
    .aux_code      (aux_code),
    .ext_valid     (mutant.ext_valid),
    .ext_op        (mutant.ext_op),
    .ext_slot      (mutant.ext_slot),
    .ext_addr      (mutant.ext_addr),
    .ext_data      (ext_data),
    .pk_valid      (mutant.pk_valid),
    .pk_bits       (mutant.pk_bits),
    .pk_len        (mutant.pk_len),
    .pk_last       (mutant.pk_last),
    .pk_ready      (pk_ready),
    .done          (mutant.done)
  );

  // outputs in every cycle
  always_comb begin
    if (COMPARE) begin
      assert (mutant.aux_item == original.aux_item);
      assert (mutant.aux_len_group == original.aux_len_group);
      assert (mutant.aux_code_sel == original.aux_code_sel);
      assert (mutant.aux_code_sym == original.aux_code_sym);
      assert (mutant.ext_valid == original.ext_valid);
      assert (mutant.ext_op == original.ext_op);
      assert (mutant.ext_slot == original.ext_slot);
      assert (mutant.pk_valid == original.pk_valid);
      assert (mutant.pk_bits == original.pk_bits);
      assert (mutant.pk_len == original.pk_len);
      assert (mutant.pk_last == original.pk_last);
      assert (mutant.done == original.done);
    end
  end

  // Outputs that only qualify a request. With ONLY_WHEN_READ the lane address counts only while a lane is
  // asked, and the aux selections only through the answers above.
  always_comb begin
    if (COMPARE && (!ONLY_WHEN_READ || original.ext_valid != '0)) begin
      assert (mutant.ext_addr == original.ext_addr);
    end
    if (COMPARE && !ONLY_WHEN_READ) begin
      assert (mutant.aux_tree_sel == original.aux_tree_sel);
      assert (mutant.aux_len_sel == original.aux_len_sel);
    end
  end

  // Code-length code of the original. Every tree reads nine information words, which come back in order,
  // and writes each pair of code lengths from the same counts as the histogram. So at T_DECIDE the nonzero
  // lengths are the used symbols, and a tree that is not a single symbol keeps two or more nonzero lengths
  // up to T_HEADER, where the last written entry is then never entry 1. The step codes are those of the
  // header's step_t, which cannot be named from here.
  localparam logic [4:0] T_INFO = 5'd20;
  localparam logic [4:0] T_WAIT = 5'd21;
  localparam logic [4:0] T_DECIDE = 5'd22;
  localparam logic [4:0] T_GREEDY = 5'd23;
  localparam logic [4:0] T_HEADER = 5'd28;

  logic [4:0]  step;
  logic [4:0]  seen;
  logic [2:0]  pending;
  logic [4:0]  in_flight;
  logic [4:0]  later [EXT_LATENCY + 1];
  logic        in_tree;
  logic [4:0]  nonzero;
  logic [15:0] consistent;
  logic [7:0]  rewritten;
  logic [15:0] same_length;
  logic [10:0] invariant;
  logic        stale_only;

  assign step = u_original.step_q;
  assign seen = {1'b0, u_original.info_seen_q};
  assign pending = u_original.shannon_pair_q;
  assign in_tree = step == T_INFO || step == T_WAIT;

  always_comb begin
    in_flight = '0;
    for (int i = EXT_LATENCY; i >= 0; i--) begin
      later[i] = in_flight;
      in_flight = in_flight + {4'd0, u_original.tag_q[i].valid && u_original.tag_q[i].info};
    end
    nonzero = '0;
    for (int v = 0; v < 16; v++) begin
      nonzero = nonzero + {4'd0, u_original.cl_len_q[v] != 3'd0};
      consistent[v] = (u_original.cl_len_q[v] != 3'd0) == (u_original.cl_hist_q[v] != 10'd0);
      same_length[v] = u_mutant.cl_len_q[v] == u_original.cl_len_q[v];
    end
    for (int p = 0; p < 8; p++) begin
      rewritten[p] = 5'(p + 2) <= seen && !(u_original.shannon_valid_q && pending == 3'(p));
    end
  end

  // information words in flight
  assign invariant[0] = in_tree || in_flight == '0;
  assign invariant[1] = step != T_INFO || u_original.word_q <= 8'd8;
  assign invariant[2] = step != T_INFO || seen + in_flight == {1'b0, u_original.word_q[3:0]}
                     || (u_original.word_q == 8'd0 && in_flight == '0);
  assign invariant[3] = step != T_WAIT || seen + in_flight == 5'd9;
  assign invariant[4] = step != T_DECIDE || (seen == 5'd9 && !u_original.shannon_valid_q);

  always_comb begin
    invariant[5] = 1'b1;
    for (int i = 0; i <= EXT_LATENCY; i++) begin
      if (u_original.tag_q[i].valid && u_original.tag_q[i].info
          && {1'b0, u_original.tag_q[i].item} != seen + later[i]) begin
        invariant[5] = 1'b0;
      end
    end
  end

  // pending pair and written pairs
  assign invariant[6] = !u_original.shannon_valid_q
                     || (in_tree && {2'd0, pending} + 5'd2 <= seen
                         && u_original.shannon_count_q[0] == u_original.cl_hist_q[{pending, 1'b0}]
                         && u_original.shannon_count_q[1] == u_original.cl_hist_q[{pending, 1'b1}]);

  always_comb begin
    invariant[7] = 1'b1;
    if ((step == T_INFO && u_original.word_q != 8'd0) || step == T_WAIT || step == T_DECIDE) begin
      for (int p = 0; p < 8; p++) begin
        if (rewritten[p] && !(consistent[2 * p] && consistent[2 * p + 1])) invariant[7] = 1'b0;
      end
    end
  end

  // two or more lengths from T_DECIDE to T_HEADER
  assign invariant[8] = step < T_GREEDY || step > T_HEADER || u_original.single_cl_q || nonzero != 5'd1;
  assign invariant[9] = u_original.return_q < T_INFO;
  assign invariant[10] = step != T_HEADER || u_original.single_cl_q || u_original.cl_written != 5'd1;

  // A mutated copy that writes the lengths at the T_DECIDE step of a simple tree differs only until the
  // next tree rewrites them.
  always_comb begin
    stale_only = 1'b1;
    for (int p = 0; p < 8; p++) begin
      if (!(same_length[2 * p] && same_length[2 * p + 1])) begin
        if (step == T_DECIDE) begin
          if (u_original.used_class_q == 2'd2) stale_only = 1'b0;
        end
        else if (step > T_DECIDE || (in_tree && rewritten[p] && (step == T_WAIT || u_original.word_q != 8'd0))) begin
          stale_only = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      if (STRENGTHEN) assert (invariant[i]);
    end
    if (STRENGTHEN && COMPARE) assert (stale_only);
  end

endmodule
