// Sequencer and a mutated copy side by side, for the mutant proofs of release 1.2
// The copy is made from the patched sequencer of release 1.2, whose mutant check draws it.
module bshe_sequencer_pair
  import bshe_pkg::*;
#(
  parameter int LANES = 5,
  parameter bit STRENGTHEN = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             blk_ready,
  input  logic [11:0]      blk_n,
  input  logic [24:0]      blk_mlen,
  input  logic [11:0]      blk_final_b,
  input  logic             blk_error,
  input  logic             fill_first,
  input  logic             first_held,
  input  logic             first_from_held,
  input  logic [11:0]      cfg_lit_cost,
  input  logic [11:0]      cfg_cmd_cost,
  input  logic [63:0]      cfg_cmap,
  input  logic [1:0]       cfg_cmode,
  input  logic [LANES-1:0] clear_done,
  input  logic             fwd_done,
  input  logic             rev_done,
  input  logic [LANES-1:0] tree_done,
  input  logic             aux_done,
  input  logic             header_done,
  input  logic             emit_done,
  input  logic [38:0]      buf_rdata,
  input  logic [11:0]      dist_rdata,
  input  logic             out_last_accepted,
  input  logic             error_clear
);

  typedef struct packed {
    logic             blk_take;
    logic [11:0]      snap_lit_cost;
    logic [11:0]      snap_cmd_cost;
    logic [63:0]      snap_cmap;
    logic [1:0]       snap_cmode;
    phase_t           phase;
    logic             pass2;
    logic             start;
    logic             buf_ce;
    logic [10:0]      buf_addr;
    logic             dist_ce;
    logic             dist_we;
    logic [5:0]       dist_addr;
    logic [27:0]      dist_wdata;
    logic             cnt_valid;
    logic [3:0]       cnt_lane;
    logic             cnt_kind;
    logic             cnt_tree;
    logic [9:0]       cnt_sym;
    logic             busy;
    logic [15:0]      blocks_written;
    logic [15:0]      error_count;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  // Both copies get the same inputs, read data included. That is sound because every request is compared
  // below, so a copy that asked for something else would already fail.
  bshe_sequencer #(
    .LANES (LANES)
  ) u_original (
    .clk               (clk),
    .rst_n             (rst_n),
    .blk_ready         (blk_ready),
    .blk_take          (original.blk_take),
    .blk_n             (blk_n),
    .blk_mlen          (blk_mlen),
    .blk_final_b       (blk_final_b),
    .blk_error         (blk_error),
    .fill_first        (fill_first),
    .first_held        (first_held),
    .first_from_held   (first_from_held),
    .cfg_lit_cost      (cfg_lit_cost),
    .cfg_cmd_cost      (cfg_cmd_cost),
    .cfg_cmap          (cfg_cmap),
    .cfg_cmode         (cfg_cmode),
    .snap_lit_cost     (original.snap_lit_cost),
    .snap_cmd_cost     (original.snap_cmd_cost),
    .snap_cmap         (original.snap_cmap),
    .snap_cmode        (original.snap_cmode),
    .phase             (original.phase),
    .pass2             (original.pass2),
    .start             (original.start),
    .clear_done        (clear_done),
    .fwd_done          (fwd_done),
    .rev_done          (rev_done),
    .tree_done         (tree_done),
    .aux_done          (aux_done),
    .header_done       (header_done),
    .emit_done         (emit_done),
    .buf_ce            (original.buf_ce),
    .buf_addr          (original.buf_addr),
    .buf_rdata         (buf_rdata),
    .dist_ce           (original.dist_ce),
    .dist_we           (original.dist_we),
    .dist_addr         (original.dist_addr),
    .dist_wdata        (original.dist_wdata),
    .dist_rdata        (dist_rdata),
    .cnt_valid         (original.cnt_valid),
    .cnt_lane          (original.cnt_lane),
    .cnt_kind          (original.cnt_kind),
    .cnt_tree          (original.cnt_tree),
    .cnt_sym           (original.cnt_sym),
    .out_last_accepted (out_last_accepted),
    .busy              (original.busy),
    .blocks_written    (original.blocks_written),
    .error_count       (original.error_count),
    .error_clear       (error_clear)
  );

  bshe_sequencer_mutant #(
    .LANES (LANES)
  ) u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .blk_ready         (blk_ready),
    .blk_take          (mutant.blk_take),
    .blk_n             (blk_n),
    .blk_mlen          (blk_mlen),
    .blk_final_b       (blk_final_b),
    .blk_error         (blk_error),
    .fill_first        (fill_first),
    .first_held        (first_held),
    .first_from_held   (first_from_held),
    .cfg_lit_cost      (cfg_lit_cost),
    .cfg_cmd_cost      (cfg_cmd_cost),
    .cfg_cmap          (cfg_cmap),
    .cfg_cmode         (cfg_cmode),
    .snap_lit_cost     (mutant.snap_lit_cost),
    .snap_cmd_cost     (mutant.snap_cmd_cost),
    .snap_cmap         (mutant.snap_cmap),
    .snap_cmode        (mutant.snap_cmode),
    .phase             (mutant.phase),
    .pass2             (mutant.pass2),
    .start             (mutant.start),
    .clear_done        (clear_done),
    .fwd_done          (fwd_done),
    .rev_done          (rev_done),
    .tree_done         (tree_done),
    .aux_done          (aux_done),
    .header_done       (header_done),
    .emit_done         (emit_done),
    .buf_ce            (mutant.buf_ce),
    .buf_addr          (mutant.buf_addr),
    .buf_rdata         (buf_rdata),
    .dist_ce           (mutant.dist_ce),
    .dist_we           (mutant.dist_we),
    .dist_addr         (mutant.dist_addr),
    .dist_wdata        (mutant.dist_wdata),
    .dist_rdata        (dist_rdata),
    .cnt_valid         (mutant.cnt_valid),
    .cnt_lane          (mutant.cnt_lane),
    .cnt_kind          (mutant.cnt_kind),
    .cnt_tree          (mutant.cnt_tree),
    .cnt_sym           (mutant.cnt_sym),
    .out_last_accepted (out_last_accepted),
    .busy              (mutant.busy),
    .blocks_written    (mutant.blocks_written),
    .error_count       (mutant.error_count),
    .error_clear       (error_clear)
  );

  always_comb begin
    assert (original == mutant);
  end

  // The copy keeps dividing after a reset in the middle of a division. The divider's registers are read
  // only where the seed walk issues a read, and the walk runs only in the seed phase, which it cannot leave
  // before the walk ends: the seed is done only after a cycle without the walk and without the phase's
  // start. Every launch loads the divider in both copies at the edge that leaves the idle
  // phase, so outside the idle phase they agree. Asserting both facts lets the induction close.
  if (STRENGTHEN) begin : g_strengthen
    always_comb begin
      if (u_original.walk_q) begin
        assert (u_original.phase == PH_SEED);
        assert (!u_original.seed_done_q);
      end
      if (u_original.start && u_original.phase == PH_SEED) begin
        assert (!u_original.seed_done_q);
      end
      if (u_original.phase != PH_IDLE) begin
        assert (u_original.div_step_q == u_mutant.div_step_q);
        assert (u_original.div_dividend_q == u_mutant.div_dividend_q);
        assert (u_original.div_rem_q == u_mutant.div_rem_q);
        assert (u_original.div_quot_q == u_mutant.div_quot_q);
      end
    end
  end

endmodule
