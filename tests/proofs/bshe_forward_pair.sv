// Forward walk and a mutated copy side by side, for the mutant proofs
module bshe_forward_pair
  import bshe_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  phase_t                phase,
  input  logic                  start,
  input  logic [11:0]           blk_n,
  input  logic [11:0]           snap_lit_cost,
  input  logic [11:0]           snap_cmd_cost,
  input  logic [63:0]           snap_cmap,
  input  logic [38:0]           buf_rdata,
  input  logic [LANES-1:0][7:0] lane_cost
);

  typedef struct packed {
    logic         buf_ce;
    logic [10:0]  buf_addr;
    logic         sw_ce;
    logic         sw_we;
    logic [7:0]   sw_addr;
    logic [127:0] sw_wdata;
    logic         fwd_slot;
    logic         cost_valid;
    logic         cost_kind;
    logic         cost_tree;
    logic [9:0]   cost_sym;
    logic         done;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  bshe_forward #(
    .LANES (LANES)
  ) u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .phase         (phase),
    .start         (start),
    .blk_n         (blk_n),
    .snap_lit_cost (snap_lit_cost),
    .snap_cmd_cost (snap_cmd_cost),
    .snap_cmap     (snap_cmap),
    .buf_ce        (original.buf_ce),
    .buf_addr      (original.buf_addr),
    .buf_rdata     (buf_rdata),
    .sw_ce         (original.sw_ce),
    .sw_we         (original.sw_we),
    .sw_addr       (original.sw_addr),
    .sw_wdata      (original.sw_wdata),
    .fwd_slot      (original.fwd_slot),
    .cost_valid    (original.cost_valid),
    .cost_kind     (original.cost_kind),
    .cost_tree     (original.cost_tree),
    .cost_sym      (original.cost_sym),
    .lane_cost     (lane_cost),
    .done          (original.done)
  );

  bshe_forward_mutant #(
    .LANES (LANES)
  ) u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .phase         (phase),
    .start         (start),
    .blk_n         (blk_n),
    .snap_lit_cost (snap_lit_cost),
    .snap_cmd_cost (snap_cmd_cost),
    .snap_cmap     (snap_cmap),
    .buf_ce        (mutant.buf_ce),
    .buf_addr      (mutant.buf_addr),
    .buf_rdata     (buf_rdata),
    .sw_ce         (mutant.sw_ce),
    .sw_we         (mutant.sw_we),
    .sw_addr       (mutant.sw_addr),
    .sw_wdata      (mutant.sw_wdata),
    .fwd_slot      (mutant.fwd_slot),
    .cost_valid    (mutant.cost_valid),
    .cost_kind     (mutant.cost_kind),
    .cost_tree     (mutant.cost_tree),
    .cost_sym      (mutant.cost_sym),
    .lane_cost     (lane_cost),
    .done          (mutant.done)
  );

  // The sequencer raises start in the first cycle of every phase, and leaves the forward phase only
  // after done or in reset. A start in the middle of a walk would overwrite sums that are still in use.
  phase_t previous_phase;
  logic   previous_done;
  logic   previous_rst_n;

  always_ff @(posedge clk) begin
    previous_phase <= phase;
    previous_done <= original.done;
    previous_rst_n <= rst_n;
  end

  always_comb begin
    assume (start == (phase != previous_phase));
    if (previous_phase == PH_FWD && phase != PH_FWD) assume (previous_done || !previous_rst_n);
    if (!previous_rst_n) assume (phase == PH_IDLE);
  end

  // outputs in every cycle
  always_comb begin
    assert (mutant == original);
  end

endmodule
