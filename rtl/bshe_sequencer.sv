// Phase control of the encoder.
// A finished meta-block is taken from the input side with its configuration snapshot, and the phases then run
// in order, each ending on its owners' done. The sequencer itself clears the distance memory and runs the seed.
// It reads the buffer in interleaved segment order, sends literals and commands to their segment's lane, and
// counts explicit distances with a read and a write per update, queueing them so that the reads can stall.
module bshe_sequencer
  import bshe_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // input side
  input  logic             blk_ready,
  output logic             blk_take,
  input  logic [11:0]      blk_n,
  input  logic [24:0]      blk_mlen,
  input  logic [11:0]      blk_final_b,
  input  logic             blk_error,
  input  logic             fill_first,
  input  logic             first_held,
  input  logic             first_from_held,

  // configuration registers and snapshot
  input  logic [11:0]      cfg_lit_cost,
  input  logic [11:0]      cfg_cmd_cost,
  input  logic [63:0]      cfg_cmap,
  input  logic [1:0]       cfg_cmode,
  output logic [11:0]      snap_lit_cost,
  output logic [11:0]      snap_cmd_cost,
  output logic [63:0]      snap_cmap,
  output logic [1:0]       snap_cmode,

  // phases
  output phase_t           phase,
  output logic             pass2,
  output logic             start,
  input  logic [LANES-1:0] clear_done,
  input  logic             fwd_done,
  input  logic             rev_done,
  input  logic [LANES-1:0] tree_done,
  input  logic             aux_done,
  input  logic             header_done,
  input  logic             emit_done,

  // processed buffer in SEED
  output logic             buf_ce,
  output logic [10:0]      buf_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [38:0]      buf_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // distance memory in CLEAR and SEED, with the counts in bits 11:0
  output logic             dist_ce,
  output logic             dist_we,
  output logic [5:0]       dist_addr,
  output logic [27:0]      dist_wdata,
  input  logic [11:0]      dist_rdata,

  // lane count bus
  output logic             cnt_valid,
  output logic [3:0]       cnt_lane,
  output logic             cnt_kind,
  output logic             cnt_tree,
  output logic [9:0]       cnt_sym,

  // status
  input  logic             out_last_accepted,
  output logic             busy,
  output logic [15:0]      blocks_written,
  output logic [15:0]      error_count,
  input  logic             error_clear
);

  localparam int SEED_DRAIN = 8;
  localparam int QUEUE_DEPTH = 8;
  localparam logic [3:0] LAST_LANE = 4'(LANES - 1);
  localparam logic [3:0] LANE_COUNT = 4'(LANES);

  // phase control
  phase_t      phase_next;
  logic        launch_q;
  logic        pass2_next;
  logic [LANES-1:0] clear_seen_q;
  logic [LANES-1:0] tree_seen_q;
  logic        aux_seen_q;
  logic        dist_clear_done_q;
  logic        seed_done_q;
  logic        clear_finished;
  logic        trees_finished;

  // copies for the held first entry and the fill buffer
  logic [11:0] held_lit_cost_q;
  logic [11:0] held_cmd_cost_q;
  logic [63:0] held_cmap_q;
  logic [1:0]  held_cmode_q;
  logic [11:0] fill_lit_cost_q;
  logic [11:0] fill_cmd_cost_q;
  logic [63:0] fill_cmap_q;
  logic [1:0]  fill_cmode_q;

  // segment size and count of longer segments, N / LANES
  logic [3:0]  div_step_q;
  logic [11:0] div_dividend_q;
  logic [3:0]  div_rem_q;
  logic [10:0] div_quot_q;
  logic [4:0]  div_trial;

  // distance clear
  logic [6:0]  clear_addr_q;

  // seed walk
  logic        walk_q;
  logic [11:0] issued_q;
  logic [3:0]  walk_lane_q;
  logic [10:0] walk_round_q;
  logic [10:0] walk_addr_q;
  logic        issue;
  logic [3:0]  issue_lane_q;
  logic        read_valid_q;
  logic [3:0]  read_lane_q;
  logic [10:0] read_pos_q;
  logic        entry_valid_q;
  logic [16:0] entry_q;
  logic [3:0]  entry_lane_q;
  logic [10:0] entry_pos_q;
  logic [3:0]  in_flight;
  logic        entry_literal;
  logic        entry_a;
  logic        entry_distance;
  logic [3:0]  drain_q;

  // distance queue and update
  logic [5:0]  queue_q [QUEUE_DEPTH];
  logic [2:0]  queue_head_q;
  logic [2:0]  queue_tail_q;
  logic [3:0]  queue_count_q;
  logic        queue_pop;
  logic        update_read_q;
  logic        update_write_q;

  // phase sequence
  always_comb begin
    phase_next = phase;
    pass2_next = pass2;
    case (phase)
      PH_IDLE: begin
        if (launch_q && blk_n != 12'd0 && blk_mlen != 25'd0) begin
          phase_next = PH_CLEAR;
          pass2_next = 1'b0;
        end
      end
      PH_CLEAR: begin
        if (clear_finished) begin
          phase_next = PH_SEED;
        end
      end
      PH_SEED: begin
        if (seed_done_q) begin
          phase_next = PH_FWD;
        end
      end
      PH_FWD: begin
        if (fwd_done) begin
          phase_next = PH_REV;
        end
      end
      PH_REV: begin
        if (rev_done && pass2) begin
          phase_next = PH_TREES;
          pass2_next = 1'b0;
        end else if (rev_done) begin
          phase_next = PH_FWD;
          pass2_next = 1'b1;
        end
      end
      PH_TREES: begin
        if (trees_finished) begin
          phase_next = PH_HEADER;
        end
      end
      PH_HEADER: begin
        if (header_done) begin
          phase_next = PH_DATA;
        end
      end
      PH_DATA: begin
        if (emit_done) begin
          phase_next = PH_IDLE;
        end
      end
      default: begin
        phase_next = PH_IDLE;
      end
    endcase
  end

  assign clear_finished = (&(clear_seen_q | clear_done)) && dist_clear_done_q;
  assign trees_finished = (&(tree_seen_q | tree_done)) && (aux_seen_q || aux_done);
  assign blk_take = phase == PH_IDLE && blk_ready && !launch_q;
  assign busy = phase != PH_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
      pass2 <= 1'b0;
      start <= 1'b0;
      launch_q <= 1'b0;
      clear_seen_q <= '0;
      tree_seen_q <= '0;
      aux_seen_q <= 1'b0;
    end else begin
      phase <= phase_next;
      pass2 <= pass2_next;
      start <= phase_next != phase;
      launch_q <= blk_take;
      if (phase_next != phase) begin
        clear_seen_q <= '0;
        tree_seen_q <= '0;
        aux_seen_q <= 1'b0;
      end else begin
        clear_seen_q <= clear_seen_q | clear_done;
        tree_seen_q <= tree_seen_q | tree_done;
        aux_seen_q <= aux_seen_q | aux_done;
      end
    end
  end

  // configuration snapshot
  // The registers are copied in the cycle after a meta-block's first entry is accepted. An entry that waits in
  // the skid register while the last meta-block still fills its buffer keeps its own copy until it is written.
  always_ff @(posedge clk) begin
    if (first_held) begin
      held_lit_cost_q <= cfg_lit_cost;
      held_cmd_cost_q <= cfg_cmd_cost;
      held_cmap_q <= cfg_cmap;
      held_cmode_q <= cfg_cmode;
    end
  end

  always_ff @(posedge clk) begin
    if (first_from_held) begin
      fill_lit_cost_q <= held_lit_cost_q;
      fill_cmd_cost_q <= held_cmd_cost_q;
      fill_cmap_q <= held_cmap_q;
      fill_cmode_q <= held_cmode_q;
    end else if (fill_first) begin
      fill_lit_cost_q <= cfg_lit_cost;
      fill_cmd_cost_q <= cfg_cmd_cost;
      fill_cmap_q <= cfg_cmap;
      fill_cmode_q <= cfg_cmode;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_lit_cost <= 12'd0;
      snap_cmd_cost <= 12'd0;
      snap_cmap <= 64'd0;
      snap_cmode <= 2'd0;
    end else if (blk_take) begin
      snap_lit_cost <= fill_lit_cost_q;
      snap_cmd_cost <= fill_cmd_cost_q;
      snap_cmap <= fill_cmap_q;
      snap_cmode <= fill_cmode_q;
    end
  end

  // status counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_written <= 16'd0;
    end else if (out_last_accepted) begin
      blocks_written <= blocks_written + 16'd1;
    end
  end

  // A clear from the register interface wins over a count at the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n || error_clear) begin
      error_count <= 16'd0;
    end else if (launch_q && blk_error && error_count != 16'hFFFF) begin
      error_count <= error_count + 16'd1;
    end
  end

  // segment size by restoring division, one quotient bit per cycle
  assign div_trial = {div_rem_q, div_dividend_q[11]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_step_q <= 4'd0;
    end else if (launch_q) begin
      div_step_q <= 4'd12;
    end else if (div_step_q != 4'd0) begin
      div_step_q <= div_step_q - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_q) begin
      div_dividend_q <= blk_n;
      div_rem_q <= 4'd0;
      div_quot_q <= 11'd0;
    end else if (div_step_q != 4'd0) begin
      div_dividend_q <= {div_dividend_q[10:0], 1'b0};
      if (div_trial >= {1'b0, LANE_COUNT}) begin
        div_rem_q <= 4'(div_trial - {1'b0, LANE_COUNT});
        div_quot_q <= {div_quot_q[9:0], 1'b1};
      end else begin
        div_rem_q <= div_trial[3:0];
        div_quot_q <= {div_quot_q[9:0], 1'b0};
      end
    end
  end

  // distance memory clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_addr_q <= 7'd0;
      dist_clear_done_q <= 1'b0;
    end else if (phase == PH_CLEAR && start) begin
      clear_addr_q <= 7'd0;
      dist_clear_done_q <= 1'b0;
    end else if (phase == PH_CLEAR && !clear_addr_q[6]) begin
      clear_addr_q <= clear_addr_q + 7'd1;
      dist_clear_done_q <= clear_addr_q == 7'd63;
    end
  end

  // seed walk, lane by lane within a round, segment k starting at k * size + min(k, extra)
  assign in_flight = {3'd0, buf_ce} + {3'd0, read_valid_q} + {3'd0, entry_valid_q};
  assign issue = walk_q && queue_count_q + in_flight < 4'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_q <= 1'b0;
      buf_ce <= 1'b0;
      read_valid_q <= 1'b0;
      entry_valid_q <= 1'b0;
    end else begin
      if (phase == PH_SEED && start) begin
        walk_q <= 1'b1;
      end else if (issue && issued_q == blk_n - 12'd1) begin
        walk_q <= 1'b0;
      end
      buf_ce <= issue;
      read_valid_q <= buf_ce;
      entry_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PH_SEED && start) begin
      issued_q <= 12'd0;
      walk_lane_q <= 4'd0;
      walk_round_q <= 11'd0;
      walk_addr_q <= 11'd0;
    end else if (issue) begin
      issued_q <= issued_q + 12'd1;
      if (walk_lane_q == LAST_LANE) begin
        walk_lane_q <= 4'd0;
        walk_round_q <= walk_round_q + 11'd1;
        walk_addr_q <= walk_round_q + 11'd1;
      end else begin
        walk_lane_q <= walk_lane_q + 4'd1;
        walk_addr_q <= walk_addr_q + div_quot_q + {10'd0, walk_lane_q < div_rem_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      buf_addr <= walk_addr_q;
      issue_lane_q <= walk_lane_q;
    end
    read_pos_q <= buf_addr;
    read_lane_q <= issue_lane_q;
    entry_q <= {buf_rdata[38:36], buf_rdata[13:0]};
    entry_lane_q <= read_lane_q;
    entry_pos_q <= read_pos_q;
  end

  // seed requests
  assign entry_literal = entry_valid_q && !entry_q[16];
  assign entry_a = entry_valid_q && entry_q[16:15] == 2'b10;
  assign entry_distance = entry_valid_q && entry_q[16:15] == 2'b11 && entry_q[14] && {1'b0, entry_pos_q} != blk_final_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_valid <= 1'b0;
      cnt_lane <= 4'd0;
      cnt_kind <= 1'b0;
      cnt_tree <= 1'b0;
      cnt_sym <= 10'd0;
    end else begin
      cnt_valid <= entry_literal || entry_a;
      cnt_lane <= entry_literal || entry_a ? entry_lane_q : 4'd0;
      cnt_kind <= entry_a;
      cnt_tree <= entry_literal && snap_cmap[entry_q[13:8]];
      cnt_sym <= entry_a ? entry_q[9:0] : (entry_literal ? {2'd0, entry_q[7:0]} : 10'd0);
    end
  end

  // distance updates, a read and then a write of the count read
  assign queue_pop = queue_count_q != 4'd0 && !update_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q <= 3'd0;
      queue_tail_q <= 3'd0;
      queue_count_q <= 4'd0;
      update_read_q <= 1'b0;
      update_write_q <= 1'b0;
    end else begin
      if (entry_distance) begin
        queue_tail_q <= queue_tail_q + 3'd1;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 3'd1;
      end
      queue_count_q <= queue_count_q + {3'd0, entry_distance} - {3'd0, queue_pop};
      update_read_q <= queue_pop;
      update_write_q <= update_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_distance) begin
      queue_q[queue_tail_q] <= entry_q[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_ce <= 1'b0;
      dist_we <= 1'b0;
      dist_addr <= 6'd0;
    end else if (phase == PH_CLEAR && !clear_addr_q[6]) begin
      dist_ce <= 1'b1;
      dist_we <= 1'b1;
      dist_addr <= clear_addr_q[5:0];
    end else if (queue_pop) begin
      dist_ce <= 1'b1;
      dist_we <= 1'b0;
      dist_addr <= queue_q[queue_head_q];
    end else begin
      dist_ce <= update_read_q;
      dist_we <= update_read_q;
    end
  end

  // The count read in the previous cycle is incremented on its way back, so that an update takes two cycles.
  assign dist_wdata = update_write_q ? {16'd0, dist_rdata[11:0] + 12'd1} : 28'd0;

  // seed end, once the queue and the lanes' count pipelines are empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= 4'd0;
      seed_done_q <= 1'b0;
    end else if (phase != PH_SEED || start || walk_q || in_flight != 4'd0 || queue_count_q != 4'd0 || update_read_q || update_write_q) begin
      drain_q <= 4'd0;
      seed_done_q <= 1'b0;
    end else if (drain_q != 4'(SEED_DRAIN)) begin
      drain_q <= drain_q + 4'd1;
      seed_done_q <= drain_q == 4'(SEED_DRAIN - 1);
    end else begin
      seed_done_q <= 1'b0;
    end
  end

endmodule
