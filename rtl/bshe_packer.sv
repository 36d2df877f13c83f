// Bit packer and output stream.
// Puts of up to 64 bits are written LSB-first into a 128-bit circular accumulator at a registered write
// position, and each full 64-bit half moves to a two-word output queue whose head drives m_axis. A full half
// stays until a further bit or the meta-block's last put arrives, so that the last word of a meta-block
// always carries tlast.
module bshe_packer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pk_valid,
  input  logic [63:0] pk_bits,
  input  logic [6:0]  pk_len,
  input  logic        pk_last,
  output logic        pk_ready,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic [6:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  output logic        out_last_accepted
);

  // accumulator
  logic [127:0] acc_q;
  logic [6:0]   write_pos_q;
  logic         read_half_q;
  logic [7:0]   count_q;
  logic         last_pending_q;

  // second queue word (the first is the port register)
  logic         spare_valid_q;
  logic [63:0]  spare_data_q;
  logic [7:0]   spare_keep_q;
  logic [6:0]   spare_bits_q;
  logic         spare_last_q;

  logic         word_ready;
  logic         move;
  logic [63:0]  move_data;
  logic [6:0]   move_bits;
  logic         move_last;
  logic [7:0]   move_keep;
  logic [127:0] acc_kept;
  logic [7:0]   count_kept;
  logic         accept;
  logic         pop;
  logic [127:0] put_rotated;

  // word out of the accumulator
  assign word_ready = (count_q > 8'd64) || (last_pending_q && count_q != 8'd0);
  assign move = word_ready && !spare_valid_q;
  assign move_data = read_half_q ? acc_q[127:64] : acc_q[63:0];
  assign move_bits = (count_q >= 8'd64) ? 7'd64 : count_q[6:0];
  assign move_last = last_pending_q && count_q <= 8'd64;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      move_keep[b] = move_bits > 7'(8 * b);
    end
  end

  // A half leaves cleared, so that the bits past the end of the last word read as zero.
  always_comb begin
    acc_kept = acc_q;
    if (move) begin
      if (read_half_q) begin
        acc_kept[127:64] = 64'd0;
      end
      else begin
        acc_kept[63:0] = 64'd0;
      end
    end
  end

  assign count_kept = move ? ((count_q > 8'd64) ? count_q - 8'd64 : 8'd0) : count_q;

  // put intake
  // Ready depends on registered state only, and a put never overwrites waiting bits: with more than 64 bits
  // held, a half leaves in the same cycle because the spare queue word is free.
  assign pk_ready = !last_pending_q && (count_q <= 8'd64 || !spare_valid_q);
  assign accept = pk_valid && pk_ready;
  assign put_rotated = 128'(({64'd0, pk_bits, 64'd0, pk_bits} << write_pos_q) >> 128);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_q <= '0;
      write_pos_q <= '0;
      read_half_q <= 1'b0;
      count_q <= '0;
      last_pending_q <= 1'b0;
    end
    else begin
      acc_q <= accept ? (acc_kept | put_rotated) : acc_kept;
      if (accept) begin
        write_pos_q <= write_pos_q + pk_len;
      end
      count_q <= accept ? count_kept + {1'b0, pk_len} : count_kept;
      if (move) begin
        read_half_q <= !read_half_q;
      end
      if (accept && pk_last) begin
        last_pending_q <= 1'b1;
      end
      else if (move && move_last) begin
        last_pending_q <= 1'b0;
        write_pos_q <= '0;
        read_half_q <= 1'b0;
      end
    end
  end

  // output queue
  assign pop = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      spare_valid_q <= 1'b0;
    end
    else begin
      if (!m_axis_tvalid || pop) begin
        m_axis_tvalid <= spare_valid_q || move;
      end
      if (spare_valid_q) begin
        spare_valid_q <= !pop;
      end
      else begin
        spare_valid_q <= move && m_axis_tvalid && !pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tkeep <= '0;
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
    end
    else if (!m_axis_tvalid || pop) begin
      if (spare_valid_q) begin
        m_axis_tdata <= spare_data_q;
        m_axis_tkeep <= spare_keep_q;
        m_axis_tuser <= spare_bits_q;
        m_axis_tlast <= spare_last_q;
      end
      else begin
        m_axis_tdata <= move_data;
        m_axis_tkeep <= move_keep;
        m_axis_tuser <= move_bits;
        m_axis_tlast <= move_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid_q) begin
      spare_data_q <= move_data;
      spare_keep_q <= move_keep;
      spare_bits_q <= move_bits;
      spare_last_q <= move_last;
    end
  end

  // last word taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last_accepted <= 1'b0;
    end
    else begin
      out_last_accepted <= pop && m_axis_tlast;
    end
  end

endmodule
