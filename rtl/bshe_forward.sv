// Forward walk of a refinement pass.
// Every entry gets a three-cycle slot, in which its symbol goes out to the lanes on the cost bus, and COST_LATENCY
// cycles later each lane's cost comes back and enters the recurrence of the entry's category. The recurrence
// takes one cycle to add the costs, one to find the lowest path and one to renormalize and clamp at the switch
// cost, so a category's paths are ready again when its next entry arrives. Each position's switch bits and best
// lane go to the switch memory, eight to a word.
module bshe_forward
  import bshe_pkg::*;
#(
  parameter int LANES = 8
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

  output logic                  buf_ce,
  output logic [10:0]           buf_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [38:0]           buf_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  sw_ce,
  output logic                  sw_we,
  output logic [7:0]            sw_addr,
  output logic [127:0]          sw_wdata,

  output logic                  fwd_slot,
  output logic                  cost_valid,
  output logic                  cost_kind,
  output logic                  cost_tree,
  output logic [9:0]            cost_sym,
  input  logic [LANES-1:0][7:0] lane_cost,

  output logic                  done
);

  // request to first step, the lane latency and the boundary register
  localparam int STEP_DELAY = COST_LATENCY + 1;
  localparam int TAIL = STEP_DELAY + 7;

  logic gated_clk;

  // walk
  logic        walk_q;
  logic [1:0]  tick_q;
  logic [11:0] slot_q;
  logic [11:0] slot_last_q;
  logic [4:0]  tail_q;
  logic        slot_pulse_b_q;
  logic        slot_pulse_c_q;
  logic        read_valid_q;
  logic        is_literal;
  logic        is_a;

  // entry kind on its way to the step, one stage per cycle
  logic [STEP_DELAY:0] info_field_q;
  logic [STEP_DELAY:0] info_step_q;
  logic [STEP_DELAY:0] info_cmd_q;

  // recurrence
  logic [LANES-1:0][7:0]  cost_q;
  logic [LANES-1:0][12:0] path_lit_q;
  logic [LANES-1:0][12:0] path_cmd_q;
  logic [LANES-1:0][12:0] sum_q;
  logic [LANES-1:0][12:0] path_in;
  logic        add_field_q;
  logic        add_step_q;
  logic        add_cmd_q;
  logic [LANES-1:0] lower_or_equal [LANES];
  logic [LANES-1:0] best_hot;
  logic [12:0] lowest;
  logic [3:0]  best_index;
  logic [12:0] lowest_q;
  logic [3:0]  best_q;
  logic        min_field_q;
  logic        min_step_q;
  logic        min_cmd_q;
  logic [11:0] limit;
  logic [LANES-1:0][12:0] renorm;
  logic [LANES-1:0] switch_bit;
  logic [LANES-1:0][12:0] path_next;

  // switch fields
  logic        field_valid_q;
  logic [15:0] field_q;
  logic [11:0] field_pos_q;
  logic [11:0] switch_bits;

  bshe_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase == PH_FWD || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // slot timing, one entry read at the first cycle of each slot
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      walk_q <= 1'b0;
      tick_q <= 2'd0;
      slot_q <= 12'd0;
      tail_q <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        walk_q <= 1'b1;
        tick_q <= 2'd0;
        slot_q <= 12'd0;
        tail_q <= 5'd0;
      end else if (walk_q) begin
        tick_q <= tick_q == 2'd2 ? 2'd0 : tick_q + 2'd1;
        if (tick_q == 2'd2) begin
          slot_q <= slot_q + 12'd1;
        end
        if (tick_q == 2'd2 && slot_q == slot_last_q) begin
          walk_q <= 1'b0;
          tail_q <= 5'd1;
        end
      end else if (tail_q != 5'd0) begin
        tail_q <= tail_q == 5'(TAIL) ? 5'd0 : tail_q + 5'd1;
        done <= tail_q == 5'(TAIL);
      end
    end
  end

  // The walk lasts at least 256 slots so that the lanes clear every word of their recount bank.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      slot_last_q <= blk_n > 12'd256 ? blk_n - 12'd1 : 12'd255;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      buf_ce <= 1'b0;
      slot_pulse_b_q <= 1'b0;
      slot_pulse_c_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      buf_ce <= walk_q && tick_q == 2'd0 && slot_q < blk_n;
      slot_pulse_b_q <= walk_q && tick_q == 2'd0;
      slot_pulse_c_q <= slot_pulse_b_q;
      read_valid_q <= buf_ce;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (walk_q && tick_q == 2'd0) begin
      buf_addr <= slot_q[10:0];
    end
  end

  // cost request
  assign is_literal = read_valid_q && !buf_rdata[38];
  assign is_a = read_valid_q && buf_rdata[38:37] == 2'b10;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fwd_slot <= 1'b0;
      cost_valid <= 1'b0;
      cost_kind <= 1'b0;
      cost_tree <= 1'b0;
      cost_sym <= 10'd0;
    end else begin
      fwd_slot <= slot_pulse_c_q;
      cost_valid <= is_literal || is_a;
      cost_kind <= is_a;
      cost_tree <= is_literal && snap_cmap[buf_rdata[13:8]];
      cost_sym <= is_a ? buf_rdata[9:0] : (is_literal ? {2'd0, buf_rdata[7:0]} : 10'd0);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      info_field_q <= '0;
      info_step_q <= '0;
      info_cmd_q <= '0;
    end else begin
      info_field_q <= {info_field_q[STEP_DELAY-1:0], read_valid_q};
      info_step_q <= {info_step_q[STEP_DELAY-1:0], is_literal || is_a};
      info_cmd_q <= {info_cmd_q[STEP_DELAY-1:0], is_a};
    end
  end

  // lane costs, registered at the boundary
  always_ff @(posedge gated_clk) begin
    cost_q <= lane_cost;
  end

  // step, adding the costs
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      path_in[k] = info_cmd_q[STEP_DELAY] ? path_cmd_q[k] : path_lit_q[k];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (info_field_q[STEP_DELAY]) begin
      for (int k = 0; k < LANES; k++) begin
        sum_q[k] <= path_in[k] + {5'd0, cost_q[k]};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      add_field_q <= 1'b0;
      add_step_q <= 1'b0;
      add_cmd_q <= 1'b0;
    end else begin
      add_field_q <= info_field_q[STEP_DELAY];
      add_step_q <= info_step_q[STEP_DELAY];
      add_cmd_q <= info_cmd_q[STEP_DELAY];
    end
  end

  // step, lowest path with ties to the lower lane
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        lower_or_equal[i][j] = sum_q[i] <= sum_q[j];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      best_hot[k] = 1'b1;
      for (int j = 0; j < LANES; j++) begin
        if (j < k && lower_or_equal[j][k]) begin
          best_hot[k] = 1'b0;
        end
        if (j > k && !lower_or_equal[k][j]) begin
          best_hot[k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    lowest = 13'd0;
    best_index = 4'd0;
    for (int k = 0; k < LANES; k++) begin
      lowest = lowest | (best_hot[k] ? sum_q[k] : 13'd0);
      best_index = best_index | (best_hot[k] ? 4'(k) : 4'd0);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (add_field_q) begin
      lowest_q <= lowest;
      best_q <= best_index;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      min_field_q <= 1'b0;
      min_step_q <= 1'b0;
      min_cmd_q <= 1'b0;
    end else begin
      min_field_q <= add_field_q;
      min_step_q <= add_step_q;
      min_cmd_q <= add_cmd_q;
    end
  end

  // step, renormalize and clamp
  assign limit = min_cmd_q ? snap_cmd_cost : snap_lit_cost;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      renorm[k] = sum_q[k] - lowest_q;
      switch_bit[k] = renorm[k] >= {1'b0, limit};
      path_next[k] = switch_bit[k] ? {1'b0, limit} : renorm[k];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      path_lit_q <= '0;
      path_cmd_q <= '0;
    end else if (min_step_q && min_cmd_q) begin
      path_cmd_q <= path_next;
    end else if (min_step_q) begin
      path_lit_q <= path_next;
    end
  end

  // switch fields, B entries get zero
  assign switch_bits = 12'(switch_bit);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      field_valid_q <= 1'b0;
    end else begin
      field_valid_q <= min_field_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (min_field_q) begin
      field_q <= min_step_q ? {best_q, switch_bits} : 16'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      field_pos_q <= 12'd0;
    end else if (field_valid_q) begin
      field_pos_q <= field_pos_q + 12'd1;
    end
  end

  // A word starts from zero at its first field and is written after its last field or the last entry.
  always_ff @(posedge gated_clk) begin
    if (field_valid_q) begin
      for (int j = 0; j < 8; j++) begin
        if (field_pos_q[2:0] == 3'(j)) begin
          sw_wdata[16 * j +: 16] <= field_q;
        end else if (field_pos_q[2:0] == 3'd0) begin
          sw_wdata[16 * j +: 16] <= 16'd0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sw_ce <= 1'b0;
      sw_we <= 1'b0;
      sw_addr <= 8'd0;
    end else begin
      sw_ce <= field_valid_q && (field_pos_q[2:0] == 3'd7 || field_pos_q == blk_n - 12'd1);
      sw_we <= field_valid_q && (field_pos_q[2:0] == 3'd7 || field_pos_q == blk_n - 12'd1);
      sw_addr <= field_pos_q[10:3];
    end
  end

endmodule
