// Forward walk and a mutated copy side by side, for the mutant proofs
module bshe_forward_pair
  import bshe_pkg::*;
#(
  parameter int LANES = 5,
  parameter bit COMPARE = 1'b1,
  parameter bit PROVE_INVARIANT = 1'b0,
  parameter bit SAME_STATE = 1'b0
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

  // Scan mode holds the clock gate open in every phase, so a phase change in the middle of a walk starts
  // it again. The function is defined in the functional mode only.
  always_comb begin
    assume (!test_mode);
  end

  // Every step leaves some lane of each category with a path of 0, and a lane cost is below 256. So some
  // sum is below 256, the lowest sum is too, and bit 9 of it is never set. The renormalization takes the
  // lowest of the sums that it subtracts it from, because entries are three cycles apart. The rest holds
  // the walk to the phases, over registers only, since the model may change an input between two edges.
  localparam int CHAIN = COST_LATENCY + 5;

  logic [CHAIN-1:0] entry_chain;
  logic [CHAIN-1:0] passed;
  logic             lit_path_zero;
  logic             cmd_path_zero;
  logic             some_sum_low;
  logic             idle;
  logic [15:0]      invariant;

  assign entry_chain = {u_original.add_field_q, u_original.info_field_q, u_original.read_valid_q,
                        u_original.buf_ce};
  assign idle = !u_original.walk_q && u_original.tail_q == 5'd0 && entry_chain == '0;

  always_comb begin
    lit_path_zero = 1'b0;
    cmd_path_zero = 1'b0;
    some_sum_low = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      lit_path_zero = lit_path_zero || u_original.path_lit_q[k] == 13'd0;
      cmd_path_zero = cmd_path_zero || u_original.path_cmd_q[k] == 13'd0;
      some_sum_low = some_sum_low || u_original.sum_q[k] < 13'd256;
    end
    for (int i = 0; i < CHAIN; i++) begin
      passed[i] = 5'(i) <= u_original.tail_q;
    end
  end

  // sums and paths
  assign invariant[0] = lit_path_zero;
  assign invariant[1] = cmd_path_zero;
  assign invariant[2] = some_sum_low;
  assign invariant[3] = u_original.lowest < 13'd256;
  assign invariant[4] = !u_original.min_step_q || u_original.lowest_q == u_original.lowest;

  // entries three cycles apart
  assign invariant[5] = (entry_chain & (entry_chain >> 1)) == '0 && (entry_chain & (entry_chain >> 2)) == '0;
  assign invariant[6] = (u_original.info_step_q & ~u_original.info_field_q) == '0;
  assign invariant[7] = !u_original.add_step_q || u_original.add_field_q;
  assign invariant[8] = !u_original.buf_ce || (u_original.walk_q && u_original.tick_q == 2'd1);
  assign invariant[9] = !u_original.read_valid_q || (u_original.walk_q && u_original.tick_q == 2'd2);
  assign invariant[10] = u_original.tick_q != 2'd3 && u_original.tail_q <= 5'(COST_LATENCY + 8);

  // walk and tail
  assign invariant[11] = !u_original.walk_q || u_original.tail_q == 5'd0;
  assign invariant[12] = u_original.walk_q || u_original.tail_q == 5'd0 || (entry_chain & passed) == '0;
  assign invariant[13] = u_original.walk_q || u_original.tail_q != 5'd0 || entry_chain == '0;

  // walk within the forward phase
  assign invariant[14] = !u_original.walk_q || (previous_phase == PH_FWD && previous_rst_n);
  assign invariant[15] = (!u_original.done || (idle && previous_phase == PH_FWD && previous_rst_n
                                              && !previous_done))
                      && (!previous_done || idle)
                      && (previous_rst_n || (idle && !u_original.done));

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (PROVE_INVARIANT) assert (invariant[i]);
    end
  end

  // Induction over both copies needs their registers equal, and the invariant keeps them so. Every
  // register of the forward walk is listed here.
  always_comb begin
    if (SAME_STATE) begin
      assert (u_mutant.walk_q == u_original.walk_q);
      assert (u_mutant.tick_q == u_original.tick_q);
      assert (u_mutant.slot_q == u_original.slot_q);
      assert (u_mutant.slot_last_q == u_original.slot_last_q);
      assert (u_mutant.tail_q == u_original.tail_q);
      assert (u_mutant.done == u_original.done);
      assert (u_mutant.buf_ce == u_original.buf_ce);
      assert (u_mutant.slot_pulse_b_q == u_original.slot_pulse_b_q);
      assert (u_mutant.slot_pulse_c_q == u_original.slot_pulse_c_q);
      assert (u_mutant.read_valid_q == u_original.read_valid_q);
      assert (u_mutant.buf_addr == u_original.buf_addr);
      assert (u_mutant.fwd_slot == u_original.fwd_slot);
      assert (u_mutant.cost_valid == u_original.cost_valid);
      assert (u_mutant.cost_kind == u_original.cost_kind);
      assert (u_mutant.cost_tree == u_original.cost_tree);
      assert (u_mutant.cost_sym == u_original.cost_sym);
      assert (u_mutant.info_field_q == u_original.info_field_q);
      assert (u_mutant.info_step_q == u_original.info_step_q);
      assert (u_mutant.info_cmd_q == u_original.info_cmd_q);
      assert (u_mutant.cost_q == u_original.cost_q);
      assert (u_mutant.sum_q == u_original.sum_q);
      assert (u_mutant.add_field_q == u_original.add_field_q);
      assert (u_mutant.add_step_q == u_original.add_step_q);
      assert (u_mutant.add_cmd_q == u_original.add_cmd_q);
      assert (u_mutant.lowest_q == u_original.lowest_q);
      assert (u_mutant.best_q == u_original.best_q);
      assert (u_mutant.min_field_q == u_original.min_field_q);
      assert (u_mutant.min_step_q == u_original.min_step_q);
      assert (u_mutant.min_cmd_q == u_original.min_cmd_q);
      assert (u_mutant.path_lit_q == u_original.path_lit_q);
      assert (u_mutant.path_cmd_q == u_original.path_cmd_q);
      assert (u_mutant.field_valid_q == u_original.field_valid_q);
      assert (u_mutant.field_q == u_original.field_q);
      assert (u_mutant.field_pos_q == u_original.field_pos_q);
      assert (u_mutant.sw_wdata == u_original.sw_wdata);
      assert (u_mutant.sw_ce == u_original.sw_ce);
      assert (u_mutant.sw_we == u_original.sw_we);
      assert (u_mutant.sw_addr == u_original.sw_addr);
      assert (u_mutant.u_gate.u_icg.enable_latched == u_original.u_gate.u_icg.enable_latched);
    end
  end

  // outputs in every cycle
  always_comb begin
    if (COMPARE) assert (mutant == original);
  end

endmodule
