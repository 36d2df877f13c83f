// Input stream to entry buffer.
// Entries taken at the port are written to the fill buffer in arrival order, while the meta-block's length,
// MLEN and malformed flag are kept up to date. A finished meta-block closes the buffer until the sequencer
// takes it, and the facts of the taken meta-block are then held for the encoder until the next take.
// Because the port ready is registered, one entry can still arrive after a close, and it waits in a skid register.
module bshe_axis_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [38:0] in_data,
  input  logic        in_last,
  output logic        tready,

  output logic        fill_ce,
  output logic        fill_we,
  output logic [10:0] fill_addr,
  output logic [38:0] fill_wdata,
  output logic        fill_buf,
  output logic        fill_first,
  output logic        first_held,
  output logic        first_from_held,
  output logic        fill_nonempty,

  input  logic        blk_take,
  output logic        blk_ready,
  output logic [11:0] blk_n,
  output logic [24:0] blk_mlen,
  output logic [11:0] blk_final_b,
  output logic        blk_error,
  output logic        proc_buf
);

  // fill state
  logic        closed_q;
  logic        drop_q;
  logic [11:0] count_q;
  logic        skid_valid_q;
  logic [38:0] skid_data_q;
  logic        skid_last_q;

  // meta-block accumulators
  logic [11:0] literals_q;
  logic [24:0] copy_sum_q;
  logic        error_q;
  logic        last_valid_q;
  logic        last_final_q;
  logic [11:0] last_copy_q;
  logic [10:0] last_b_q;
  logic        pend_valid_q;
  logic        pend_final_q;
  logic [11:0] pend_copy_q;
  logic [10:0] pend_pos_q;
  logic        a_explicit_q;
  logic        a_final_q;

  // entry taken this cycle
  logic        use_skid;
  logic        beat_valid;
  logic [38:0] beat;
  logic        beat_last;
  logic        write_beat;
  logic        to_skid;
  logic        drop_beat;
  logic        overflow;
  logic        is_literal;
  logic        is_a;
  logic        is_b;

  // copy length of a command A
  logic [3:0]  command_cell;
  logic [1:0]  copy_high;
  logic [4:0]  copy_code;
  logic [11:0] copy_base;
  logic [9:0]  copy_mask;
  logic [11:0] copy_length;

  // next state
  logic        closed_next;
  logic        drop_next;
  logic        skid_next;

  assign use_skid = skid_valid_q && !closed_q;
  assign beat_valid = use_skid || in_valid;
  assign beat = use_skid ? skid_data_q : in_data;
  assign beat_last = use_skid ? skid_last_q : in_last;

  assign drop_beat = in_valid && drop_q;
  assign write_beat = beat_valid && !drop_q && !closed_q;
  assign to_skid = in_valid && !drop_q && (closed_q || use_skid);
  assign overflow = count_q == 12'd2047 && !beat_last;

  assign is_literal = !beat[38];
  assign is_a = beat[38:37] == 2'b10;
  assign is_b = beat[38:37] == 2'b11;

  // copy code of the insert-and-copy symbol
  assign command_cell = beat[9:6];
  always_comb begin
    case (command_cell)
      4'd1: copy_high = 2'd1;
      4'd3: copy_high = 2'd1;
      4'd5: copy_high = 2'd1;
      4'd6: copy_high = 2'd2;
      4'd8: copy_high = 2'd2;
      4'd9: copy_high = 2'd1;
      4'd10: copy_high = 2'd2;
      default: copy_high = 2'd0;
    endcase
  end
  assign copy_code = {copy_high, beat[2:0]};

  // copy length base and extra-bit mask
  always_comb begin
    case (copy_code)
      5'd0: copy_base = 12'd2;
      5'd1: copy_base = 12'd3;
      5'd2: copy_base = 12'd4;
      5'd3: copy_base = 12'd5;
      5'd4: copy_base = 12'd6;
      5'd5: copy_base = 12'd7;
      5'd6: copy_base = 12'd8;
      5'd7: copy_base = 12'd9;
      5'd8: copy_base = 12'd10;
      5'd9: copy_base = 12'd12;
      5'd10: copy_base = 12'd14;
      5'd11: copy_base = 12'd18;
      5'd12: copy_base = 12'd22;
      5'd13: copy_base = 12'd30;
      5'd14: copy_base = 12'd38;
      5'd15: copy_base = 12'd54;
      5'd16: copy_base = 12'd70;
      5'd17: copy_base = 12'd102;
      5'd18: copy_base = 12'd134;
      5'd19: copy_base = 12'd198;
      5'd20: copy_base = 12'd326;
      5'd21: copy_base = 12'd582;
      5'd22: copy_base = 12'd1094;
      default: copy_base = 12'd2118;
    endcase
  end

  always_comb begin
    case (copy_code)
      5'd8: copy_mask = 10'h001;
      5'd9: copy_mask = 10'h001;
      5'd10: copy_mask = 10'h003;
      5'd11: copy_mask = 10'h003;
      5'd12: copy_mask = 10'h007;
      5'd13: copy_mask = 10'h007;
      5'd14: copy_mask = 10'h00F;
      5'd15: copy_mask = 10'h00F;
      5'd16: copy_mask = 10'h01F;
      5'd17: copy_mask = 10'h01F;
      5'd18: copy_mask = 10'h03F;
      5'd19: copy_mask = 10'h07F;
      5'd20: copy_mask = 10'h0FF;
      5'd21: copy_mask = 10'h1FF;
      5'd22: copy_mask = 10'h3FF;
      5'd23: copy_mask = 10'h3FF;
      default: copy_mask = 10'h000;
    endcase
  end

  assign copy_length = copy_base + {2'd0, beat[31:22] & copy_mask};

  // buffer write, with the command's flags in bits 36:35 of a B entry
  assign fill_ce = write_beat;
  assign fill_we = write_beat;
  assign fill_addr = count_q[10:0];
  assign fill_wdata = is_b ? {beat[38:37], a_explicit_q, a_final_q, beat[34:0]} : beat;
  assign fill_first = write_beat && count_q == 12'd0;
  assign first_from_held = fill_first && use_skid;

  // An entry held in the skid register is always the first of the next meta-block.
  assign first_held = to_skid;
  assign fill_nonempty = count_q != 12'd0;
  assign blk_ready = closed_q;

  // ready for the next cycle
  always_comb begin
    closed_next = closed_q;
    drop_next = drop_q;
    skid_next = skid_valid_q;
    if (blk_take) begin
      closed_next = 1'b0;
    end
    if (write_beat && (beat_last || overflow)) begin
      closed_next = 1'b1;
    end
    if (write_beat && overflow) begin
      drop_next = 1'b1;
    end
    if (drop_beat && in_last) begin
      drop_next = 1'b0;
    end
    if (use_skid) begin
      skid_next = 1'b0;
    end
    if (to_skid) begin
      skid_next = 1'b1;
    end
  end

  assign tready = !skid_next && !(closed_next && !drop_next);

  // fill control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_q <= 1'b0;
      drop_q <= 1'b0;
      skid_valid_q <= 1'b0;
      count_q <= 12'd0;
      fill_buf <= 1'b0;
    end else begin
      closed_q <= closed_next;
      drop_q <= drop_next;
      skid_valid_q <= skid_next;
      if (blk_take) begin
        count_q <= 12'd0;
        fill_buf <= !fill_buf;
      end else if (write_beat) begin
        count_q <= count_q + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_skid) begin
      skid_data_q <= in_data;
      skid_last_q <= in_last;
    end
  end

  // length, MLEN and malformed cases
  // A command is committed only when another entry follows it, since an A left last is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n || blk_take) begin
      literals_q <= 12'd0;
      copy_sum_q <= 25'd0;
      error_q <= 1'b0;
      last_valid_q <= 1'b0;
      last_final_q <= 1'b0;
      pend_valid_q <= 1'b0;
      a_explicit_q <= 1'b0;
      a_final_q <= 1'b0;
    end else if (write_beat) begin
      if (pend_valid_q) begin
        last_valid_q <= 1'b1;
        last_final_q <= pend_final_q;
        if (last_valid_q) begin
          copy_sum_q <= copy_sum_q + {13'd0, last_copy_q};
        end
        if (last_valid_q && last_final_q) begin
          error_q <= 1'b1;
        end
      end
      if (overflow) begin
        error_q <= 1'b1;
      end
      if (is_literal) begin
        literals_q <= literals_q + 12'd1;
      end
      pend_valid_q <= is_a;
      if (is_a) begin
        pend_final_q <= beat[32];
        a_explicit_q <= beat[9:7] != 3'd0;
        a_final_q <= beat[32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat && pend_valid_q) begin
      last_copy_q <= pend_copy_q;
      last_b_q <= pend_pos_q + 11'd1;
    end
    if (write_beat && is_a) begin
      pend_copy_q <= copy_length;
      pend_pos_q <= count_q[10:0];
    end
  end

  // meta-block handed to the encoder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_n <= 12'd0;
      blk_final_b <= 12'hFFF;
      blk_error <= 1'b0;
      proc_buf <= 1'b1;
    end else if (blk_take) begin
      blk_n <= count_q - {11'd0, pend_valid_q};
      blk_final_b <= last_valid_q && last_final_q ? {1'b0, last_b_q} : 12'hFFF;
      blk_error <= error_q || pend_valid_q;
      proc_buf <= fill_buf;
    end
  end

  always_ff @(posedge clk) begin
    if (blk_take) begin
      blk_mlen <= {13'd0, literals_q} + copy_sum_q + (last_valid_q && !last_final_q ? {13'd0, last_copy_q} : 25'd0);
    end
  end

endmodule
