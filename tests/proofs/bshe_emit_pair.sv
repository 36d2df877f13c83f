// Emitter and a mutated copy side by side, for the mutant proofs
module bshe_emit_pair
  import bshe_pkg::*;
#(
  parameter int LANES = 5,
  parameter bit COMPARE = 1'b1,
  parameter bit STRENGTHEN = 1'b0,
  parameter bit BEFORE_STALL = 1'b0,
  parameter bit IN_ORDER = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  phase_t                phase,
  input  logic                  start,
  input  logic [11:0]           blk_n,
  input  logic [11:0]           blk_final_b,
  input  logic [63:0]           snap_cmap,
  input  logic [LANES-1:0][3:0] lit_num,
  input  logic [3:0]            lit_first_lane,
  input  logic [LANES-1:0][3:0] cmd_num,
  input  logic [3:0]            cmd_first_lane,
  input  logic [38:0]           buf_rdata,
  input  logic [127:0]          sw_rdata,
  input  logic [27:0]           dist_rdata,
  input  logic [31:0]           ext_data,
  input  logic [18:0]           aux_code,
  input  logic [18:0]           aux_type_code,
  input  logic                  pk_ready
);

  typedef struct packed {
    logic             buf_ce;
    logic [10:0]      buf_addr;
    logic             sw_ce;
    logic [7:0]       sw_addr;
    logic             dist_ce;
    logic             dist_we;
    logic [5:0]       dist_addr;
    logic [27:0]      dist_wdata;
    logic [LANES-1:0] ext_valid;
    logic [1:0]       ext_op;
    logic [2:0]       ext_slot;
    logic [7:0]       ext_addr;
    logic [1:0]       aux_code_sel;
    logic [4:0]       aux_code_sym;
    logic             aux_type_sel;
    logic [3:0]       aux_type_sym;
    logic             pk_valid;
    logic [63:0]      pk_bits;
    logic [6:0]       pk_len;
    logic             pk_last;
    logic             done;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;
  outputs_t original_other;
  outputs_t mutant_other;
  logic     stall;
  logic     ready;

  // A copy whose pk_valid ignores the queue count offers an empty put wherever the original offers none.
  // Once the packer stalls on that put while an item waits, the copy's words leave later. With
  // BEFORE_STALL the packer is taken as ready in those cycles, so the proof covers every run up to the
  // first such stall.
  assign stall = mutant.pk_valid && !original.pk_valid && u_original.queue_count_q != 4'd0;
  assign ready = pk_ready || (BEFORE_STALL && stall);

  // Both copies get the same read data and answers. That is sound because every request is compared
  // below, so a copy that asked for something else would already fail.
  bshe_emit #(
    .LANES (LANES)
  ) u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .start          (start),
    .blk_n          (blk_n),
    .blk_final_b    (blk_final_b),
    .snap_cmap      (snap_cmap),
    .lit_num        (lit_num),
    .lit_first_lane (lit_first_lane),
    .cmd_num        (cmd_num),
    .cmd_first_lane (cmd_first_lane),
    .buf_ce         (original.buf_ce),
    .buf_addr       (original.buf_addr),
    .buf_rdata      (buf_rdata),
    .sw_ce          (original.sw_ce),
    .sw_addr        (original.sw_addr),
    .sw_rdata       (sw_rdata),
    .dist_ce        (original.dist_ce),
    .dist_we        (original.dist_we),
    .dist_addr      (original.dist_addr),
    .dist_wdata     (original.dist_wdata),
    .dist_rdata     (dist_rdata),
    .ext_valid      (original.ext_valid),
    .ext_op         (original.ext_op),
    .ext_slot       (original.ext_slot),
    .ext_addr       (original.ext_addr),
    .ext_data       (ext_data),
    .aux_code_sel   (original.aux_code_sel),
    .aux_code_sym   (original.aux_code_sym),
    .aux_code       (aux_code),
    .aux_type_sel   (original.aux_type_sel),
    .aux_type_sym   (original.aux_type_sym),
    .aux_type_code  (aux_type_code),
    .pk_valid       (original.pk_valid),
    .pk_bits        (original.pk_bits),
    .pk_len         (original.pk_len),
    .pk_last        (original.pk_last),
    .pk_ready       (ready),
    .done           (original.done)
  );

  bshe_emit_mutant #(
    .LANES (LANES)
  ) u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .start          (start),
    .blk_n          (blk_n),
    .blk_final_b    (blk_final_b),
    .snap_cmap      (snap_cmap),
    .lit_num        (lit_num),
    .lit_first_lane (lit_first_lane),
    .cmd_num        (cmd_num),
    .cmd_first_lane (cmd_first_lane),
    .buf_ce         (mutant.buf_ce),
    .buf_addr       (mutant.buf_addr),
    .buf_rdata      (buf_rdata),
    .sw_ce          (mutant.sw_ce),
    .sw_addr        (mutant.sw_addr),
    .sw_rdata       (sw_rdata),
    .dist_ce        (mutant.dist_ce),
    .dist_we        (mutant.dist_we),
    .dist_addr      (mutant.dist_addr),
    .dist_wdata     (mutant.dist_wdata),
    .dist_rdata     (dist_rdata),
    .ext_valid      (mutant.ext_valid),
    .ext_op         (mutant.ext_op),
    .ext_slot       (mutant.ext_slot),
    .ext_addr       (mutant.ext_addr),
    .ext_data       (ext_data),
    .aux_code_sel   (mutant.aux_code_sel),
    .aux_code_sym   (mutant.aux_code_sym),
    .aux_code       (aux_code),
    .aux_type_sel   (mutant.aux_type_sel),
    .aux_type_sym   (mutant.aux_type_sym),
    .aux_type_code  (aux_type_code),
    .pk_valid       (mutant.pk_valid),
    .pk_bits        (mutant.pk_bits),
    .pk_len         (mutant.pk_len),
    .pk_last        (mutant.pk_last),
    .pk_ready       (ready),
    .done           (mutant.done)
  );

  // outputs in every cycle
  always_comb begin
    if (COMPARE && !BEFORE_STALL) begin
      assert (mutant == original);
    end
  end

  // outputs other than pk_valid in every cycle, and the original's put empty while it offers none
  always_comb begin
    original_other = original;
    mutant_other = mutant;
    original_other.pk_valid = 1'b0;
    mutant_other.pk_valid = 1'b0;
    if (COMPARE && BEFORE_STALL) begin
      assert (mutant_other == original_other);
      if (original.pk_valid) begin
        assert (mutant.pk_valid);
      end
      else begin
        assert (original.pk_bits == 64'd0 && original.pk_len == 7'd0 && !original.pk_last);
      end
    end
  end

  // A length of a category with no switch pending may differ, as may every stage and queue entry derived
  // from it, while that stage or entry carries no switch. Asserting this lets the induction close.
  always_comb begin
    if (STRENGTHEN) begin
      if (u_original.pend_q[1]) assert (u_mutant.pend_less_q[1] == u_original.pend_less_q[1]);
      if (u_original.s3_switch) begin
        assert (u_mutant.s3_count_less == u_original.s3_count_less);
        assert (u_mutant.s3_count_code == u_original.s3_count_code);
      end
      if (u_original.s4_switch) begin
        assert (u_mutant.s4_count_extra == u_original.s4_count_extra);
        assert (u_mutant.s4_count_bits == u_original.s4_count_bits);
      end
      if (u_original.s5_switch) begin
        assert (u_mutant.s5_count_extra == u_original.s5_count_extra);
        assert (u_mutant.s5_count_bits == u_original.s5_count_bits);
      end
      if (u_original.s6_switch) begin
        assert (u_mutant.s6_count_extra == u_original.s6_count_extra);
        assert (u_mutant.s6_count_bits == u_original.s6_count_bits);
      end
      if (u_original.s7_switch) begin
        assert (u_mutant.s7_switch_seg == u_original.s7_switch_seg);
        assert (u_mutant.s7_switch_len == u_original.s7_switch_len);
      end
      for (int i = 0; i < 8; i++) begin
        if (u_original.queue_q[i].has_switch) begin
          assert (u_mutant.queue_q[i].switch_bits == u_original.queue_q[i].switch_bits);
          assert (u_mutant.queue_q[i].switch_len == u_original.queue_q[i].switch_len);
        end
      end
      assert (u_mutant.spare_bits_q == u_original.spare_bits_q);
      assert (u_mutant.spare_len_q == u_original.spare_len_q);
      assert (u_mutant.spare_last_q == u_original.spare_last_q);
    end
  end

  // The copy's output registers pass on every put that leaves its queue, once and in order, and every
  // other put that the packer takes from them is empty. The puts on their way are kept in a list.
  typedef struct packed {
    logic [63:0] bits;
    logic [6:0]  len;
    logic        last;
  } put_t;

  put_t       waiting_q [3];
  logic [1:0] waiting_count_q;
  put_t       leaving;
  put_t       taken;
  logic       leaves;
  logic       takes;
  logic       at_head;
  logic [1:0] kept;

  assign leaving = '{u_mutant.put_bits, u_mutant.put_len, u_mutant.put_last};
  assign leaves = u_mutant.advance && u_mutant.queue_count_q != 4'd0;
  assign taken = '{mutant.pk_bits, mutant.pk_len, mutant.pk_last};
  assign takes = mutant.pk_valid && ready;
  assign at_head = waiting_count_q != 2'd0 && waiting_q[0] == taken;
  assign kept = waiting_count_q - {1'b0, takes && at_head};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_count_q <= '0;
    end
    else begin
      if (takes && at_head) begin
        waiting_q[0] <= waiting_q[1];
        waiting_q[1] <= waiting_q[2];
      end
      if (leaves) begin
        waiting_q[kept] <= leaving;
      end
      waiting_count_q <= kept + {1'b0, leaves};
    end
  end

  // The port and spare registers hold two puts at most, so a third in the list means that one was lost.
  always_comb begin
    if (IN_ORDER) begin
      if (takes && !at_head) assert (taken == '0);
      assert (waiting_count_q != 2'd3);
    end
  end

endmodule
