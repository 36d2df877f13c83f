// Linville-BSHE, one slice of the web-content compression accelerator.
// The top holds the port registers and the core reset register, and shares the entry buffers, the switch
// memory and the distance memory between the units by phase. Lanes and units that only drive a bus while
// they own it are ORed, and everything else is muxed by the sequencer's phase.
module bshe
  import bshe_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_phase,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic [6:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  input  logic        s_axil_aresetn,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Scan is inserted after synthesis, so the RTL leaves its inputs open and its outputs low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] scan_out
);

  localparam int SCAN_CHAINS = 32;

  // reset and port enable
  logic rst_q1;
  logic rst_n_core;
  logic port_enable_q;

  // input stream
  logic        s_axis_tready_q;
  logic        in_valid_q;
  logic [38:0] in_data_q;
  logic        in_last_q;
  logic        axis_tready;

  // output stream
  logic        packer_tvalid;
  logic        packer_tready;

  // configuration
  logic        cfg_clk;
  logic [11:0] cfg_lit_cost;
  logic [11:0] cfg_cmd_cost;
  logic [63:0] cfg_cmap;
  logic [1:0]  cfg_cmode;
  logic [11:0] snap_lit_cost;
  logic [11:0] snap_cmd_cost;
  logic [63:0] snap_cmap;
  logic [1:0]  snap_cmode;
  logic        busy;
  logic        fill_nonempty;
  logic [15:0] blocks_written;
  logic [15:0] error_count;
  logic        error_clear;

  // meta-block hand-off
  logic        fill_ce;
  logic        fill_we;
  logic [10:0] fill_addr;
  logic [38:0] fill_wdata;
  logic        fill_buf;
  logic        fill_first;
  logic        first_held;
  logic        first_from_held;
  logic        blk_take;
  logic        blk_ready;
  logic [11:0] blk_n;
  logic [24:0] blk_mlen;
  logic [11:0] blk_final_b;
  logic        blk_error;
  logic        proc_buf;

  // phases
  phase_t      phase;
  logic        pass2;
  logic        start;
  logic [LANES-1:0] clear_done;
  logic [LANES-1:0] tree_done;
  logic        fwd_done;
  logic        rev_done;
  logic        aux_done;
  logic        header_done;
  logic        emit_done;
  logic        out_last_accepted;

  // entry buffers
  logic        seq_buf_ce;
  logic [10:0] seq_buf_addr;
  logic        fwd_buf_ce;
  logic [10:0] fwd_buf_addr;
  logic        rev_buf_ce;
  logic [10:0] rev_buf_addr;
  logic        emit_buf_ce;
  logic [10:0] emit_buf_addr;
  logic        proc_ce;
  logic [10:0] proc_addr;
  logic [38:0] proc_rdata;
  logic        buffer_0_ce;
  logic        buffer_0_we;
  logic [10:0] buffer_0_addr;
  logic [38:0] buffer_0_wdata;
  logic [38:0] buffer_0_rdata;
  logic        buffer_1_ce;
  logic        buffer_1_we;
  logic [10:0] buffer_1_addr;
  logic [38:0] buffer_1_wdata;
  logic [38:0] buffer_1_rdata;

  // switch memory
  logic         fwd_sw_ce;
  logic         fwd_sw_we;
  logic [7:0]   fwd_sw_addr;
  logic [127:0] fwd_sw_wdata;
  logic         rev_sw_ce;
  logic         rev_sw_we;
  logic [7:0]   rev_sw_addr;
  logic [127:0] rev_sw_wdata;
  logic         emit_sw_ce;
  logic [7:0]   emit_sw_addr;
  logic         sw_ce;
  logic         sw_we;
  logic [7:0]   sw_addr;
  logic [127:0] sw_wdata;
  logic [127:0] sw_rdata;

  // distance memory
  logic        seq_dist_ce;
  logic        seq_dist_we;
  logic [5:0]  seq_dist_addr;
  logic [27:0] seq_dist_wdata;
  logic        aux_dist_ce;
  logic        aux_dist_we;
  logic [5:0]  aux_dist_addr;
  logic [27:0] aux_dist_wdata;
  logic        emit_dist_ce;
  logic        emit_dist_we;
  logic [5:0]  emit_dist_addr;
  logic [27:0] emit_dist_wdata;
  logic        dist_ce;
  logic        dist_we;
  logic [5:0]  dist_addr;
  logic [27:0] dist_wdata;
  logic [27:0] dist_rdata;

  // lane count bus
  logic        seq_cnt_valid;
  logic [3:0]  seq_cnt_lane;
  logic        seq_cnt_kind;
  logic        seq_cnt_tree;
  logic [9:0]  seq_cnt_sym;
  logic        rev_cnt_valid;
  logic [3:0]  rev_cnt_lane;
  logic        rev_cnt_kind;
  logic        rev_cnt_tree;
  logic [9:0]  rev_cnt_sym;
  logic        cnt_valid;
  logic [3:0]  cnt_lane;
  logic        cnt_kind;
  logic        cnt_tree;
  logic [9:0]  cnt_sym;

  // cost bus
  logic        fwd_slot;
  logic        cost_valid;
  logic        cost_kind;
  logic        cost_tree;
  logic [9:0]  cost_sym;
  logic [LANES-1:0][7:0] lane_cost;

  // lane read port
  logic [LANES-1:0] header_ext_valid;
  logic [1:0]  header_ext_op;
  logic [2:0]  header_ext_slot;
  logic [7:0]  header_ext_addr;
  logic [LANES-1:0] emit_ext_valid;
  logic [1:0]  emit_ext_op;
  logic [2:0]  emit_ext_slot;
  logic [7:0]  emit_ext_addr;
  logic [LANES-1:0] ext_valid;
  logic [1:0]  ext_op;
  logic [2:0]  ext_slot;
  logic [7:0]  ext_addr;
  logic [LANES-1:0][31:0] lane_ext_data;
  logic [31:0] ext_data;

  // block types
  logic [3:0]             lit_ntypes;
  logic [LANES-1:0][3:0]  lit_num;
  logic [11:0][3:0]       lit_lane_of;
  logic [3:0]             lit_first_lane;
  logic [11:0]            lit_first_len;
  logic [13:0][11:0]      lit_bt_hist;
  logic [25:0][11:0]      lit_bc_hist;
  logic [3:0]             cmd_ntypes;
  logic [LANES-1:0][3:0]  cmd_num;
  logic [11:0][3:0]       cmd_lane_of;
  logic [3:0]             cmd_first_lane;
  logic [11:0]            cmd_first_len;
  logic [13:0][11:0]      cmd_bt_hist;
  logic [25:0][11:0]      cmd_bc_hist;

  // aux trees
  logic [2:0]  aux_tree_sel;
  logic [3:0]  aux_item;
  logic [31:0] aux_info_data;
  logic [2:0]  aux_len_sel;
  logic [2:0]  aux_len_group;
  logic [31:0] aux_len_data;
  logic [1:0]  header_aux_code_sel;
  logic [4:0]  header_aux_code_sym;
  logic [1:0]  emit_aux_code_sel;
  logic [4:0]  emit_aux_code_sym;
  logic [1:0]  aux_code_sel;
  logic [4:0]  aux_code_sym;
  logic [18:0] aux_code;
  logic        aux_type_sel;
  logic [3:0]  aux_type_sym;
  logic [18:0] aux_type_code;

  // packer port
  logic        header_pk_valid;
  logic [63:0] header_pk_bits;
  logic [6:0]  header_pk_len;
  logic        header_pk_last;
  logic        emit_pk_valid;
  logic [63:0] emit_pk_bits;
  logic [6:0]  emit_pk_len;
  logic        emit_pk_last;
  logic        pk_valid;
  logic [63:0] pk_bits;
  logic [6:0]  pk_len;
  logic        pk_last;
  logic        pk_ready;

  // reset register
  always_ff @(posedge clk) begin
    rst_q1 <= rst_n;
    rst_n_core <= rst_q1;
  end

  // The stream ports are held from the first edge that sees rst_n low until two cycles after it is seen high,
  // which the core reset register alone would not give.
  always_ff @(posedge clk) begin
    port_enable_q <= rst_n && rst_q1 && rst_n_core;
  end

  // input stream port registers
  always_ff @(posedge clk) begin
    s_axis_tready_q <= rst_n && rst_q1 && rst_n_core && axis_tready;
    in_valid_q <= s_axis_tvalid && s_axis_tready_q;
    in_data_q <= s_axis_tdata[38:0];
    in_last_q <= s_axis_tlast;
  end

  assign s_axis_tready = s_axis_tready_q;

  // output stream enable
  assign m_axis_tvalid = packer_tvalid && port_enable_q;
  assign packer_tready = m_axis_tready && port_enable_q;

  // scan chains, stitched after synthesis
  assign scan_out = {SCAN_CHAINS{1'b0}};

  // clocks and configuration
  bshe_cfg_clock u_cfg_clock (
    .clk       (clk),
    .cfg_phase (cfg_phase),
    .test_mode (test_mode),
    .cfg_clk   (cfg_clk)
  );

  bshe_cfg u_cfg (
    .cfg_clk        (cfg_clk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .busy           (busy),
    .fill_nonempty  (fill_nonempty),
    .blocks_written (blocks_written),
    .error_count    (error_count),
    .error_clear    (error_clear),
    .lit_cost       (cfg_lit_cost),
    .cmd_cost       (cfg_cmd_cost),
    .context_map    (cfg_cmap),
    .context_mode   (cfg_cmode)
  );

  // input side
  bshe_axis_in u_axis_in (
    .clk             (clk),
    .rst_n           (rst_n_core),
    .in_valid        (in_valid_q),
    .in_data         (in_data_q),
    .in_last         (in_last_q),
    .tready          (axis_tready),
    .fill_ce         (fill_ce),
    .fill_we         (fill_we),
    .fill_addr       (fill_addr),
    .fill_wdata      (fill_wdata),
    .fill_buf        (fill_buf),
    .fill_first      (fill_first),
    .first_held      (first_held),
    .first_from_held (first_from_held),
    .fill_nonempty   (fill_nonempty),
    .blk_take        (blk_take),
    .blk_ready       (blk_ready),
    .blk_n           (blk_n),
    .blk_mlen        (blk_mlen),
    .blk_final_b     (blk_final_b),
    .blk_error       (blk_error),
    .proc_buf        (proc_buf)
  );

  bshe_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .blk_ready         (blk_ready),
    .blk_take          (blk_take),
    .blk_n             (blk_n),
    .blk_mlen          (blk_mlen),
    .blk_final_b       (blk_final_b),
    .blk_error         (blk_error),
    .fill_first        (fill_first),
    .first_held        (first_held),
    .first_from_held   (first_from_held),
    .cfg_lit_cost      (cfg_lit_cost),
    .cfg_cmd_cost      (cfg_cmd_cost),
    .cfg_cmap          (cfg_cmap),
    .cfg_cmode         (cfg_cmode),
    .snap_lit_cost     (snap_lit_cost),
    .snap_cmd_cost     (snap_cmd_cost),
    .snap_cmap         (snap_cmap),
    .snap_cmode        (snap_cmode),
    .phase             (phase),
    .pass2             (pass2),
    .start             (start),
    .clear_done        (clear_done),
    .fwd_done          (fwd_done),
    .rev_done          (rev_done),
    .tree_done         (tree_done),
    .aux_done          (aux_done),
    .header_done       (header_done),
    .emit_done         (emit_done),
    .buf_ce            (seq_buf_ce),
    .buf_addr          (seq_buf_addr),
    .buf_rdata         (proc_rdata),
    .dist_ce           (seq_dist_ce),
    .dist_we           (seq_dist_we),
    .dist_addr         (seq_dist_addr),
    .dist_wdata        (seq_dist_wdata),
    .dist_rdata        (dist_rdata[11:0]),
    .cnt_valid         (seq_cnt_valid),
    .cnt_lane          (seq_cnt_lane),
    .cnt_kind          (seq_cnt_kind),
    .cnt_tree          (seq_cnt_tree),
    .cnt_sym           (seq_cnt_sym),
    .out_last_accepted (out_last_accepted),
    .busy              (busy),
    .blocks_written    (blocks_written),
    .error_count       (error_count),
    .error_clear       (error_clear)
  );

  // entry buffers, the fill buffer written by the input side and the other read by the phase's owner
  always_comb begin
    proc_ce = 1'b0;
    proc_addr = 11'd0;
    case (phase)
      PH_SEED: begin
        proc_ce = seq_buf_ce;
        proc_addr = seq_buf_addr;
      end
      PH_FWD: begin
        proc_ce = fwd_buf_ce;
        proc_addr = fwd_buf_addr;
      end
      PH_REV: begin
        proc_ce = rev_buf_ce;
        proc_addr = rev_buf_addr;
      end
      PH_DATA: begin
        proc_ce = emit_buf_ce;
        proc_addr = emit_buf_addr;
      end
      default: begin
      end
    endcase
  end

  assign buffer_0_ce = fill_buf ? proc_ce : fill_ce;
  assign buffer_0_we = fill_buf ? 1'b0 : fill_we;
  assign buffer_0_addr = fill_buf ? proc_addr : fill_addr;
  assign buffer_0_wdata = fill_wdata;
  assign buffer_1_ce = fill_buf ? fill_ce : proc_ce;
  assign buffer_1_we = fill_buf ? fill_we : 1'b0;
  assign buffer_1_addr = fill_buf ? fill_addr : proc_addr;
  assign buffer_1_wdata = fill_wdata;
  assign proc_rdata = proc_buf ? buffer_1_rdata : buffer_0_rdata;

  bshe_sram_2048x39 u_buffer_0 (
    .clk   (clk),
    .ce    (buffer_0_ce),
    .we    (buffer_0_we),
    .addr  (buffer_0_addr),
    .wdata (buffer_0_wdata),
    .rdata (buffer_0_rdata)
  );

  bshe_sram_2048x39 u_buffer_1 (
    .clk   (clk),
    .ce    (buffer_1_ce),
    .we    (buffer_1_we),
    .addr  (buffer_1_addr),
    .wdata (buffer_1_wdata),
    .rdata (buffer_1_rdata)
  );

  // switch memory
  always_comb begin
    sw_ce = 1'b0;
    sw_we = 1'b0;
    sw_addr = 8'd0;
    sw_wdata = fwd_sw_wdata;
    case (phase)
      PH_FWD: begin
        sw_ce = fwd_sw_ce;
        sw_we = fwd_sw_we;
        sw_addr = fwd_sw_addr;
      end
      PH_REV: begin
        sw_ce = rev_sw_ce;
        sw_we = rev_sw_we;
        sw_addr = rev_sw_addr;
        sw_wdata = rev_sw_wdata;
      end
      PH_DATA: begin
        sw_ce = emit_sw_ce;
        sw_addr = emit_sw_addr;
      end
      default: begin
      end
    endcase
  end

  bshe_sram_256x128 u_switch_mem (
    .clk   (clk),
    .ce    (sw_ce),
    .we    (sw_we),
    .addr  (sw_addr),
    .wdata (sw_wdata),
    .rdata (sw_rdata)
  );

  // distance memory
  always_comb begin
    dist_ce = 1'b0;
    dist_we = 1'b0;
    dist_addr = 6'd0;
    dist_wdata = seq_dist_wdata;
    case (phase)
      PH_CLEAR, PH_SEED: begin
        dist_ce = seq_dist_ce;
        dist_we = seq_dist_we;
        dist_addr = seq_dist_addr;
      end
      PH_TREES: begin
        dist_ce = aux_dist_ce;
        dist_we = aux_dist_we;
        dist_addr = aux_dist_addr;
        dist_wdata = aux_dist_wdata;
      end
      PH_DATA: begin
        dist_ce = emit_dist_ce;
        dist_we = emit_dist_we;
        dist_addr = emit_dist_addr;
        dist_wdata = emit_dist_wdata;
      end
      default: begin
      end
    endcase
  end

  bshe_sram_64x28 u_distance_mem (
    .clk   (clk),
    .ce    (dist_ce),
    .we    (dist_we),
    .addr  (dist_addr),
    .wdata (dist_wdata),
    .rdata (dist_rdata)
  );

  // passes
  bshe_forward #(
    .LANES (LANES)
  ) u_forward (
    .clk           (clk),
    .rst_n         (rst_n_core),
    .test_mode     (test_mode),
    .phase         (phase),
    .start         (start),
    .blk_n         (blk_n),
    .snap_lit_cost (snap_lit_cost),
    .snap_cmd_cost (snap_cmd_cost),
    .snap_cmap     (snap_cmap),
    .buf_ce        (fwd_buf_ce),
    .buf_addr      (fwd_buf_addr),
    .buf_rdata     (proc_rdata),
    .sw_ce         (fwd_sw_ce),
    .sw_we         (fwd_sw_we),
    .sw_addr       (fwd_sw_addr),
    .sw_wdata      (fwd_sw_wdata),
    .fwd_slot      (fwd_slot),
    .cost_valid    (cost_valid),
    .cost_kind     (cost_kind),
    .cost_tree     (cost_tree),
    .cost_sym      (cost_sym),
    .lane_cost     (lane_cost),
    .done          (fwd_done)
  );

  bshe_reverse #(
    .LANES (LANES)
  ) u_reverse (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .phase          (phase),
    .start          (start),
    .pass2          (pass2),
    .blk_n          (blk_n),
    .snap_cmap      (snap_cmap),
    .buf_ce         (rev_buf_ce),
    .buf_addr       (rev_buf_addr),
    .buf_rdata      (proc_rdata),
    .sw_ce          (rev_sw_ce),
    .sw_we          (rev_sw_we),
    .sw_addr        (rev_sw_addr),
    .sw_wdata       (rev_sw_wdata),
    .sw_rdata       (sw_rdata),
    .cnt_valid      (rev_cnt_valid),
    .cnt_lane       (rev_cnt_lane),
    .cnt_kind       (rev_cnt_kind),
    .cnt_tree       (rev_cnt_tree),
    .cnt_sym        (rev_cnt_sym),
    .lit_ntypes     (lit_ntypes),
    .lit_num        (lit_num),
    .lit_lane_of    (lit_lane_of),
    .lit_first_lane (lit_first_lane),
    .lit_first_len  (lit_first_len),
    .lit_bt_hist    (lit_bt_hist),
    .lit_bc_hist    (lit_bc_hist),
    .cmd_ntypes     (cmd_ntypes),
    .cmd_num        (cmd_num),
    .cmd_lane_of    (cmd_lane_of),
    .cmd_first_lane (cmd_first_lane),
    .cmd_first_len  (cmd_first_len),
    .cmd_bt_hist    (cmd_bt_hist),
    .cmd_bc_hist    (cmd_bc_hist),
    .done           (rev_done)
  );

  // lanes, with the count bus and the read port ORed, since idle senders and unaddressed lanes drive zeros
  assign cnt_valid = seq_cnt_valid | rev_cnt_valid;
  assign cnt_lane = seq_cnt_lane | rev_cnt_lane;
  assign cnt_kind = seq_cnt_kind | rev_cnt_kind;
  assign cnt_tree = seq_cnt_tree | rev_cnt_tree;
  assign cnt_sym = seq_cnt_sym | rev_cnt_sym;

  assign ext_valid = phase == PH_DATA ? emit_ext_valid : header_ext_valid;
  assign ext_op = phase == PH_DATA ? emit_ext_op : header_ext_op;
  assign ext_slot = phase == PH_DATA ? emit_ext_slot : header_ext_slot;
  assign ext_addr = phase == PH_DATA ? emit_ext_addr : header_ext_addr;

  always_comb begin
    ext_data = 32'd0;
    for (int k = 0; k < LANES; k++) begin
      ext_data = ext_data | lane_ext_data[k];
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    bshe_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n_core),
      .test_mode  (test_mode),
      .lane_index (4'(k)),
      .phase      (phase),
      .pass2      (pass2),
      .start      (start),
      .clear_done (clear_done[k]),
      .tree_done  (tree_done[k]),
      .cnt_valid  (cnt_valid),
      .cnt_lane   (cnt_lane),
      .cnt_kind   (cnt_kind),
      .cnt_tree   (cnt_tree),
      .cnt_sym    (cnt_sym),
      .fwd_slot   (fwd_slot),
      .cost_valid (cost_valid),
      .cost_kind  (cost_kind),
      .cost_tree  (cost_tree),
      .cost_sym   (cost_sym),
      .lane_cost  (lane_cost[k]),
      .ext_valid  (ext_valid[k]),
      .ext_op     (ext_op),
      .ext_slot   (ext_slot),
      .ext_addr   (ext_addr),
      .ext_data   (lane_ext_data[k])
    );
  end

  // trees and output, the code lookup of the aux trees shared like the lanes' read port
  assign aux_code_sel = phase == PH_DATA ? emit_aux_code_sel : header_aux_code_sel;
  assign aux_code_sym = phase == PH_DATA ? emit_aux_code_sym : header_aux_code_sym;

  bshe_aux_tree u_aux_tree (
    .clk           (clk),
    .rst_n         (rst_n_core),
    .test_mode     (test_mode),
    .phase         (phase),
    .start         (start),
    .lit_bt_hist   (lit_bt_hist),
    .lit_bc_hist   (lit_bc_hist),
    .cmd_bt_hist   (cmd_bt_hist),
    .cmd_bc_hist   (cmd_bc_hist),
    .dist_ce       (aux_dist_ce),
    .dist_we       (aux_dist_we),
    .dist_addr     (aux_dist_addr),
    .dist_wdata    (aux_dist_wdata),
    .dist_rdata    (dist_rdata),
    .aux_tree_sel  (aux_tree_sel),
    .aux_item      (aux_item),
    .aux_info_data (aux_info_data),
    .aux_len_sel   (aux_len_sel),
    .aux_len_group (aux_len_group),
    .aux_len_data  (aux_len_data),
    .aux_code_sel  (aux_code_sel),
    .aux_code_sym  (aux_code_sym),
    .aux_code      (aux_code),
    .aux_type_sel  (aux_type_sel),
    .aux_type_sym  (aux_type_sym),
    .aux_type_code (aux_type_code),
    .done          (aux_done)
  );

  bshe_header #(
    .LANES (LANES)
  ) u_header (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .phase          (phase),
    .start          (start),
    .blk_mlen       (blk_mlen),
    .snap_cmap      (snap_cmap),
    .snap_cmode     (snap_cmode),
    .lit_ntypes     (lit_ntypes),
    .lit_lane_of    (lit_lane_of),
    .lit_first_len  (lit_first_len),
    .cmd_ntypes     (cmd_ntypes),
    .cmd_lane_of    (cmd_lane_of),
    .cmd_first_len  (cmd_first_len),
    .aux_tree_sel   (aux_tree_sel),
    .aux_item       (aux_item),
    .aux_info_data  (aux_info_data),
    .aux_len_sel    (aux_len_sel),
    .aux_len_group  (aux_len_group),
    .aux_len_data   (aux_len_data),
    .aux_code_sel   (header_aux_code_sel),
    .aux_code_sym   (header_aux_code_sym),
    .aux_code       (aux_code),
    .ext_valid      (header_ext_valid),
    .ext_op         (header_ext_op),
    .ext_slot       (header_ext_slot),
    .ext_addr       (header_ext_addr),
    .ext_data       (ext_data),
    .pk_valid       (header_pk_valid),
    .pk_bits        (header_pk_bits),
    .pk_len         (header_pk_len),
    .pk_last        (header_pk_last),
    .pk_ready       (pk_ready),
    .done           (header_done)
  );

  bshe_emit #(
    .LANES (LANES)
  ) u_emit (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .phase          (phase),
    .start          (start),
    .blk_n          (blk_n),
    .blk_final_b    (blk_final_b),
    .snap_cmap      (snap_cmap),
    .lit_num        (lit_num),
    .lit_first_lane (lit_first_lane),
    .cmd_num        (cmd_num),
    .cmd_first_lane (cmd_first_lane),
    .buf_ce         (emit_buf_ce),
    .buf_addr       (emit_buf_addr),
    .buf_rdata      (proc_rdata),
    .sw_ce          (emit_sw_ce),
    .sw_addr        (emit_sw_addr),
    .sw_rdata       (sw_rdata),
    .dist_ce        (emit_dist_ce),
    .dist_we        (emit_dist_we),
    .dist_addr      (emit_dist_addr),
    .dist_wdata     (emit_dist_wdata),
    .dist_rdata     (dist_rdata),
    .ext_valid      (emit_ext_valid),
    .ext_op         (emit_ext_op),
    .ext_slot       (emit_ext_slot),
    .ext_addr       (emit_ext_addr),
    .ext_data       (ext_data),
    .aux_code_sel   (emit_aux_code_sel),
    .aux_code_sym   (emit_aux_code_sym),
    .aux_code       (aux_code),
    .aux_type_sel   (aux_type_sel),
    .aux_type_sym   (aux_type_sym),
    .aux_type_code  (aux_type_code),
    .pk_valid       (emit_pk_valid),
    .pk_bits        (emit_pk_bits),
    .pk_len         (emit_pk_len),
    .pk_last        (emit_pk_last),
    .pk_ready       (pk_ready),
    .done           (emit_done)
  );

  // packer port, the header's in HEADER and the emitter's in DATA
  assign pk_valid = phase == PH_DATA ? emit_pk_valid : header_pk_valid;
  assign pk_bits = phase == PH_DATA ? emit_pk_bits : header_pk_bits;
  assign pk_len = phase == PH_DATA ? emit_pk_len : header_pk_len;
  assign pk_last = phase == PH_DATA ? emit_pk_last : header_pk_last;

  bshe_packer u_packer (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .pk_valid          (pk_valid),
    .pk_bits           (pk_bits),
    .pk_len            (pk_len),
    .pk_last           (pk_last),
    .pk_ready          (pk_ready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tvalid     (packer_tvalid),
    .m_axis_tready     (packer_tready),
    .m_axis_tlast      (m_axis_tlast),
    .out_last_accepted (out_last_accepted)
  );

endmodule
