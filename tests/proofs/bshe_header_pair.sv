// Header and a mutated copy side by side, for the mutant proofs
module bshe_header_pair
  import bshe_pkg::*;
#(
  parameter int LANES = 5,
  parameter bit ONLY_WHEN_READ = 1'b0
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

  // Outputs that only qualify a request. With ONLY_WHEN_READ the lane address counts only while a lane is
  // asked, and the aux selections only through the answers above.
  always_comb begin
    if (!ONLY_WHEN_READ || original.ext_valid != '0) begin
      assert (mutant.ext_addr == original.ext_addr);
    end
    if (!ONLY_WHEN_READ) begin
      assert (mutant.aux_tree_sel == original.aux_tree_sel);
      assert (mutant.aux_len_sel == original.aux_len_sel);
    end
  end

endmodule
