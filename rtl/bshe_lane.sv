// One lane: a block type's histograms, cost unit and tree builder around its own lane memory. The memory
// serves one phase at a time. It is cleared in CLEAR, counted into from the count bus in SEED and REV, read
// for costs while the recount bank is cleared in FWD, rewritten with codes in TREES, and read by the header
// writer and the emitter after that.
module bshe_lane
  import bshe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [3:0]  lane_index,
  input  phase_t      phase,
  input  logic        pass2,
  input  logic        start,
  output logic        clear_done,
  output logic        tree_done,
  input  logic        cnt_valid,
  input  logic [3:0]  cnt_lane,
  input  logic        cnt_kind,
  input  logic        cnt_tree,
  input  logic [9:0]  cnt_sym,
  input  logic        fwd_slot,
  input  logic        cost_valid,
  input  logic        cost_kind,
  input  logic        cost_tree,
  input  logic [9:0]  cost_sym,
  output logic [7:0]  lane_cost,
  input  logic        ext_valid,
  input  logic [1:0]  ext_op,
  input  logic [2:0]  ext_slot,
  input  logic [7:0]  ext_addr,
  output logic [31:0] ext_data
);

  logic             lane_clk;
  logic             clear_start;
  logic             forward_start;
  logic             tree_start;
  logic             pass2_q;

  logic             mem_ce;
  logic             mem_we;
  logic [7:0]       mem_addr;
  logic [127:0]     mem_wdata;
  logic [127:0]     read_data;

  logic             clearing;
  logic [7:0]       clear_word;

  logic             count_request;
  logic [2:0]       count_slot;
  logic             count_bank;
  logic             count_read_q;
  logic             count_write_q;
  logic [7:0]       count_addr_q;
  logic [2:0]       count_slot_q;
  logic             count_bank_q;
  logic [1:0]       count_tree_q;
  logic [127:0]     count_wdata;

  logic [1:0][3:0][11:0] total;
  logic [2:0][3:0]  total_exponent;
  logic [2:0][11:0] total_mantissa;
  logic [2:0][3:0]  total_exponent_q;
  logic [2:0][11:0] total_mantissa_q;

  logic             lookup_read;
  logic [7:0]       lookup_addr;
  logic [2:0]       cost_slot;
  logic             cost_bank;
  logic [2:0]       field_slot;
  logic             field_bank;
  logic [23:0]      field_word;
  logic [11:0]      field_count;

  logic             slot_q1;
  logic             slot_q2;
  logic             recount_clearing;
  logic [7:0]       recount_word;
  logic             recount_read;
  logic             recount_write_q;
  logic [127:0]     recount_wdata;

  logic             tree_ce;
  logic             tree_we;
  logic [7:0]       tree_addr;
  logic [127:0]     tree_wdata;
  logic [31:0]      info_data;

  logic             ext_request_q;
  logic [1:0]       ext_op_q;
  logic [2:0]       ext_slot_q;
  logic [7:0]       ext_addr_q;
  logic             ext_read_q;
  logic [1:0]       ext_op_q2;
  logic [2:0]       ext_slot_q2;
  logic [7:0]       ext_addr_q2;
  logic             ext_read;
  logic [7:0]       packed_word;
  logic [7:0]       ext_word;
  logic             ext_result_valid_q;
  logic [1:0]       ext_op_q3;
  logic [2:0]       ext_slot_q3;
  logic [5:0]       ext_addr_q3;
  logic [18:0]      ext_code;
  logic [31:0]      ext_result;

  // lane clock
  bshe_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase != PH_IDLE || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  // phase starts, a cycle after the sequencer's pulse
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      clear_start <= 1'b0;
      forward_start <= 1'b0;
      tree_start <= 1'b0;
      pass2_q <= 1'b0;
    end
    else begin
      clear_start <= start && phase == PH_CLEAR;
      forward_start <= start && phase == PH_FWD;
      tree_start <= start && phase == PH_TREES;
      pass2_q <= pass2;
    end
  end

  // clear
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_word <= 8'd0;
      clear_done <= 1'b0;
    end
    else begin
      clear_done <= clearing && clear_word == 8'd255;
      if (clear_start) begin
        clearing <= 1'b1;
        clear_word <= 8'd0;
      end
      else if (clearing) begin
        clear_word <= clear_word + 8'd1;
        if (clear_word == 8'd255) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  // count update: read in the cycle after the request, write back in the next
  assign count_request = cnt_valid && cnt_lane == lane_index;
  assign count_slot = cnt_kind ? 3'd2 + 3'(cnt_sym[9:8]) : 3'(cnt_tree);
  assign count_bank = phase == PH_REV && !pass2;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      count_read_q <= 1'b0;
      count_write_q <= 1'b0;
    end
    else begin
      count_read_q <= count_request;
      count_write_q <= count_read_q;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (count_request) begin
      count_addr_q <= cnt_sym[7:0];
      count_slot_q <= count_slot;
      count_bank_q <= count_bank;
      count_tree_q <= cnt_kind ? 2'd2 : 2'(cnt_tree);
    end
  end

  // One field of the word read is picked for the count update or for the cost.
  assign field_slot = count_write_q ? count_slot_q : cost_slot;
  assign field_bank = count_write_q ? count_bank_q : cost_bank;

  always_comb begin
    case (field_slot)
      3'd0: field_word = read_data[23:0];
      3'd1: field_word = read_data[47:24];
      3'd2: field_word = read_data[71:48];
      3'd3: field_word = read_data[95:72];
      default: field_word = read_data[119:96];
    endcase
  end

  assign field_count = field_bank ? field_word[23:12] : field_word[11:0];

  always_comb begin
    count_wdata = read_data;
    for (int f = 0; f < 10; f++) begin
      if (count_slot_q == 3'(f / 2) && count_bank_q == 1'(f % 2)) begin
        count_wdata[12 * f +: 12] = field_count + 12'd1;
      end
    end
  end

  // Totals. The recount bank's totals restart at each forward walk, with its counts.
  always_ff @(posedge lane_clk) begin
    if (clear_start) begin
      total <= '0;
    end
    else if (forward_start) begin
      total[~pass2_q] <= '0;
    end
    else if (count_read_q) begin
      total[count_bank_q][count_tree_q] <= total[count_bank_q][count_tree_q] + 12'd1;
    end
  end

  // Totals of the cost bank, normalized for the cost unit and the tree builder. They settle before each
  // phase that reads them, and TREES reads bank 0, which is the cost bank while pass2 is low.
  for (genvar t = 0; t < 3; t++) begin : g_total
    bshe_lane_normalize u_normalize (
      .value    (total[pass2_q][t]),
      .exponent (total_exponent[t]),
      .mantissa (total_mantissa[t])
    );
  end

  always_ff @(posedge lane_clk) begin
    total_exponent_q <= total_exponent;
    total_mantissa_q <= total_mantissa;
  end

  // cost
  bshe_lane_cost u_cost (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .pass2          (pass2),
    .fwd_slot       (fwd_slot),
    .cost_valid     (cost_valid),
    .cost_kind      (cost_kind),
    .cost_tree      (cost_tree),
    .cost_sym       (cost_sym),
    .total_exponent (total_exponent_q),
    .total_mantissa (total_mantissa_q),
    .lookup_read    (lookup_read),
    .lookup_addr    (lookup_addr),
    .field_slot     (cost_slot),
    .field_bank     (cost_bank),
    .field_count    (field_count),
    .lane_cost      (lane_cost)
  );

  // Recount bank clear in the forward walk. A slot reads for the cost in its second cycle, so the clear
  // reads in the third and writes in the first of the next slot.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      slot_q1 <= 1'b0;
      slot_q2 <= 1'b0;
      recount_clearing <= 1'b0;
      recount_word <= 8'd0;
      recount_write_q <= 1'b0;
    end
    else begin
      slot_q1 <= fwd_slot;
      slot_q2 <= slot_q1;
      recount_write_q <= recount_read;
      if (forward_start) begin
        recount_clearing <= 1'b1;
        recount_word <= 8'd0;
      end
      else if (recount_write_q) begin
        recount_word <= recount_word + 8'd1;
        if (recount_word == 8'd255) begin
          recount_clearing <= 1'b0;
        end
      end
    end
  end

  assign recount_read = slot_q2 & recount_clearing;

  // Each bank is cleared under its own select, since Yosys reads a variable part-select write as a select at a
  // negative offset, which Verilator places at bit 0.
  always_comb begin
    recount_wdata = read_data;
    for (int k = 0; k < 5; k++) begin
      if (pass2_q) begin
        recount_wdata[24 * k +: 12] = 12'd0;
      end else begin
        recount_wdata[24 * k + 12 +: 12] = 12'd0;
      end
    end
  end

  // trees
  bshe_lane_tree u_tree (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .build          (tree_start),
    .tree_done      (tree_done),
    .total_exponent (total_exponent_q),
    .total_mantissa (total_mantissa_q),
    .mem_ce         (tree_ce),
    .mem_we         (tree_we),
    .mem_addr       (tree_addr),
    .mem_wdata      (tree_wdata),
    .read_data      (read_data),
    .info_tree      (ext_addr_q3[1:0]),
    .info_item      (ext_addr_q3[5:2]),
    .info_data      (info_data)
  );

  // External read port: request registered, memory read, result registered. Packed word h = 32k + g of
  // slot k and group g lives in word 8g + 8 + k, or in word k for the last group.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      ext_request_q <= 1'b0;
      ext_read_q <= 1'b0;
      ext_result_valid_q <= 1'b0;
      ext_data <= 32'd0;
    end
    else begin
      ext_request_q <= ext_valid;
      ext_read_q <= ext_request_q;
      ext_result_valid_q <= ext_read_q;
      ext_data <= ext_result_valid_q ? ext_result : 32'd0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (ext_valid) begin
      ext_op_q <= ext_op;
      ext_slot_q <= ext_slot;
      ext_addr_q <= ext_addr;
    end
  end

  always_ff @(posedge lane_clk) begin
    ext_op_q2 <= ext_op_q;
    ext_slot_q2 <= ext_slot_q;
    ext_addr_q2 <= ext_addr_q;
    ext_op_q3 <= ext_op_q2;
    ext_slot_q3 <= ext_slot_q2;
    ext_addr_q3 <= ext_addr_q2[5:0];
  end

  assign ext_read = ext_read_q && ext_op_q2 != EXT_INFO;
  assign packed_word = ext_addr_q2[4:0] == 5'd31 ? 8'(ext_addr_q2[7:5]) : {ext_addr_q2[4:0] + 5'd1, ext_addr_q2[7:5]};
  assign ext_word = ext_op_q2 == EXT_CODE ? ext_addr_q2 : packed_word;

  always_comb begin
    case (ext_slot_q3)
      3'd0: ext_code = read_data[18:0];
      3'd1: ext_code = read_data[42:24];
      3'd2: ext_code = read_data[66:48];
      3'd3: ext_code = read_data[90:72];
      default: ext_code = read_data[114:96];
    endcase
  end

  always_comb begin
    case (ext_op_q3)
      EXT_CODE: ext_result = {13'd0, ext_code};
      EXT_PACKED: ext_result = {read_data[126:120], read_data[119:115], read_data[95:91], read_data[71:67],
                                read_data[47:43], read_data[23:19]};
      EXT_INFO: ext_result = info_data;
      default: ext_result = 32'd0;
    endcase
  end

  // memory port, one owner per phase
  assign mem_ce = clearing | count_read_q | count_write_q | lookup_read | recount_read | recount_write_q | tree_ce
                  | ext_read;
  assign mem_we = clearing | count_write_q | recount_write_q | tree_we;

  always_comb begin
    mem_addr = 8'd0;
    if (clearing) begin
      mem_addr = clear_word;
    end
    if (count_read_q || count_write_q) begin
      mem_addr = count_addr_q;
    end
    if (lookup_read) begin
      mem_addr = lookup_addr;
    end
    if (recount_read || recount_write_q) begin
      mem_addr = recount_word;
    end
    if (tree_ce) begin
      mem_addr = tree_addr;
    end
    if (ext_read) begin
      mem_addr = ext_word;
    end
  end

  always_comb begin
    mem_wdata = 128'd0;
    if (count_write_q) begin
      mem_wdata = count_wdata;
    end
    if (recount_write_q) begin
      mem_wdata = recount_wdata;
    end
    if (tree_we) begin
      mem_wdata = tree_wdata;
    end
  end

  bshe_sram_256x128 u_mem (
    .clk   (lane_clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (read_data)
  );

endmodule
