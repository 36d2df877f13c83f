// Packer copy that takes every put beside the packer that never sees the empty ones
module bshe_packer_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pk_valid,
  input  logic [63:0] pk_bits,
  input  logic [6:0]  pk_len,
  input  logic        pk_last,
  input  logic        m_axis_tready
);

  typedef struct packed {
    logic        pk_ready;
    logic [63:0] m_axis_tdata;
    logic [7:0]  m_axis_tkeep;
    logic [6:0]  m_axis_tuser;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        out_last_accepted;
  } outputs_t;

  outputs_t with_empty;
  outputs_t without_empty;
  logic     empty_put;

  // An empty put is what the mutated emitter offers with its queue empty: no bits, no length, not last.
  assign empty_put = pk_bits == 64'd0 && pk_len == 7'd0 && !pk_last;

  bshe_packer_mutant u_with_empty (
    .clk               (clk),
    .rst_n             (rst_n),
    .pk_valid          (pk_valid),
    .pk_bits           (pk_bits),
    .pk_len            (pk_len),
    .pk_last           (pk_last),
    .pk_ready          (with_empty.pk_ready),
    .m_axis_tdata      (with_empty.m_axis_tdata),
    .m_axis_tkeep      (with_empty.m_axis_tkeep),
    .m_axis_tuser      (with_empty.m_axis_tuser),
    .m_axis_tvalid     (with_empty.m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (with_empty.m_axis_tlast),
    .out_last_accepted (with_empty.out_last_accepted)
  );

  bshe_packer u_without_empty (
    .clk               (clk),
    .rst_n             (rst_n),
    .pk_valid          (pk_valid && !empty_put),
    .pk_bits           (pk_bits),
    .pk_len            (pk_len),
    .pk_last           (pk_last),
    .pk_ready          (without_empty.pk_ready),
    .m_axis_tdata      (without_empty.m_axis_tdata),
    .m_axis_tkeep      (without_empty.m_axis_tkeep),
    .m_axis_tuser      (without_empty.m_axis_tuser),
    .m_axis_tvalid     (without_empty.m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (without_empty.m_axis_tlast),
    .out_last_accepted (without_empty.out_last_accepted)
  );

  // outputs in every cycle
  always_comb begin
    assert (with_empty == without_empty);
  end

endmodule
