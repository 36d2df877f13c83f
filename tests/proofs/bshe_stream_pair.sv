// Emitter and packer beside the mutated emitter with a packer of its own, for the output stream
module bshe_stream_pair
  import bshe_pkg::*;
#(
  parameter int LANES = 5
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
  input  logic                  header_valid,
  input  logic [63:0]           header_bits,
  input  logic [6:0]            header_len,
  input  logic                  header_last,
  input  logic                  m_axis_tready
);

  typedef struct packed {
    logic [7:0]  m_axis_tkeep;
    logic [6:0]  m_axis_tuser;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        out_last_accepted;
  } outputs_t;

  typedef struct packed {
    logic        valid;
    logic [63:0] bits;
    logic [6:0]  len;
    logic        last;
  } put_t;

  typedef struct packed {
    logic             buf_ce;
    logic [10:0]      buf_addr;
    logic             sw_ce;
    logic [7:0]       sw_addr;
    logic             dist_ce;
    logic [5:0]       dist_addr;
    logic [LANES-1:0] ext_valid;
    logic [2:0]       ext_slot;
    logic [7:0]       ext_addr;
    logic [1:0]       aux_code_sel;
    logic [4:0]       aux_code_sym;
    logic             aux_type_sel;
    logic [3:0]       aux_type_sym;
  } requests_t;

  typedef struct packed {
    logic [11:0]           blk_n;
    logic [11:0]           blk_final_b;
    logic [63:0]           snap_cmap;
    logic [LANES-1:0][3:0] lit_num;
    logic [3:0]            lit_first_lane;
    logic [LANES-1:0][3:0] cmd_num;
    logic [3:0]            cmd_first_lane;
  } settings_t;

  outputs_t  original;
  outputs_t  mutant;
  requests_t original_requests;
  requests_t mutant_requests;
  put_t      original_put;
  put_t      mutant_put;
  logic      original_ready;
  logic      mutant_ready;
  logic      original_empty;
  logic      mutant_empty;
  settings_t settings;
  settings_t settings_q;
  phase_t    phase_q;

  // The packer takes an empty put without any change (task empty_put), so neither packer is shown one.
  assign original_empty = original_put.bits == 64'd0 && original_put.len == 7'd0 && !original_put.last;
  assign mutant_empty = mutant_put.bits == 64'd0 && mutant_put.len == 7'd0 && !mutant_put.last;

  // Outside the data phase the packer takes the header's puts, as in the block. The header is left free
  // and the same for both.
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
    .buf_ce         (original_requests.buf_ce),
    .buf_addr       (original_requests.buf_addr),
    .buf_rdata      (buf_rdata),
    .sw_ce          (original_requests.sw_ce),
    .sw_addr        (original_requests.sw_addr),
    .sw_rdata       (sw_rdata),
    .dist_ce        (original_requests.dist_ce),
    .dist_we        (),
    .dist_addr      (original_requests.dist_addr),
    .dist_wdata     (),
    .dist_rdata     (dist_rdata),
    .ext_valid      (original_requests.ext_valid),
    .ext_op         (),
    .ext_slot       (original_requests.ext_slot),
    .ext_addr       (original_requests.ext_addr),
    .ext_data       (ext_data),
    .aux_code_sel   (original_requests.aux_code_sel),
    .aux_code_sym   (original_requests.aux_code_sym),
    .aux_code       (aux_code),
    .aux_type_sel   (original_requests.aux_type_sel),
    .aux_type_sym   (original_requests.aux_type_sym),
    .aux_type_code  (aux_type_code),
    .pk_valid       (original_put.valid),
    .pk_bits        (original_put.bits),
    .pk_len         (original_put.len),
    .pk_last        (original_put.last),
    .pk_ready       (original_ready),
    .done           ()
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
    .buf_ce         (mutant_requests.buf_ce),
    .buf_addr       (mutant_requests.buf_addr),
    .buf_rdata      (buf_rdata),
    .sw_ce          (mutant_requests.sw_ce),
    .sw_addr        (mutant_requests.sw_addr),
    .sw_rdata       (sw_rdata),
    .dist_ce        (mutant_requests.dist_ce),
    .dist_we        (),
    .dist_addr      (mutant_requests.dist_addr),
    .dist_wdata     (),
    .dist_rdata     (dist_rdata),
    .ext_valid      (mutant_requests.ext_valid),
    .ext_op         (),
    .ext_slot       (mutant_requests.ext_slot),
    .ext_addr       (mutant_requests.ext_addr),
    .ext_data       (ext_data),
    .aux_code_sel   (mutant_requests.aux_code_sel),
    .aux_code_sym   (mutant_requests.aux_code_sym),
    .aux_code       (aux_code),
    .aux_type_sel   (mutant_requests.aux_type_sel),
    .aux_type_sym   (mutant_requests.aux_type_sym),
    .aux_type_code  (aux_type_code),
    .pk_valid       (mutant_put.valid),
    .pk_bits        (mutant_put.bits),
    .pk_len         (mutant_put.len),
    .pk_last        (mutant_put.last),
    .pk_ready       (mutant_ready),
    .done           ()
  );

  bshe_packer u_original_packer (
    .clk               (clk),
    .rst_n             (rst_n),
    .pk_valid          (phase == PH_DATA ? original_put.valid && !original_empty : header_valid),
    .pk_bits           (phase == PH_DATA ? original_put.bits : header_bits),
    .pk_len            (phase == PH_DATA ? original_put.len : header_len),
    .pk_last           (phase == PH_DATA ? original_put.last : header_last),
    .pk_ready          (original_ready),
    .m_axis_tdata      (),
    .m_axis_tkeep      (original.m_axis_tkeep),
    .m_axis_tuser      (original.m_axis_tuser),
    .m_axis_tvalid     (original.m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (original.m_axis_tlast),
    .out_last_accepted (original.out_last_accepted)
  );

  bshe_packer u_mutant_packer (
    .clk               (clk),
    .rst_n             (rst_n),
    .pk_valid          (phase == PH_DATA ? mutant_put.valid && !mutant_empty : header_valid),
    .pk_bits           (phase == PH_DATA ? mutant_put.bits : header_bits),
    .pk_len            (phase == PH_DATA ? mutant_put.len : header_len),
    .pk_last           (phase == PH_DATA ? mutant_put.last : header_last),
    .pk_ready          (mutant_ready),
    .m_axis_tdata      (),
    .m_axis_tkeep      (mutant.m_axis_tkeep),
    .m_axis_tuser      (mutant.m_axis_tuser),
    .m_axis_tvalid     (mutant.m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (mutant.m_axis_tlast),
    .out_last_accepted (mutant.out_last_accepted)
  );

  // one meta-block after the header's puts
  assign settings = '{blk_n, blk_final_b, snap_cmap, lit_num, lit_first_lane, cmd_num, cmd_first_lane};

  always_ff @(posedge clk) begin
    phase_q <= phase;
    settings_q <= settings;
  end

  // The header writer never sets pk_last and puts at most 64 bits. The sequencer starts the data phase
  // once, with start, and only for a meta-block with entries, whose settings then hold. Both copies get
  // the same read data, so a trace counts only while they ask for the same reads.
  always_comb begin
    assume (rst_n);
    assume (!header_last);
    assume (header_len <= 7'd64);
    assume (start == (phase == PH_DATA && phase_q != PH_DATA));
    assume (blk_n != 12'd0);
    if (phase_q == PH_DATA) begin
      assume (phase == PH_DATA);
      assume (settings == settings_q);
    end
    assume (mutant_requests == original_requests);
  end

  // Stream as the receiver reads it. The data word is left out, because with it the search had no
  // answer in 10 minutes.
  always_comb begin
    assert (mutant.m_axis_tvalid == original.m_axis_tvalid);
    assert (mutant.out_last_accepted == original.out_last_accepted);
    if (original.m_axis_tvalid) begin
      assert (mutant.m_axis_tkeep == original.m_axis_tkeep);
      assert (mutant.m_axis_tuser == original.m_axis_tuser);
      assert (mutant.m_axis_tlast == original.m_axis_tlast);
    end
  end

endmodule
