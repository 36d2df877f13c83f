`timescale 1ns / 1ps

// Top-level testbench of bshe, checked against the reference model's vectors
module bshe_tb;

  localparam int MaxEntries = 65536;
  localparam int MaxWords = 65536;
  localparam int MaxBlocks = 1024;
  localparam int QueueSize = 1024;
  localparam int CycleGoal = 36000;
  localparam longint Never = 64'h1000_0000_0000_0000;

  // clk edges from the closing edge of a malformed meta-block to the edge that counts it, encoder idle
  localparam int CountDelay = 3;

  // clk edge of a timed CONTEXT_MODE write against the meta-block's first entry, from the case, and
  // whether the entry goes in while the meta-block before waits for the encoder
  localparam logic [3:0] EdgeNone = 4'd0;
  localparam logic [3:0] EdgeBefore = 4'd1;
  localparam logic [3:0] EdgeSame = 4'd2;
  localparam logic [3:0] EdgeAfter = 4'd3;
  localparam logic [3:0] EdgeQueued = 4'd4;

  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlvErr = 2'b10;

  localparam logic [7:0] AddrLitSwitchCost = 8'h00;
  localparam logic [7:0] AddrCmdSwitchCost = 8'h04;
  localparam logic [7:0] AddrContextMapLo = 8'h08;
  localparam logic [7:0] AddrContextMapHi = 8'h0C;
  localparam logic [7:0] AddrContextMode = 8'h10;
  localparam logic [7:0] AddrStatus = 8'h14;
  localparam logic [7:0] AddrErrorCount = 8'h18;

  // register fields by word address
  localparam logic [31:0] FieldMask[7] = '{
    32'h0000_0FFF, 32'h0000_0FFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0003, 32'hFFFF_0003, 32'h0000_FFFF
  };
  localparam logic [31:0] ResetValue[7] = '{
    32'h0000_01C0, 32'h0000_00D8, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
  };

  typedef enum logic [1:0] {
    ChanIdle,
    ChanAddress,
    ChanResponse
  } channel_state_t;

  typedef enum logic [1:0] {
    TrialIdle,
    TrialWrite,
    TrialRelease
  } trial_state_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_phase = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic s_axis_tlast = 1'b0;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire [6:0] m_axis_tuser;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire m_axis_tlast;
  logic s_axil_aresetn = 1'b0;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  bshe dut (.*);

  // run options
  string test_name = "";
  string case_name = "";
  string case_dir = "tests/cases/";
  int seed = 1;
  bit verbose = 1'b0;
  bit junk_bits = 1'b0;
  bit stall_mode = 1'b0;
  bit scribble = 1'b0;
  bit reset_run = 1'b0;
  int blocks_used = 0;
  longint cycle_limit = 0;
  bit loaded = 1'b0;

  // case data
  logic [39:0] entry_mem[MaxEntries];
  logic [71:0] word_mem[MaxWords];
  logic [159:0] config_mem[MaxBlocks];
  logic [3:0] error_mem[MaxBlocks];
  logic [3:0] edge_mem[MaxBlocks];
  logic [31:0] length_mem[3];
  int entry_count = 0;
  int block_count = 0;
  int word_count = 0;
  int entry_first[MaxBlocks + 1];
  int word_first[MaxBlocks + 1];
  bit empty_block[MaxBlocks + 1];

  // clocks
  real period_ns = 0.952;
  real drive_delay = 0.119;
  logic axil_clk = 1'b0;
  longint cycle = 0;
  longint cfg_cycle = 0;
  realtime last_edge_time = 0.0;
  bit last_edge_axil = 1'b0;

  // random numbers, own generator so that every simulator draws the same
  localparam logic [63:0] RandomStart = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] rng = RandomStart;

  function automatic logic [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (cycle %0d, %s)", message, cycle, case_name);
    $fatal(1, "bench failed");
  endtask

  // clock, AXI4-Lite clock at half rate, and its phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      cycle++;
      if (axil_clk) cfg_cycle++;
      last_edge_time = $realtime;
      last_edge_axil = axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // AXI4-Lite outputs may only move just after a rising edge of the AXI4-Lite clock
  always @(s_axil_awready or s_axil_wready or s_axil_bvalid or s_axil_bresp or s_axil_arready or
           s_axil_rvalid or s_axil_rdata or s_axil_rresp) begin
    if (cycle >= 4 && !(last_edge_axil && $realtime - last_edge_time < period_ns / 2.0))
      fail($sformatf("AXI4-Lite outputs changed %0.3f ns after a clk edge that is not a rising edge of the AXI4-Lite clock",
                     $realtime - last_edge_time));
  end

  // scenario controls
  bit feeding = 1'b0;
  bit feed_pause = 1'b0;
  int hold_block = -1;
  bit out_stall = 1'b0;
  int core_reset_request = 0;
  int core_reset_left = 8;
  int bus_reset_request = 0;
  int bus_reset_left = 4;
  bit hold_bready = 1'b0;
  bit hold_rready = 1'b0;
  bit third_low = 1'b0;
  int burst_left = 0;
  logic [38:0] burst_entry = '0;

  // stream state
  int in_ptr = 0;
  int in_block = 0;
  bit in_fired = 1'b0;
  int gap = 0;
  logic [24:0] junk = '0;
  int out_ptr = 0;
  int out_block = 0;
  int resend_base = 0;
  bit first_seen[MaxBlocks];
  bit scribbled[MaxBlocks];
  longint tlast_cycle[MaxBlocks];
  bit out_waiting = 1'b0;
  logic [79:0] out_held = '0;
  int mismatches = 0;
  int ready_mode = 0;
  int status_written = 0;
  int errors_expected = 0;
  int status_history[8];
  longint last_progress = 0;

  // stream events for the STATUS bits, as clk edges (cycles for an offered word)
  longint first_entry_edge[MaxBlocks];
  longint second_entry_edge[MaxBlocks];
  longint last_entry_edge[MaxBlocks];
  longint first_offer_cycle[MaxBlocks];
  longint last_word_edge[MaxBlocks];
  bit idle_start[MaxBlocks];
  int status_checks[4];
  bit status_polling = 1'b0;
  bit poller_done = 1'b1;

  // CONTEXT_MODE writes timed against a first entry
  trial_state_t trial_state = TrialIdle;
  int trial_ticket = -1;
  longint trial_release = 0;
  bit trial_open = 1'b0;
  int trial_block = -1;
  int trials_done = 0;
  longint trial_write_edge[MaxBlocks];
  longint trial_entry_edge[MaxBlocks];

  // reset state as the block sees it
  logic [2:0] core_low = 3'b111;
  logic [1:0] bus_low = 2'b11;
  longint core_reset_edge = -100;
  longint bus_release_cfg_edge = -100;
  int core_resets = 0;
  int bus_resets = 0;
  bit first_ready_pending = 1'b0;
  int first_access_on_time = 0;
  int first_access_late = 0;
  longint core_release_edge = -100;
  longint bus_reset_edge = -100;

  // ERROR_COUNT clears: the edges at which a malformed meta-block is counted (a range where the page
  // bounds it), and the edges at which the count is held at zero by a clear or by rst_n
  bit clear_run = 1'b0;
  bit case_counts = 1'b0;
  longint count_lower[$];
  longint count_upper[$];
  longint zero_first[$];
  longint zero_last[$];
  longint clear_edges[$];
  longint cut_edge[MaxBlocks];
  longint burst_edge = Never;

  // actions timed to a clk edge by the clear runs
  int write_latency = 0;
  int read_latency = 0;
  longint timed_write_cycle = Never;
  logic [7:0] timed_write_addr = '0;
  logic [31:0] timed_write_data = '0;
  logic [3:0] timed_write_strobe = '0;
  int timed_write_ticket = -1;
  longint timed_read_cycle = Never;
  logic [7:0] timed_read_addr = '0;
  int timed_read_ticket = -1;
  longint timed_entry_edge = Never;
  longint timed_core_reset_cycle = Never;
  int watched_write = -1;
  longint watched_edge = Never;
  int clear_core_offset = -1;
  int clear_bus_offset = -1;
  longint bus_reset_cycle = Never;
  int bus_reset_length = 3;
  bit bus_reset_keep = 1'b0;

  // a transfer dropped by the master at the first edge of an AXI4-Lite reset
  bit abandon_lines = 1'b0;
  logic [7:0] abandon_awaddr = '0;
  logic [31:0] abandon_wdata = '0;
  logic [3:0] abandon_wstrb = '0;
  logic [7:0] abandon_araddr = '0;
  longint release_edge = Never;

  // AXI4-Lite master
  channel_state_t write_state = ChanIdle;
  channel_state_t read_state = ChanIdle;
  int write_tail = 0;
  int write_head = 0;
  int read_tail = 0;
  int read_head = 0;
  int write_wait = 0;
  int read_wait = 0;
  logic [7:0] write_addr_q[QueueSize];
  logic [31:0] write_data_q[QueueSize];
  logic [3:0] write_strb_q[QueueSize];
  bit write_check_q[QueueSize];
  logic [1:0] write_resp_q[QueueSize];
  bit write_lost_q[QueueSize];
  longint write_accept_q[QueueSize];
  longint write_done_q[QueueSize];
  logic [7:0] read_addr_q[QueueSize];
  logic [31:0] read_data_q[QueueSize];
  logic [1:0] read_resp_q[QueueSize];
  bit read_lost_q[QueueSize];
  longint read_accept_q[QueueSize];
  int write_skew_q[QueueSize];
  int write_hold_q[QueueSize];
  int read_hold_q[QueueSize];
  int write_lag = 0;
  int write_hold = 0;
  int read_hold = 0;
  int split_cycles = 0;
  int b_held_cycles = 0;
  int r_held_cycles = 0;
  logic [31:0] shadow[5];
  bit prev_awready = 1'b0;
  bit prev_arready = 1'b0;
  bit b_waiting = 1'b0;
  logic [1:0] b_held = '0;
  bit r_waiting = 1'b0;
  logic [33:0] r_held = '0;
  bit config_writing = 1'b0;
  int config_last_ticket = 0;

  // case loading

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string base;
    int blocks;
    int words;
    base = {case_dir, case_name};
    foreach (length_mem[i]) length_mem[i] = '1;
    foreach (entry_mem[i]) entry_mem[i] = '1;
    foreach (word_mem[i]) word_mem[i] = '1;
    foreach (error_mem[i]) error_mem[i] = '1;
    foreach (config_mem[i]) config_mem[i] = '0;
    foreach (first_seen[i]) first_seen[i] = 1'b0;
    foreach (empty_block[i]) empty_block[i] = 1'b0;
    foreach (scribbled[i]) scribbled[i] = 1'b0;
    foreach (tlast_cycle[i]) tlast_cycle[i] = 0;
    foreach (edge_mem[i]) edge_mem[i] = EdgeNone;
    foreach (first_entry_edge[i]) begin
      first_entry_edge[i] = Never;
      second_entry_edge[i] = Never;
      last_entry_edge[i] = Never;
      first_offer_cycle[i] = Never;
      last_word_edge[i] = Never;
      idle_start[i] = 1'b0;
      trial_write_edge[i] = Never;
      trial_entry_edge[i] = Never;
      cut_edge[i] = Never;
    end
    foreach (status_history[i]) status_history[i] = 0;
    foreach (shadow[i]) shadow[i] = ResetValue[i];
    foreach (write_lost_q[i]) write_lost_q[i] = 1'b0;
    foreach (read_lost_q[i]) read_lost_q[i] = 1'b0;

    foreach (entry_first[i]) entry_first[i] = 0;
    foreach (word_first[i]) word_first[i] = 0;
    foreach (write_addr_q[i]) begin
      write_addr_q[i] = '0;
      write_data_q[i] = '0;
      write_strb_q[i] = '0;
      write_check_q[i] = 1'b0;
      write_resp_q[i] = '0;
      write_accept_q[i] = 0;
      write_done_q[i] = 0;
      read_addr_q[i] = '0;
      read_data_q[i] = '0;
      read_resp_q[i] = '0;
      read_accept_q[i] = 0;
      write_skew_q[i] = 0;
      write_hold_q[i] = 0;
      read_hold_q[i] = 0;
    end

    if (!file_exists({base, ".len.hex"})) fail({"missing ", base, ".len.hex"});
    if (!file_exists({base, ".in.hex"})) fail({"missing ", base, ".in.hex"});
    if (!file_exists({base, ".out.hex"})) fail({"missing ", base, ".out.hex"});
    if (!file_exists({base, ".cfg.hex"})) fail({"missing ", base, ".cfg.hex"});
    if (!file_exists({base, ".err.hex"})) fail({"missing ", base, ".err.hex"});
    $readmemh({base, ".len.hex"}, length_mem);
    entry_count = int'(length_mem[0]);
    block_count = int'(length_mem[1]);
    word_count = int'(length_mem[2]);
    if (entry_count < 1 || entry_count > MaxEntries || block_count < 1 || block_count > MaxBlocks ||
        word_count < 1 || word_count > MaxWords)
      fail($sformatf("%s.len.hex holds %0d entries, %0d meta-blocks, %0d words, outside the bench's limits",
                     base, entry_count, block_count, word_count));
    $readmemh({base, ".in.hex"}, entry_mem);
    $readmemh({base, ".out.hex"}, word_mem);
    $readmemh({base, ".cfg.hex"}, config_mem);
    $readmemh({base, ".err.hex"}, error_mem);
    if (file_exists({base, ".edge.hex"})) $readmemh({base, ".edge.hex"}, edge_mem);

    // meta-block boundaries
    blocks = 0;
    entry_first[0] = 0;
    for (int i = 0; i < entry_count; i++) begin
      if (entry_mem[i] === '1) fail($sformatf("%s.in.hex has fewer than %0d entries", base, entry_count));
      if (entry_mem[i][39]) begin
        blocks++;
        if (blocks <= block_count) entry_first[blocks] = i + 1;
      end
    end
    if (blocks != block_count || !entry_mem[entry_count-1][39])
      fail($sformatf("%s.in.hex ends %0d meta-blocks with tlast, %0d expected", base, blocks, block_count));
    // A meta-block of one command A keeps no entry and writes no word.
    words = 0;
    for (int j = 0; j < block_count; j++) begin
      empty_block[j] = entry_first[j+1] - entry_first[j] == 1 && entry_mem[entry_first[j]][38:37] == 2'b10;
      if (!empty_block[j]) words++;
    end
    empty_block[block_count] = 1'b0;
    blocks = 0;
    for (int i = 0; i < word_count; i++) begin
      if (word_mem[i][70:64] < 1 || word_mem[i][70:64] > 64)
        fail($sformatf("%s.out.hex word %0d has %0d valid bits", base, i, word_mem[i][70:64]));
      if (word_mem[i][71]) blocks++;
    end
    if (blocks != words || !word_mem[word_count-1][71])
      fail($sformatf("%s.out.hex ends %0d meta-blocks with tlast, %0d expected", base, blocks, words));
    words = 0;
    for (int j = 0; j < block_count; j++) begin
      word_first[j] = words;
      if (!empty_block[j]) begin
        while (!word_mem[words][71]) words++;
        words++;
      end
    end
    word_first[block_count] = word_count;
    for (int j = 0; j < block_count; j++) begin
      if (error_mem[j] > 1) fail($sformatf("%s.err.hex has no valid line for meta-block %0d", base, j));
      if (edge_mem[j] != EdgeNone && !((edge_mem[j] & ~EdgeQueued) inside {EdgeBefore, EdgeSame, EdgeAfter}))
        fail($sformatf("%s.edge.hex has no valid line for meta-block %0d", base, j));
      if (edge_mem[j] != EdgeNone) scribbled[j] = 1'b1;
    end
    $display("case %s: %0d entries, %0d meta-blocks, %0d output words", case_name, entry_count,
             block_count, word_count);
  endtask

  // configuration of a meta-block

  function automatic logic [31:0] block_config(int block, int index);
    return config_mem[block][32*index+:32] & FieldMask[index];
  endfunction

  function automatic bit config_matches(int block);
    for (int r = 0; r < 5; r++)
      if (shadow[r] != block_config(block, r)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit bus_settled();
    return s_axil_aresetn && bus_low == 2'b00 && bus_reset_left == 0 && bus_reset_request == 0;
  endfunction

  // skew is the number of AXI4-Lite cycles by which the address leads the data (negative: trails it), and
  // hold the number of cycles for which bready stays low once the write is accepted
  function automatic int write_push_timed(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, bit check,
                                          int skew, int hold);
    int slot;
    slot = write_tail % QueueSize;
    write_skew_q[slot] = skew;
    write_hold_q[slot] = hold;
    write_addr_q[slot] = address;
    write_data_q[slot] = data;
    write_strb_q[slot] = strobe;
    write_check_q[slot] = check;
    write_lost_q[slot] = 1'b0;
    write_resp_q[slot] = '0;
    write_accept_q[slot] = 0;
    write_done_q[slot] = 0;
    write_tail++;
    return write_tail - 1;
  endfunction

  function automatic int write_push(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, bit check);
    return write_push_timed(address, data, strobe, check, 0, 0);
  endfunction

  function automatic int read_push_timed(logic [7:0] address, int hold);
    int slot;
    slot = read_tail % QueueSize;
    read_hold_q[slot] = hold;
    read_addr_q[slot] = address;
    read_lost_q[slot] = 1'b0;
    read_data_q[slot] = '0;
    read_resp_q[slot] = '0;
    read_accept_q[slot] = 0;
    read_tail++;
    return read_tail - 1;
  endfunction

  function automatic int read_push(logic [7:0] address);
    return read_push_timed(address, 0);
  endfunction

  // A timed write writes CONTEXT_MODE of the meta-block (or, one edge after the first entry, that of the
  // next one), starting from the meta-block's registers with CONTEXT_MODE set apart from the written value.
  function automatic int trial_offset(int block);
    return int'(edge_mem[block] & ~EdgeQueued) - int'(EdgeSame);
  endfunction

  function automatic logic [31:0] trial_value(int block);
    return block_config(trial_offset(block) > 0 ? block + 1 : block, 4);
  endfunction

  function automatic logic [31:0] trial_before(int block, int r);
    if (r < 4 || trial_offset(block) > 0) return block_config(block, r);
    if (shadow[4] != trial_value(block)) return shadow[4];
    return trial_value(block) ^ 32'h1;
  endfunction

  // The meta-block whose timed write is under way: from its first entry, or for a queued one from the
  // last entry of the meta-block before
  function automatic int trial_target();
    if (in_block < block_count && edge_mem[in_block] != EdgeNone && in_ptr == entry_first[in_block])
      return in_block;
    if (in_block + 1 < block_count && (edge_mem[in_block+1] & EdgeQueued) != 0 &&
        in_ptr == entry_first[in_block+1] - 1)
      return in_block + 1;
    return -1;
  endfunction

  // The trial waits until every earlier word is out, so that the block takes an entry in the first cycle
  // in which it is offered. Once awready shows the edge that will complete the write, the first entry
  // is offered so that its accepting edge comes one edge after, at or one edge before that one. A queued
  // first entry follows the last entry of the meta-block before in the next cycle, so that it is taken
  // while that meta-block waits for the idle encoder.
  task automatic edge_trial(int block);
    bit ready;
    bit queued;
    queued = (edge_mem[block] & EdgeQueued) != 0;
    case (trial_state)
      TrialIdle: begin
        if (!feeding || feed_pause || config_writing || !bus_settled() || write_head != write_tail) return;
        if (out_block < block - int'(queued)) return;
        if (queued && (entry_first[block] - entry_first[block-1] < 2 || edge_mem[block-1] != EdgeNone ||
                       trial_offset(block) > 0))
          fail($sformatf("meta-block %0d is queued behind a meta-block of one entry, a timed one, or with a write after its first entry",
                         block));
        if (trial_offset(block) > 0) begin
          if (block + 1 >= block_count || edge_mem[block+1] != EdgeNone || empty_block[block+1])
            fail($sformatf("meta-block %0d has a write after its first entry but no plain meta-block after it", block));
          for (int r = 0; r < 5; r++)
            if ((r < 4) == (block_config(block + 1, r) != block_config(block, r)))
              fail($sformatf("meta-blocks %0d and %0d must differ in CONTEXT_MODE alone", block, block + 1));
        end
        ready = 1'b1;
        for (int r = 0; r < 5; r++) begin
          if (shadow[r] != trial_before(block, r)) begin
            void'(write_push(8'(4 * r), trial_before(block, r), 4'hF, 1'b1));
            ready = 1'b0;
          end
        end
        if (ready) begin
          trial_ticket = write_push(AddrContextMode, trial_value(block), 4'hF, 1'b1);
          trial_block = block;
          trial_state = TrialWrite;
        end else begin
          config_writing = 1'b1;
          config_last_ticket = write_tail - 1;
        end
      end
      TrialWrite: begin
        if (axil_clk && write_head == trial_ticket && write_state == ChanAddress && s_axil_awready &&
            s_axil_wready) begin
          trial_release = cycle + 1 - trial_offset(block);
          trial_state = TrialRelease;
        end
      end
      default: begin
      end
    endcase
    trial_open = trial_state == TrialRelease && cycle >= trial_release - int'(in_ptr != entry_first[block]);
  endtask

  task automatic check_trial(int block);
    longint offset;
    offset = trial_write_edge[block] - trial_entry_edge[block];
    if (trial_write_edge[block] == Never || trial_entry_edge[block] == Never) return;
    if (offset != trial_offset(block))
      fail($sformatf("CONTEXT_MODE write for meta-block %0d completed at edge %0d and its first entry was taken at %0d, %0d edges apart, %0d planned",
                     block, trial_write_edge[block], trial_entry_edge[block], offset, trial_offset(block)));
    trials_done++;
    if (verbose)
      $display("meta-block %0d: CONTEXT_MODE %0d written at edge %0d, first entry at %0d", block, trial_value(block),
               trial_write_edge[block], trial_entry_edge[block]);
  endtask

  // The block copies the registers when a meta-block's first entry is accepted, so the bench writes
  // them while the first entry waits. Scribbled runs then overwrite every register with garbage just
  // after the first entry, which the meta-block must not see.
  task automatic config_engine();
    int block;
    if (config_writing && write_head > config_last_ticket) config_writing = 1'b0;
    block = trial_target();
    if (block >= 0) begin
      edge_trial(block);
      return;
    end
    block = in_block;
    if (!feeding || feed_pause || config_writing || block >= block_count) return;
    if (!bus_settled() || write_head != write_tail) return;
    if (in_ptr == entry_first[block] && !config_matches(block)) begin
      for (int r = 0; r < 5; r++)
        if (shadow[r] != block_config(block, r))
          void'(write_push(8'(4 * r), block_config(block, r), 4'hF, 1'b1));
    end else if (scribble && !scribbled[block] && in_ptr == entry_first[block] + 1) begin
      scribbled[block] = 1'b1;
      for (int r = 0; r < 5; r++) void'(write_push(8'(4 * r), ~block_config(block, r), 4'hF, 1'b1));
    end else begin
      return;
    end
    config_writing = 1'b1;
    config_last_ticket = write_tail - 1;
  endtask

  function automatic bit may_send();
    if (!feeding || feed_pause || config_writing || in_ptr >= entry_count) return 1'b0;
    if (scribble && !scribbled[in_block] && in_ptr == entry_first[in_block] + 1) return 1'b0;
    if (trial_target() >= 0) return trial_open;
    if (in_ptr == entry_first[in_block]) begin
      if (in_block == hold_block && cycle + 1 == release_edge) return 1'b1;
      if (in_block == hold_block || !bus_settled()) return 1'b0;
      if (!config_matches(in_block)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // drive, just after each rising clk edge

  task automatic drive_cycle();
    bit stream_active;

    // timed actions
    if (cycle == timed_core_reset_cycle) core_reset_request = 4;
    if (cycle == timed_write_cycle) begin
      if (!axil_clk) fail("timed write planned at a clk edge that is not a rising edge of the AXI4-Lite clock");
      timed_write_ticket = write_push(timed_write_addr, timed_write_data, timed_write_strobe, 1'b0);
    end
    if (cycle == timed_read_cycle) begin
      if (!axil_clk) fail("timed read planned at a clk edge that is not a rising edge of the AXI4-Lite clock");
      timed_read_ticket = read_push(timed_read_addr);
    end
    if (cycle + 1 == timed_entry_edge) begin
      if (s_axis_tvalid || burst_left > 0) fail("the input stream is busy where a timed entry is planned");
      burst_left = 1;
    end

    if (core_reset_request > 0) begin
      core_reset_left = core_reset_request;
      core_reset_request = 0;
    end
    rst_n = (core_reset_left == 0);
    if (core_reset_left > 0) core_reset_left--;
    cfg_phase = !axil_clk;

    if (axil_clk) drive_bus();
    config_engine();

    // input stream, low while the source is in reset
    stream_active = rst_n && !core_low[0];
    if (!stream_active) begin
      s_axis_tvalid = 1'b0;
    end else begin
      if (s_axis_tvalid && in_fired) begin
        s_axis_tvalid = 1'b0;
        if (stall_mode && rand32() % 4 == 0) gap = rand_range(1, 8);
      end
      if (!s_axis_tvalid) begin
        if (gap > 0) gap--;
        else if (burst_left > 0 || may_send()) begin
          s_axis_tvalid = 1'b1;
          junk = junk_bits ? 25'(rand32()) : '0;
        end
      end
    end
    in_fired = 1'b0;
    if (s_axis_tvalid && burst_left > 0) begin
      s_axis_tdata = {junk, burst_entry};
      s_axis_tlast = 1'b1;
    end else if (s_axis_tvalid) begin
      s_axis_tdata = {junk, entry_mem[in_ptr][38:0]};
      s_axis_tlast = entry_mem[in_ptr][39];
    end else if (junk_bits) begin
      s_axis_tdata = {rand32(), rand32()};
      s_axis_tlast = rand32() % 2 == 1;
    end else begin
      s_axis_tdata = '0;
      s_axis_tlast = 1'b0;
    end

    // output stream back-pressure
    if (stall_mode && cycle % 256 == 0) ready_mode = rand_range(0, 3);
    if (out_stall) m_axis_tready = 1'b0;
    else if (third_low) m_axis_tready = cycle % 3 != 0;
    else if (!stall_mode || ready_mode == 0) m_axis_tready = 1'b1;
    else if (ready_mode == 1) m_axis_tready = rand32() % 4 != 0;
    else if (ready_mode == 2) m_axis_tready = rand32() % 2 == 0;
    else m_axis_tready = rand32() % 8 == 0;
  endtask

  task automatic drive_bus();
    bit active;
    int slot;

    // awready shows the clear's completing edge E two clk edges ahead, which times the resets against it
    if (watched_write >= 0 && write_head == watched_write && write_state == ChanAddress && s_axil_awready &&
        s_axil_wready) begin
      watched_edge = cycle + 2;
      watched_write = -1;
      if (clear_core_offset >= 0) timed_core_reset_cycle = cycle + 1 + clear_core_offset;
      if (clear_bus_offset >= 0) bus_reset_cycle = cycle + clear_bus_offset;
    end
    if (cycle == bus_reset_cycle) begin
      bus_reset_request = bus_reset_length;
      bus_reset_cycle = Never;
    end

    if (bus_reset_request > 0) begin
      bus_reset_left = bus_reset_request;
      bus_reset_request = 0;
    end
    s_axil_aresetn = (bus_reset_left == 0);
    if (bus_reset_left > 0) bus_reset_left--;

    // The master is reset with the interface and forgets what it had in flight. A kept write stays on
    // the bus up to the edge that first samples the reset low, so that it completes there.
    if (!s_axil_aresetn && bus_reset_keep) begin
      bus_reset_keep = 1'b0;
      return;
    end
    if (!s_axil_aresetn) begin
      if (write_state != ChanIdle) begin
        write_lost_q[write_head%QueueSize] = 1'b1;
        write_head++;
        write_state = ChanIdle;
      end
      if (read_state != ChanIdle) begin
        read_lost_q[read_head%QueueSize] = 1'b1;
        read_head++;
        read_state = ChanIdle;
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;

      // In reset only the valids must be low, so the master may leave any address and data on the lines.
      if (abandon_lines) begin
        s_axil_awaddr = abandon_awaddr;
        s_axil_wdata = abandon_wdata;
        s_axil_wstrb = abandon_wstrb;
        s_axil_araddr = abandon_araddr;
        abandon_lines = 1'b0;
      end
      return;
    end
    active = !bus_low[0];

    // write channel
    case (write_state)
      ChanIdle: begin
        s_axil_bready = 1'b0;
        if (active && write_head != write_tail) begin
          slot = write_head % QueueSize;
          s_axil_awaddr = write_addr_q[slot];
          s_axil_wdata = write_data_q[slot];
          s_axil_wstrb = write_strb_q[slot];
          write_lag = write_skew_q[slot];
          write_hold = write_hold_q[slot];
          s_axil_awvalid = write_lag >= 0;
          s_axil_wvalid = write_lag <= 0;
          write_state = ChanAddress;
          write_wait = 0;
        end else begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
      end
      ChanAddress: begin
        if (write_lag != 0) begin
          write_lag = write_lag > 0 ? write_lag - 1 : write_lag + 1;
          s_axil_awvalid = s_axil_awvalid || write_lag == 0;
          s_axil_wvalid = s_axil_wvalid || write_lag == 0;
        end else begin
          write_wait++;
          if (write_wait > 32)
            fail($sformatf("AXI4-Lite write to 0x%02h not accepted in 32 cycles", s_axil_awaddr));
        end
      end
      default: begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = !hold_bready && write_hold == 0 && (!stall_mode || rand32() % 3 != 0);
        if (write_hold > 0) write_hold--;
        write_wait++;
        if (write_wait > 64) fail("AXI4-Lite write response missing after 64 cycles");
      end
    endcase

    // read channel
    case (read_state)
      ChanIdle: begin
        s_axil_rready = 1'b0;
        if (active && read_head != read_tail) begin
          s_axil_araddr = read_addr_q[read_head%QueueSize];
          s_axil_arvalid = 1'b1;
          read_hold = read_hold_q[read_head%QueueSize];
          read_state = ChanAddress;
          read_wait = 0;
        end else begin
          s_axil_arvalid = 1'b0;
        end
      end
      ChanAddress: begin
        read_wait++;
        if (read_wait > 32)
          fail($sformatf("AXI4-Lite read of 0x%02h not accepted in 32 cycles", s_axil_araddr));
      end
      default: begin
        s_axil_arvalid = 1'b0;
        s_axil_rready = !hold_rready && read_hold == 0 && (!stall_mode || rand32() % 3 != 0);
        if (read_hold > 0) read_hold--;
        read_wait++;
        if (read_wait > 64) fail("AXI4-Lite read data missing after 64 cycles");
      end
    endcase
  endtask

  // sample, at each falling clk edge, what the next rising edge will take

  function automatic logic [7:0] keep_of(logic [6:0] bits);
    return 8'((16'h1 << ((int'(bits) + 7) / 8)) - 1);
  endfunction

  task automatic skip_empty();
    while (out_block < block_count && empty_block[out_block]) out_block++;
  endtask

  task automatic check_word();
    logic [71:0] expected;
    logic [7:0] keep;
    int index;
    expected = word_mem[out_ptr];
    keep = keep_of(expected[70:64]);
    index = out_ptr - word_first[out_block];
    if (m_axis_tdata !== expected[63:0] || m_axis_tuser !== expected[70:64] || m_axis_tkeep !== keep ||
        m_axis_tlast !== expected[71]) begin
      mismatches++;
      $display("mismatch at word %0d (meta-block %0d, word %0d of %0d), cycle %0d:", out_ptr, out_block,
               index, word_first[out_block+1] - word_first[out_block], cycle + 1);
      $display("  expected tdata %016h tuser %0d tkeep %02h tlast %0d", expected[63:0], expected[70:64], keep,
               expected[71]);
      $display("  got      tdata %016h tuser %0d tkeep %02h tlast %0d", m_axis_tdata, m_axis_tuser, m_axis_tkeep,
               m_axis_tlast);
      $display("  differing tdata bits %016h", m_axis_tdata ^ expected[63:0]);
      if (edge_mem[out_block] != EdgeNone)
        $display("  CONTEXT_MODE %0d was written at edge %0d, and the first entry taken at edge %0d",
                 trial_value(out_block), trial_write_edge[out_block], trial_entry_edge[out_block]);
    end
    if (expected[71]) begin
      tlast_cycle[out_block] = cycle + 1;
      last_word_edge[out_block] = cycle + 1;
      if (rst_n) status_written++;
      if (verbose) $display("meta-block %0d out at cycle %0d", out_block, cycle + 1);
      out_block++;
      skip_empty();
    end
    out_ptr++;
    if (mismatches >= 4 || (mismatches > 0 && expected[71]))
      fail($sformatf("%0d output words differ, last in meta-block %0d", mismatches,
                     expected[71] ? out_block - 1 : out_block));
  endtask

  task automatic take_entry();
    if (verbose && in_ptr == entry_first[in_block])
      $display("meta-block %0d first entry taken at cycle %0d", in_block, cycle + 1);
    if (in_ptr == entry_first[in_block]) begin
      first_entry_edge[in_block] = cycle + 1;
      if (edge_mem[in_block] != EdgeNone) begin
        trial_entry_edge[in_block] = cycle + 1;
        trial_state = TrialIdle;
        trial_open = 1'b0;
        check_trial(in_block);
      end
    end
    if (in_ptr == entry_first[in_block] + 1) second_entry_edge[in_block] = cycle + 1;
    if (in_ptr == entry_first[in_block] + 2047) cut_edge[in_block] = cycle + 1;
    if (entry_mem[in_ptr][39]) begin
      // busy is known to be low when every earlier meta-block ended 8 cycles or more before
      last_entry_edge[in_block] = cycle + 1;
      idle_start[in_block] = 1'b1;
      for (int j = 0; j < in_block; j++)
        if (!empty_block[j] && last_word_edge[j] + 8 > cycle) idle_start[in_block] = 1'b0;
      errors_expected += int'(error_mem[in_block]);
      in_block++;
    end
    in_ptr++;
  endtask

  // A core reset loses every meta-block whose last word has not been taken, so the bench resends
  // from there.
  task automatic core_reset_seen();
    if (mismatches > 0) fail("output words differ ahead of a core reset");
    resend_base = out_block;
    in_block = out_block;
    in_ptr = entry_first[out_block];
    out_ptr = word_first[out_block];
    for (int j = out_block; j < block_count; j++) first_seen[j] = 1'b0;
    status_written = 0;
    errors_expected = 0;
    gap = 0;
    out_waiting = 1'b0;
    core_resets++;
    core_reset_edge = cycle + 1;
    first_ready_pending = in_ptr < entry_count;
  endtask

  task automatic sample_cycle();
    bit hold;
    logic [79:0] word;

    hold = |core_low;
    if (cycle >= 1 && hold) begin
      if (s_axis_tready) fail("s_axis_tready high while the core is held in reset");
      if (m_axis_tvalid) fail("m_axis_tvalid high while the core is held in reset");
    end

    // output stream
    word = {m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata};
    if (out_waiting) begin
      if (!m_axis_tvalid) fail("m_axis_tvalid dropped while m_axis_tready was low");
      if (word !== out_held) fail("m_axis word changed while m_axis_tready was low");
    end
    if (m_axis_tvalid && !hold) begin
      if (out_ptr >= word_count)
        fail($sformatf("output word beyond the %0d expected: tdata %016h tuser %0d tlast %0d", word_count,
                       m_axis_tdata, m_axis_tuser, m_axis_tlast));
      if (out_ptr == word_first[out_block]) begin
        first_seen[out_block] = 1'b1;
        if (first_offer_cycle[out_block] == Never) first_offer_cycle[out_block] = cycle;
      end
    end
    if (m_axis_tvalid && m_axis_tready) begin
      check_word();
      last_progress = cycle;
    end
    out_waiting = m_axis_tvalid && !m_axis_tready && rst_n;
    out_held = word;

    // input stream
    in_fired = s_axis_tvalid && s_axis_tready;
    if (in_fired && burst_left > 0) begin
      burst_left--;
      errors_expected++;
      burst_edge = cycle + 1;
      // The bench sends these with the encoder idle, so each is counted CountDelay edges after it.
      count_lower.push_back(cycle + 1 + CountDelay);
      count_upper.push_back(cycle + 1 + CountDelay);
      last_progress = cycle;
    end else if (in_fired) begin
      take_entry();
      last_progress = cycle;
    end

    // first input transfer after a core reset
    if (first_ready_pending && !hold && s_axis_tready) begin
      if (s_axis_tvalid) first_access_on_time++;
      else first_access_late++;
      if (verbose)
        $display("first ready cycle after core reset at cycle %0d: tvalid %0d, configuration %0s, writes %0d",
                 cycle, s_axis_tvalid, config_matches(in_block) ? "loaded" : "differs", write_tail - write_head);
      first_ready_pending = 1'b0;
    end

    if (!rst_n && !core_low[0]) core_reset_seen();
    if (rst_n && core_low[0]) core_release_edge = cycle + 1;
    if (!rst_n && clear_run) begin
      zero_first.push_back(cycle + 1);
      zero_last.push_back(cycle + 1);
    end
    core_low = {core_low[1:0], !rst_n};
    for (int i = 7; i > 0; i--) status_history[i] = status_history[i-1];
    status_history[0] = status_written;

    if (!axil_clk) sample_bus();

    // watchdogs
    if (cycle > cycle_limit) fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    if (feeding && (out_ptr < word_count || in_ptr < entry_count) && cycle - last_progress > 100000)
      fail("watchdog: no stream transfer for 100000 cycles");
    if (!feeding || hold) last_progress = cycle;
  endtask

  task automatic complete_write();
    int slot;
    int index;
    logic [31:0] mask;
    slot = write_head % QueueSize;
    write_resp_q[slot] = s_axil_bresp;
    write_done_q[slot] = cycle + 1;
    if (write_head == trial_ticket) begin
      trial_write_edge[trial_block] = write_accept_q[slot];
      check_trial(trial_block);
    end
    index = int'(write_addr_q[slot] >> 2);
    if (verbose)
      $display("write of %08h to 0x%02h accepted at cycle %0d, answered at %0d", write_data_q[slot],
               write_addr_q[slot], write_accept_q[slot], cycle + 1);
    if (write_check_q[slot] && s_axil_bresp != RespOkay)
      fail($sformatf("configuration write to 0x%02h answered %0d", write_addr_q[slot], s_axil_bresp));
    if (s_axil_bresp == RespOkay && write_addr_q[slot][1:0] == 2'b00 && index < 5) begin
      mask = {{8{write_strb_q[slot][3]}}, {8{write_strb_q[slot][2]}}, {8{write_strb_q[slot][1]}},
              {8{write_strb_q[slot][0]}}};
      shadow[index] = ((shadow[index] & ~mask) | (write_data_q[slot] & mask)) & FieldMask[index];
    end
    write_head++;
    write_state = ChanIdle;
  endtask

  task automatic sample_bus();
    bit hold;
    bit quiet;
    hold = |bus_low;
    quiet = hold || !s_axil_aresetn;
    if (clear_run && !hold && write_state == ChanAddress && s_axil_awvalid && s_axil_wvalid && s_axil_awready &&
        s_axil_wready && write_addr_q[write_head%QueueSize] == AddrErrorCount) begin
      clear_edges.push_back(cycle + 1);
      zero_first.push_back(cycle + 1);
      zero_last.push_back(cycle + 3);
    end
    if (cfg_cycle >= 2 && hold &&
        (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail("AXI4-Lite ready or valid high while the interface is held in reset");
    if (!quiet) begin
      if (s_axil_awready != s_axil_wready) fail("awready and wready differ");
      if (s_axil_awready && s_axil_awvalid != s_axil_wvalid)
        fail($sformatf("awready and wready high with awvalid %0d and wvalid %0d", s_axil_awvalid, s_axil_wvalid));
      if (s_axil_awvalid != s_axil_wvalid) split_cycles++;
      if (s_axil_awready && prev_awready) fail("awready high in two cycles in a row");
      if (s_axil_arready && prev_arready) fail("arready high in two cycles in a row");
      if (s_axil_bvalid && write_state != ChanResponse) fail("bvalid without an accepted write");
      if (s_axil_rvalid && read_state != ChanResponse) fail("rvalid without an accepted read");
      if (b_waiting && (!s_axil_bvalid || s_axil_bresp != b_held))
        fail("write response dropped or changed while bready was low");
      if (r_waiting && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_held))
        fail("read data dropped or changed while rready was low");

      if (write_state == ChanAddress) begin
        if (s_axil_awready && s_axil_wready) begin
          write_accept_q[write_head%QueueSize] = cycle + 1;
          write_state = ChanResponse;
          write_wait = 0;
        end
      end else if (write_state == ChanResponse && s_axil_bvalid && s_axil_bready) begin
        complete_write();
      end

      if (read_state == ChanAddress) begin
        if (s_axil_arready) begin
          read_accept_q[read_head%QueueSize] = cycle + 1;
          read_state = ChanResponse;
          read_wait = 0;
        end
      end else if (read_state == ChanResponse && s_axil_rvalid && s_axil_rready) begin
        read_data_q[read_head%QueueSize] = s_axil_rdata;
        read_resp_q[read_head%QueueSize] = s_axil_rresp;
        read_head++;
        read_state = ChanIdle;
      end
      b_waiting = s_axil_bvalid && !s_axil_bready;
      r_waiting = s_axil_rvalid && !s_axil_rready;
      if (b_waiting) b_held_cycles++;
      if (r_waiting) r_held_cycles++;
    end else begin
      b_waiting = 1'b0;
      r_waiting = 1'b0;
    end
    b_held = s_axil_bresp;
    r_held = {s_axil_rresp, s_axil_rdata};
    prev_awready = s_axil_awready && !quiet;
    prev_arready = s_axil_arready && !quiet;

    if (!s_axil_aresetn && !bus_low[0]) begin
      foreach (shadow[i]) shadow[i] = ResetValue[i];
      bus_resets++;
    end
    if (s_axil_aresetn && bus_low[0]) bus_release_cfg_edge = cycle + 1;
    if (!s_axil_aresetn && !bus_low[0]) bus_reset_edge = cycle + 1;
    bus_low = {bus_low[0], !s_axil_aresetn};
  endtask

  // the bench's own clocked process
  initial begin
    wait (loaded);
    forever begin
      @(posedge clk);
      #(drive_delay);
      drive_cycle();
      @(negedge clk);
      sample_cycle();
    end
  end

  // scenario tasks, all of which return just after a rising clk edge

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_axil_edge();
    @(posedge clk);
    while (!axil_clk) @(posedge clk);
  endtask

  task automatic bus_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    int ticket;
    ticket = write_push(address, data, strobe, 1'b0);
    wait (write_head > ticket);
    resp = write_resp_q[ticket%QueueSize];
    if (write_lost_q[ticket%QueueSize]) resp = 2'b11;
    @(posedge clk);
  endtask

  task automatic bus_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] resp);
    int ticket;
    ticket = read_push(address);
    wait (read_head > ticket);
    data = read_data_q[ticket%QueueSize];
    resp = read_resp_q[ticket%QueueSize];
    if (read_lost_q[ticket%QueueSize]) resp = 2'b11;
    @(posedge clk);
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] resp_expected);
    logic [1:0] resp;
    bus_write(address, data, strobe, resp);
    if (resp != resp_expected)
      fail($sformatf("write of %08h to 0x%02h with wstrb %b answered %0d, %0d expected", data, address, strobe,
                     resp, resp_expected));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] value, input logic [1:0] resp_expected);
    logic [31:0] data;
    logic [1:0] resp;
    bus_read(address, data, resp);
    if (resp != resp_expected)
      fail($sformatf("read of 0x%02h answered %0d, %0d expected", address, resp, resp_expected));
    if (resp_expected == RespOkay && data != value)
      fail($sformatf("read of 0x%02h gave %08h, %08h expected", address, data, value));
  endtask

  task automatic check_config_registers();
    for (int r = 0; r < 5; r++) read_expect(8'(4 * r), shadow[r], RespOkay);
  endtask

  task automatic wait_case_done();
    wait (out_ptr >= word_count && in_ptr >= entry_count);
    @(posedge clk);
  endtask

  // starts the case again, once everything of the last pass came out
  task automatic restart_case();
    wait_case_done();
    resend_base = 0;
    in_ptr = 0;
    in_block = 0;
    out_ptr = 0;
    out_block = 0;
    skip_empty();
    foreach (first_seen[i]) first_seen[i] = 1'b0;
  endtask

  task automatic wait_core_reset_done();
    wait (core_reset_request == 0 && core_reset_left == 0);
    wait_cycles(4);
  endtask

  task automatic wait_bus_reset_done();
    wait (bus_reset_request == 0 && bus_reset_left == 0 && s_axil_aresetn);
    wait_cycles(6);
  endtask

  task automatic check_status(input logic [31:0] value, input int lower, input int upper);
    int count;
    count = int'(value[31:16]);
    if (value[15:2] != 0) fail($sformatf("STATUS reads %08h, bits 15:2 set", value));
    if (((count - lower) & 16'hFFFF) > ((upper - lower) & 16'hFFFF))
      fail($sformatf("STATUS counts %0d meta-blocks written, between %0d and %0d expected", count, lower, upper));
  endtask

  // A meta-block over 2,048 entries ends before its tlast, so the STATUS bits are left free around it.
  function automatic bit long_block(int block);
    return entry_first[block+1] - entry_first[block] > 2048;
  endfunction

  // STATUS bits in cycle c as the stream events bound them: 1 or 0 where the value is fixed, 2 where
  // either may be read
  function automatic int busy_bound(longint c);
    bit must_one;
    bit must_zero;
    must_one = 1'b0;
    must_zero = 1'b1;
    for (int j = 0; j < block_count; j++) begin
      if (empty_block[j]) continue;
      if (long_block(j) && first_entry_edge[j] <= c && c < last_word_edge[j] + 8) return 2;
      if (last_entry_edge[j] <= c && c < last_word_edge[j] + 8) must_zero = 1'b0;
      if (idle_start[j] && last_entry_edge[j] + 8 <= c && c < first_offer_cycle[j]) must_one = 1'b1;
    end
    return must_one ? 1 : must_zero ? 0 : 2;
  endfunction

  function automatic int previous_block(int block);
    for (int j = block - 1; j >= 0; j--)
      if (!empty_block[j]) return j;
    return -1;
  endfunction

  // Bounds of the edge at which the encoder takes a meta-block. It takes one meta-block at a time, so not
  // before the one ahead has begun its output, and it takes it before its own first word is offered,
  // before the next meta-block's second entry (two entry buffers), and, when the encoder was idle, by the
  // time busy reads 1.
  function automatic longint take_earliest(int block);
    int previous;
    longint earliest;
    previous = previous_block(block);
    earliest = last_entry_edge[block];
    if (previous >= 0 && first_offer_cycle[previous] > earliest) earliest = first_offer_cycle[previous];
    return earliest;
  endfunction

  function automatic longint take_latest(int block);
    longint latest;
    latest = first_offer_cycle[block];
    if (block + 1 < block_count && !empty_block[block+1] && second_entry_edge[block+1] < latest)
      latest = second_entry_edge[block+1];
    if (idle_start[block] && last_entry_edge[block] + 8 < latest) latest = last_entry_edge[block] + 8;
    return latest;
  endfunction

  function automatic int fill_bound(longint c);
    int latest;
    int previous;
    longint start;
    latest = -1;
    for (int j = 0; j < block_count; j++)
      if (first_entry_edge[j] <= c) latest = j;
    if (latest < 0) return 0;
    if (empty_block[latest] || long_block(latest)) return 2;
    previous = previous_block(latest);

    // The first entry is held outside the fill buffer while the meta-block before waits for the encoder.
    start = first_entry_edge[latest];
    if (previous >= 0 && take_latest(previous) > start) start = take_latest(previous);
    if (start + 2 <= c && c < take_earliest(latest)) return 1;
    if (take_latest(latest) + 8 <= c) return 0;
    return 2;
  endfunction

  function automatic string block_events(int block);
    return $sformatf("meta-block %0d: entries from edge %0d to %0d, first word offered in cycle %0d, last taken at edge %0d",
                     block, first_entry_edge[block], last_entry_edge[block], first_offer_cycle[block],
                     last_word_edge[block]);
  endfunction

  task automatic status_mismatch(string bit_name, int value, int expected, longint c);
    for (int j = 0; j < block_count; j++)
      if (first_entry_edge[j] <= c + 16 && last_word_edge[j] + 16 >= c) $display("  %s", block_events(j));
    fail($sformatf("STATUS %s reads %0d in cycle %0d, %0d expected", bit_name, value, c, expected));
  endtask

  // The read shows STATUS in the cycle before the edge that completes it.
  task automatic check_status_read(input logic [31:0] value, input longint read_edge);
    longint c;
    int busy;
    int fill;
    int lower;
    int upper;
    c = read_edge - 1;
    lower = 0;
    upper = 0;
    for (int j = 0; j < block_count; j++) begin
      if (empty_block[j]) continue;
      if (last_word_edge[j] + 1 <= c) lower++;
      if (last_word_edge[j] <= c) upper++;
    end
    check_status(value, lower, upper);
    busy = busy_bound(c);
    fill = fill_bound(c);
    if (busy != 2) begin
      status_checks[busy]++;
      if (value[0] != busy[0]) status_mismatch("busy", value[0], busy, c);
    end
    if (fill != 2) begin
      status_checks[2+fill]++;
      if (value[1] != fill[0]) status_mismatch("fill", value[1], fill, c);
    end
  endtask

  task automatic status_read(output logic [31:0] data, output longint read_edge);
    int ticket;
    ticket = read_push(AddrStatus);
    wait (read_head > ticket);
    if (read_lost_q[ticket%QueueSize] || read_resp_q[ticket%QueueSize] != RespOkay)
      fail("STATUS read answered an error");
    data = read_data_q[ticket%QueueSize];
    read_edge = read_accept_q[ticket%QueueSize];
    @(posedge clk);
  endtask

  // STATUS read over and over at fixed spacings, which leave the random sequence of the run alone
  task automatic status_poller();
    logic [31:0] data;
    longint read_edge;
    int reads;
    reads = 0;
    while (status_polling) begin
      wait_cycles((reads * 7) % 41);
      if (!status_polling) break;
      status_read(data, read_edge);
      check_status_read(data, read_edge);
      reads++;
    end
    poller_done = 1'b1;
  endtask

  task automatic start_status_poller();
    if (reset_run) fail("the STATUS bits are not tracked across core resets");
    foreach (status_checks[k]) status_checks[k] = 0;
    status_polling = 1'b1;
    poller_done = 1'b0;
    fork
      status_poller();
    join_none
  endtask

  task automatic stop_status_poller();
    string names[4] = '{"busy 0", "busy 1", "fill 0", "fill 1"};
    status_polling = 1'b0;
    wait (poller_done);
    @(posedge clk);
    $display("STATUS bits checked: busy 0 in %0d reads, busy 1 in %0d, fill 0 in %0d, fill 1 in %0d", status_checks[0],
             status_checks[1], status_checks[2], status_checks[3]);
    foreach (status_checks[k])
      if (status_checks[k] == 0) fail({"no STATUS read fell where the bits must read ", names[k]});
  endtask

  // STATUS and ERROR_COUNT once the case has come out
  task automatic check_idle();
    int saturated;
    wait_case_done();
    wait_cycles(64);
    saturated = errors_expected > 16'hFFFF ? 16'hFFFF : errors_expected;
    read_expect(AddrStatus, {16'(status_written), 16'h0000}, RespOkay);
    if (clear_run) count_read("once the case has come out", saturated);
    else read_expect(AddrErrorCount, 32'(saturated), RespOkay);
    check_config_registers();
    $display("idle: STATUS %0d meta-blocks written, ERROR_COUNT %0d", status_written, saturated);
  endtask

  // A write and a read of one register. The read shows the register as it stood before the edge that
  // completes the read, and the write changes it at the edge that completes the write.
  task automatic write_beside_read(input int r, input bit late, input int skew, input int write_hold,
                                   input int read_hold, output bit same_edge);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] expected;
    int write_ticket;
    int read_ticket;
    longint write_accept;
    longint read_accept;
    wait (write_head == write_tail && read_head == read_tail);
    wait_axil_edge();
    if (late) @(posedge clk);
    old_value = shadow[r];
    new_value = (old_value ^ rand32() ^ 32'h1) & FieldMask[r];
    if (new_value == old_value) new_value = old_value ^ 32'h1;
    write_ticket = write_push_timed(8'(4 * r), new_value, 4'hF, 1'b1, skew, write_hold);
    read_ticket = read_push_timed(8'(4 * r), read_hold);
    wait (write_head > write_ticket && read_head > read_ticket);
    @(posedge clk);
    data = read_data_q[read_ticket%QueueSize];
    write_accept = write_accept_q[write_ticket%QueueSize];
    read_accept = read_accept_q[read_ticket%QueueSize];
    if (read_resp_q[read_ticket%QueueSize] != RespOkay) fail("read beside a write answered an error");
    expected = read_accept <= write_accept ? old_value : new_value;
    same_edge = read_accept == write_accept;
    if (data != expected)
      fail($sformatf("read of 0x%02h completed at edge %0d gave %08h, %08h expected with the write of %08h at edge %0d",
                     4 * r, read_accept, data, expected, new_value, write_accept));
    if (verbose)
      $display("write of 0x%02h with skew %0d completed at edge %0d, read at %0d", 4 * r, skew, write_accept,
               read_accept);
    read_expect(8'(4 * r), new_value, RespOkay);
  endtask

  // register access rules

  task automatic check_register_access();
    logic [31:0] pattern;
    logic [31:0] base;
    logic [31:0] mask;
    logic [31:0] data;
    logic [1:0] resp;
    logic [7:0] bad_addresses[14] = '{
      8'h1C, 8'h20, 8'h24, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h05, 8'h0A, 8'h0F, 8'h15, 8'h1A
    };
    int same_cycle;
    bit same_edge;
    int ticket;
    int skews[10] = '{1, -1, 3, -3, 6, -6, 2, -2, 5, -4};

    // reset values and unused bits
    for (int r = 0; r < 7; r++) read_expect(8'(4 * r), ResetValue[r], RespOkay);
    for (int r = 0; r < 5; r++) begin
      write_expect(8'(4 * r), 32'hFFFF_FFFF, 4'hF, RespOkay);
      read_expect(8'(4 * r), FieldMask[r], RespOkay);
      write_expect(8'(4 * r), 32'h0, 4'hF, RespOkay);
      read_expect(8'(4 * r), 32'h0, RespOkay);
    end

    // byte strobes
    for (int r = 0; r < 5; r++) begin
      for (int strobe = 0; strobe < 16; strobe++) begin
        base = rand32() & FieldMask[r];
        pattern = rand32();
        mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        write_expect(8'(4 * r), base, 4'hF, RespOkay);
        write_expect(8'(4 * r), pattern, 4'(strobe), RespOkay);
        read_expect(8'(4 * r), ((base & ~mask) | (pattern & mask)) & FieldMask[r], RespOkay);
      end
    end

    // unmapped and unaligned addresses change nothing
    for (int r = 0; r < 5; r++) write_expect(8'(4 * r), rand32(), 4'hF, RespOkay);
    foreach (bad_addresses[i]) begin
      write_expect(bad_addresses[i], 32'hFFFF_FFFF, 4'hF, RespSlvErr);
      read_expect(bad_addresses[i], 32'h0, RespSlvErr);
    end
    check_config_registers();
    // The count is zero here, so the write to ERROR_COUNT, which clears it, leaves it as it reads.
    write_expect(AddrStatus, 32'hFFFF_FFFF, 4'hF, RespOkay);
    write_expect(AddrErrorCount, 32'hFFFF_FFFF, 4'hF, RespOkay);
    read_expect(AddrStatus, 32'h0, RespOkay);
    read_expect(AddrErrorCount, 32'h0, RespOkay);
    check_config_registers();

    // write and read of one register presented together
    same_cycle = 0;
    for (int trial = 0; trial < 10; trial++) begin
      write_beside_read(trial % 5, trial >= 5, 0, 0, 0, same_edge);
      if (same_edge) same_cycle++;
    end
    if (same_cycle == 0)
      $display("note: the block never accepted a write and a read of one register in the same cycle");
    else $display("write and read of one register accepted together %0d times of 10", same_cycle);

    // write address and data apart, in both orders, with bready and rready held low
    split_cycles = 0;
    b_held_cycles = 0;
    r_held_cycles = 0;
    foreach (skews[trial]) write_beside_read(trial % 5, trial % 2, skews[trial], 2 + trial % 5, 3 * (trial % 3), same_edge);
    $display("address and data apart: %0d cycles with one of them, bvalid held %0d cycles, rvalid held %0d cycles",
             split_cycles, b_held_cycles, r_held_cycles);
    if (split_cycles == 0 || b_held_cycles == 0 || r_held_cycles == 0)
      fail("the split write or the held responses did not take place");
    for (int trial = 0; trial < 2; trial++) begin
      ticket = write_push_timed(trial == 0 ? 8'h1C : 8'h05, 32'hFFFF_FFFF, 4'hF, 1'b0, trial == 0 ? 4 : -4, 3);
      wait (write_head > ticket);
      @(posedge clk);
      if (write_resp_q[ticket%QueueSize] != RespSlvErr)
        fail($sformatf("split write to 0x%02h answered %0d", write_addr_q[ticket%QueueSize],
                       write_resp_q[ticket%QueueSize]));
    end
    check_config_registers();
  endtask

  // runs

  // largest interval between the last words of consecutive meta-blocks
  task automatic worst_interval(output longint worst);
    longint interval;
    if (block_count < 2) fail("the throughput runs need two meta-blocks or more");
    worst = 0;
    for (int j = 1; j < block_count; j++) begin
      interval = tlast_cycle[j] - tlast_cycle[j-1];
      $display("meta-block %0d ended %0d cycles after meta-block %0d", j, interval, j - 1);
      if (interval > worst) worst = interval;
    end
  endtask

  task automatic run_workload();
    longint worst;
    feeding = 1'b1;
    check_idle();
    worst_interval(worst);
    $display("FIGURE metablock_cycles %0d", worst);
    if (worst > CycleGoal) fail($sformatf("%0d cycles between meta-blocks, over %0d", worst, CycleGoal));
  endtask

  // m_axis_tready low in every third cycle. The bound stays the requirement's, since the cycle budget
  // holds under it even with the header and data phases slowed to the output's two-thirds rate.
  task automatic run_backpressure();
    longint worst;
    third_low = 1'b1;
    feeding = 1'b1;
    start_status_poller();
    check_idle();
    stop_status_poller();
    worst_interval(worst);
    $display("FIGURE metablock_cycles_backpressure %0d", worst);
    if (worst > CycleGoal)
      fail($sformatf("%0d cycles between meta-blocks with m_axis_tready low every third cycle, over %0d", worst,
                     CycleGoal));
  endtask

  task automatic run_stalls();
    logic [31:0] data;
    logic [1:0] resp;
    int lower;
    int upper;
    int reads;
    feeding = 1'b1;
    reads = 0;
    start_status_poller();
    while (out_ptr < word_count) begin
      wait_cycles(rand_range(50, 1500));
      if (rand32() % 2 == 0) begin
        lower = status_history[7];
        bus_read(AddrStatus, data, resp);
        upper = in_block;
        if (resp != RespOkay) fail("STATUS read answered an error");
        check_status(data, lower, upper);
      end else begin
        int r;
        logic [31:0] old_value;
        r = rand_range(0, 4);
        old_value = shadow[r];
        bus_read(8'(4 * r), data, resp);
        if (resp != RespOkay || (data != old_value && data != shadow[r]))
          fail($sformatf("read of 0x%02h during traffic gave %08h, %08h expected", 4 * r, data, shadow[r]));
      end
      reads++;
    end
    $display("%0d register reads during traffic", reads);
    check_idle();
    stop_status_poller();
  endtask

  task automatic run_plain();
    feeding = 1'b1;
    check_idle();
  endtask

  // The first meta-block goes in with no register written, so that the map is at its reset value.
  task automatic run_uniform_map();
    bit ones;
    if (!config_matches(0)) fail("the first meta-block of the case does not use the reset values");
    ones = 1'b0;
    for (int j = 0; j < block_count; j++)
      if (block_config(j, 2) == '1 && block_config(j, 3) == '1) ones = 1'b1;
    if (!ones) fail("the case has no meta-block with the context map all ones");
    run_plain();
  endtask

  task automatic run_malformed();
    logic [31:0] data;
    logic [1:0] resp;
    int lower;
    int upper;
    int lone;
    feeding = 1'b1;
    for (int j = 0; j < block_count; j++) begin
      wait (out_block > j && in_block > j);
      @(posedge clk);
      lower = 0;
      for (int k = 0; k <= j; k++) lower += int'(error_mem[k]);
      upper = errors_expected;
      if (in_block < block_count && in_ptr > entry_first[in_block]) upper += int'(error_mem[in_block]);
      bus_read(AddrErrorCount, data, resp);
      if (resp != RespOkay || int'(data) < lower || int'(data) > upper)
        fail($sformatf("ERROR_COUNT reads %0d after meta-block %0d, %0d to %0d expected", data, j, lower, upper));
    end
    check_idle();

    // saturation, with the case's meta-block that leaves no entries sent over and over
    lone = -1;
    for (int j = 0; j < block_count; j++)
      if (empty_block[j]) lone = j;
    if (lone < 0) fail("the case has no meta-block that leaves no entries");
    burst_entry = entry_mem[entry_first[lone]][38:0];
    if (errors_expected >= 16'hFFFE) fail("ERROR_COUNT is too high before the saturation check");
    send_burst(16'hFFFE - errors_expected);
    read_expect(AddrErrorCount, 32'h0000_FFFE, RespOkay);
    send_burst(1);
    read_expect(AddrErrorCount, 32'h0000_FFFF, RespOkay);
    send_burst(5);
    read_expect(AddrErrorCount, 32'h0000_FFFF, RespOkay);
    check_idle();
  endtask

  task automatic send_burst(int count);
    longint start;
    start = cycle;
    burst_left = count;
    wait (burst_left == 0);
    wait_cycles(64);
    $display("%0d meta-blocks with no entries taken in %0d cycles", count, cycle - start - 64);
  endtask

  task automatic run_modes();
    int trials;
    check_register_access();
    scribble = 1'b1;
    feeding = 1'b1;
    start_status_poller();
    check_idle();
    stop_status_poller();
    trials = 0;
    foreach (edge_mem[j])
      if (j < block_count && edge_mem[j] != EdgeNone) trials++;
    $display("%0d CONTEXT_MODE writes placed at a first entry, %0d in the case", trials_done, trials);
    if (trials == 0 || trials_done != trials) fail("the case's writes at a first entry did not all take place");
  endtask

  // background register traffic, for the core reset run
  bit traffic_on = 1'b0;

  task automatic bus_traffic();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0] resp;
    int r;
    while (traffic_on) begin
      r = rand_range(0, 6);
      if (r < 5 && rand32() % 3 == 0 && write_head == write_tail && !config_writing) begin
        bus_write(8'(4 * r), shadow[r], 4'hF, resp);
        if (resp != RespOkay) fail("register write during a core reset answered an error");
      end else begin
        old_value = r < 5 ? shadow[r] : 32'h0;
        bus_read(8'(4 * r), data, resp);
        if (resp != RespOkay) fail($sformatf("read of 0x%02h during core resets answered an error", 4 * r));
        if (r < 5 && data != old_value && data != shadow[r])
          fail($sformatf("register 0x%02h reads %08h across a core reset, %08h expected", 4 * r, data, shadow[r]));
        if (r == 5 && data[15:2] != 0) fail($sformatf("STATUS reads %08h, bits 15:2 set", data));
      end
    end
  endtask

  task automatic ensure_traffic();
    if (out_ptr >= word_count && in_ptr >= entry_count) restart_case();
  endtask

  task automatic core_reset(int length);
    core_reset_request = length;
    wait_core_reset_done();
    $display("core reset of %0d cycles seen at cycle %0d, resending from meta-block %0d", length,
             core_reset_edge, resend_base);
  endtask

  task automatic run_reset_core();
    int waited;
    int write_ticket;
    int read_ticket;
    logic [31:0] value;
    longint accept;

    feeding = 1'b1;
    traffic_on = 1'b1;
    fork
      bus_traffic();
    join_none

    // in the middle of filling, with register traffic through the reset
    waited = 0;
    while (!(in_block > out_block && in_ptr > entry_first[in_block] + 2) && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(rand_range(1, 50));
    core_reset(rand_range(64, 80));

    // output words waiting for m_axis_tready
    ensure_traffic();
    waited = 0;
    while (!(out_block < block_count && first_seen[out_block]) && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    out_stall = 1'b1;
    wait_cycles(12);
    core_reset(4);
    out_stall = 1'b0;

    // in the middle of encoding
    ensure_traffic();
    waited = 0;
    while (!(in_block > out_block && out_block < block_count && !first_seen[out_block]) && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(rand_range(200, 3000));
    core_reset(rand_range(4, 8));
    traffic_on = 1'b0;
    wait (write_head == write_tail && read_head == read_tail);

    // rst_n asserted at each clk offset of a write and a read, both phases of the AXI4-Lite clock
    for (int offset = 0; offset < 8; offset++) begin
      ensure_traffic();
      wait_cycles(rand_range(100, 1500));
      feed_pause = 1'b1;
      wait (write_head == write_tail && read_head == read_tail && !config_writing);
      wait_axil_edge();
      value = rand32();
      write_ticket = write_push(AddrContextMapHi, value, 4'hF, 1'b1);
      read_ticket = read_push(AddrStatus);
      repeat (offset) @(posedge clk);
      core_reset_request = 4;
      wait (write_head > write_ticket && read_head > read_ticket);
      wait_core_reset_done();
      accept = read_accept_q[read_ticket%QueueSize];
      if (read_resp_q[read_ticket%QueueSize] != RespOkay) fail("STATUS read across a core reset answered an error");
      if (accept >= core_reset_edge + 3 && accept <= core_reset_edge + 4 &&
          read_data_q[read_ticket%QueueSize] != 0)
        fail($sformatf("STATUS read in a core reset gave %08h", read_data_q[read_ticket%QueueSize]));
      read_expect(AddrContextMapHi, value, RespOkay);
      feed_pause = 1'b0;
      $display("rst_n at offset %0d of a transfer: read accepted %0d cycles after the reset edge", offset,
               accept - core_reset_edge);
    end

    check_idle();
    $display("%0d core resets: input transfer in the first ready cycle after %0d, later after %0d", core_resets,
             first_access_on_time, first_access_late);
    if (first_access_on_time == 0) fail("no input transfer took place in the first ready cycle after a core reset");
  endtask

  // picks a meta-block whose configuration differs from the reset values
  function automatic int snapshot_target(int first, int min_entries);
    for (int j = first; j < block_count - 1; j++) begin
      if (entry_first[j+1] - entry_first[j] < min_entries || empty_block[j]) continue;
      for (int r = 0; r < 5; r++)
        if (block_config(j, r) != ResetValue[r]) return j;
    end
    return first < block_count - 1 ? first : block_count - 1;
  endfunction

  task automatic bus_reset_at(int target, bit mid_fill, int length, bit pending);
    int write_ticket;
    int read_ticket;
    logic [31:0] value;
    longint release_edge;

    hold_block = target + 1;
    if (mid_fill) begin
      wait (in_block > target ||
            in_ptr >= entry_first[target] + 1 + (entry_first[target+1] - entry_first[target]) / 3);
      if (in_block > target) $display("note: meta-block %0d was filled before the AXI4-Lite reset", target);
    end else begin
      wait (out_block >= target && in_block > target);
      wait_cycles(rand_range(20, 400));
      if (out_block > target) $display("note: meta-block %0d was out before the AXI4-Lite reset", target);
    end

    // responses left waiting across the reset
    if (pending) begin
      hold_bready = 1'b1;
      hold_rready = 1'b1;
      void'(write_push(AddrContextMode, 32'h3, 4'hF, 1'b0));
      void'(read_push(AddrLitSwitchCost));
      wait (write_state == ChanResponse && read_state == ChanResponse);
      wait_cycles(8);
    end
    wait_axil_edge();
    bus_reset_request = length;
    wait (!s_axil_aresetn);
    hold_bready = 1'b0;
    hold_rready = 1'b0;

    // first access after the reset, queued while it is held
    value = rand32() & FieldMask[1];
    write_ticket = write_push(AddrCmdSwitchCost, value, 4'hF, 1'b1);
    read_ticket = read_push(AddrLitSwitchCost);
    wait (write_head > write_ticket && read_head > read_ticket);
    @(posedge clk);
    release_edge = bus_release_cfg_edge;
    if (read_resp_q[read_ticket%QueueSize] != RespOkay || read_data_q[read_ticket%QueueSize] != ResetValue[0])
      fail($sformatf("first read after the AXI4-Lite reset gave %08h, %08h expected",
                     read_data_q[read_ticket%QueueSize], ResetValue[0]));
    $display("AXI4-Lite reset of %0d cycles in meta-block %0d: first write accepted %0d and read %0d clk cycles after release",
             length, target, write_accept_q[write_ticket%QueueSize] - release_edge,
             read_accept_q[read_ticket%QueueSize] - release_edge);
    read_expect(AddrCmdSwitchCost, value, RespOkay);
    for (int r = 2; r < 5; r++) read_expect(8'(4 * r), ResetValue[r], RespOkay);
    hold_block = -1;
  endtask

  task automatic run_reset_bus();
    int target;
    feeding = 1'b1;
    target = snapshot_target(1, 0);
    bus_reset_at(target, 1'b0, 3, 1'b1);
    if (target + 2 < block_count - 1) bus_reset_at(snapshot_target(target + 2, 200), 1'b1, rand_range(3, 8), 1'b0);
    check_idle();
    $display("%0d AXI4-Lite resets", bus_resets);
  endtask

  task automatic run_reset_both();
    feeding = 1'b1;
    for (int alignment = 0; alignment < 3; alignment++) begin
      ensure_traffic();
      wait_cycles(rand_range(300, 3000));
      feed_pause = 1'b1;
      wait_axil_edge();
      if (alignment == 0) begin
        bus_reset_request = 3;
        core_reset_request = 4;
      end else if (alignment == 1) begin
        bus_reset_request = 3;
        @(posedge clk);
        core_reset_request = 4;
      end else begin
        core_reset_request = 4;
        repeat (3) @(posedge clk);
        bus_reset_request = 3;
      end
      wait_core_reset_done();
      wait_bus_reset_done();
      for (int r = 0; r < 7; r++) read_expect(8'(4 * r), ResetValue[r], RespOkay);
      $display("both resets, alignment %0d, resending from meta-block %0d", alignment, resend_base);
      feed_pause = 1'b0;
    end
    check_idle();
  endtask

  // A write to LIT_SWITCH_COST and a read, both accepted at one edge, which the master drops when it goes
  // into reset in the next cycle, so that the first edge that samples s_axil_aresetn low sees awready,
  // wready and arready high with every valid low. The lines then show another address and data. With
  // send_block set, the held meta-block's first entry is accepted at that edge.
  task automatic abandon_at_reset(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input bit send_block, output int count_before, output int count_after);
    int write_ticket;
    int read_ticket;
    longint reset_edge;
    logic [31:0] value;
    logic [1:0] resp;
    wait (write_head == write_tail && read_head == read_tail && !config_writing);
    wait_cycles(8);
    if (hold_block >= 0 && !config_matches(hold_block))
      fail($sformatf("meta-block %0d is held with registers other than its own", hold_block));
    bus_read(AddrErrorCount, value, resp);
    if (resp != RespOkay) fail("ERROR_COUNT read ahead of the AXI4-Lite reset answered an error");
    count_before = int'(value);

    wait_axil_edge();
    abandon_awaddr = address;
    abandon_wdata = data;
    abandon_wstrb = strobe;
    abandon_araddr = AddrErrorCount;
    abandon_lines = 1'b1;
    watched_edge = Never;
    clear_bus_offset = 0;
    bus_reset_keep = 1'b0;
    write_ticket = write_push(AddrLitSwitchCost, 32'h0000_0040, 4'hF, 1'b0);
    read_ticket = read_push(AddrContextMode);
    watched_write = write_ticket;

    // awready shows the edge two clk edges ahead, at which the reset is first sampled
    wait (watched_edge != Never);
    reset_edge = watched_edge;
    if (!s_axil_arready) fail("the read was not accepted at the edge that accepted the write");
    if (send_block) release_edge = reset_edge;
    wait (write_head > write_ticket && read_head > read_ticket);
    @(posedge clk);
    clear_bus_offset = -1;
    if (!write_lost_q[write_ticket%QueueSize] || !read_lost_q[read_ticket%QueueSize])
      fail("a transfer dropped at the AXI4-Lite reset was answered");
    wait_bus_reset_done();
    if (bus_reset_edge != reset_edge)
      fail($sformatf("s_axil_aresetn first sampled low at edge %0d, %0d planned with awready high there",
                     bus_reset_edge, reset_edge));
    if (send_block) begin
      if (first_entry_edge[hold_block] != reset_edge)
        fail($sformatf("first entry of meta-block %0d taken at edge %0d, %0d planned", hold_block,
                       first_entry_edge[hold_block], reset_edge));
      hold_block = -1;
      release_edge = Never;
    end

    // no response to the dropped read may follow, which sample_bus checks in every cycle
    bus_read(AddrErrorCount, value, resp);
    if (resp != RespOkay) fail("ERROR_COUNT read after the AXI4-Lite reset answered an error");
    count_after = int'(value);
    $display("write dropped at the AXI4-Lite reset edge %0d with 0x%02h on awaddr: ERROR_COUNT %0d before, %0d after",
             reset_edge, address, count_before, count_after);
  endtask

  // A miss in the first part is reported at the end, so that one run shows both parts.
  task automatic run_reset_abandon();
    int count_before;
    int count_after;
    bit missed;
    if (block_count != 2 || !empty_block[0] || error_mem[0] != 1 || empty_block[1] ||
        block_config(1, 4) == ResetValue[4])
      fail("the case must hold a lone command A, then a meta-block with CONTEXT_MODE apart from its reset value");
    hold_block = 1;
    feeding = 1'b1;
    wait (in_block > 0);
    wait_cycles(64);
    read_expect(AddrErrorCount, 32'h1, RespOkay);

    // ERROR_COUNT on the address lines
    abandon_at_reset(AddrErrorCount, 32'h0000_0040, 4'hF, 1'b0, count_before, count_after);
    missed = count_after != count_before;
    if (missed)
      $display("ERROR_COUNT reads %0d after a write dropped at the reset edge, %0d expected", count_after, count_before);
    while (write_head != write_tail || config_writing || !config_matches(1)) @(posedge clk);
    check_config_registers();

    // CONTEXT_MODE = 0 on the lines, with the held meta-block's first entry at the same edge
    abandon_at_reset(AddrContextMode, 32'h0, 4'hF, 1'b1, count_before, count_after);
    if (count_after != count_before)
      fail($sformatf("ERROR_COUNT reads %0d after the AXI4-Lite reset, %0d before it", count_after, count_before));
    wait_case_done();
    if (missed) fail("a write dropped at the first edge of an AXI4-Lite reset changed ERROR_COUNT");
    check_idle();
  endtask

  // ERROR_COUNT clears

  function automatic bit encoder_idle(int block, longint closing);
    for (int k = 0; k < block; k++) begin
      if (empty_block[k] && last_entry_edge[k] + 8 > closing) return 1'b0;
      if (!empty_block[k] && (last_word_edge[k] == Never || last_word_edge[k] + 8 > closing)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Edges between which a malformed meta-block of the case is counted. One that closes with the encoder
  // idle is counted CountDelay edges after closing. One that waits is taken after it closes and after
  // the meta-block ahead offers its first word, and before its own first word or the next one's second
  // entry, then counted at the edge after. Never stands for an edge not yet bounded.
  task automatic error_edges(input int block, output longint lower, output longint upper);
    longint closing;
    longint taken_lower;
    longint taken_upper;
    int previous;
    lower = Never;
    upper = Never;
    closing = long_block(block) ? cut_edge[block] : last_entry_edge[block];
    if (closing == Never) return;
    if (encoder_idle(block, closing)) begin
      lower = closing + CountDelay;
      upper = closing + CountDelay;
      return;
    end
    taken_lower = closing + 1;
    previous = previous_block(block);
    if (previous >= 0 && first_offer_cycle[previous] != Never && first_offer_cycle[previous] > taken_lower)
      taken_lower = first_offer_cycle[previous];
    taken_upper = empty_block[block] ? Never : first_offer_cycle[block];
    if (block + 1 < block_count && !empty_block[block+1] && second_entry_edge[block+1] < taken_upper)
      taken_upper = second_entry_edge[block+1];
    lower = taken_lower + 1;
    if (taken_upper != Never) upper = taken_upper + 1;
  endtask

  // The count that a read completing at the given edge returns: the meta-blocks counted after the last
  // edge at which the count was held at zero and before the read's edge, saturated
  task automatic count_bounds(input longint read_edge, output int lower, output int upper);
    longint zero_edge;
    longint low;
    longint high;
    zero_edge = -1;
    foreach (zero_first[i])
      if (zero_first[i] < read_edge && zero_last[i] > zero_edge) zero_edge = zero_last[i];
    lower = 0;
    upper = 0;
    foreach (count_lower[i]) begin
      if (count_lower[i] > zero_edge && count_upper[i] < read_edge) lower++;
      if (count_upper[i] > zero_edge && count_lower[i] < read_edge) upper++;
    end
    if (case_counts) begin
      for (int j = 0; j < block_count; j++) begin
        if (error_mem[j] != 1) continue;
        error_edges(j, low, high);
        if (low > zero_edge && high < read_edge) lower++;
        if (high > zero_edge && low < read_edge) upper++;
      end
    end
    if (lower > 16'hFFFF) lower = 16'hFFFF;
    if (upper > 16'hFFFF) upper = 16'hFFFF;
  endtask

  task automatic check_count(input logic [31:0] data, input longint read_edge, input string what);
    int lower;
    int upper;
    count_bounds(read_edge, lower, upper);
    if (data[31:16] != 0 || int'(data) < lower || int'(data) > upper) begin
      foreach (clear_edges[i]) $display("  ERROR_COUNT clear completed at edge %0d", clear_edges[i]);
      if (lower == upper)
        fail($sformatf("ERROR_COUNT read %s completed at edge %0d gave %0d, %0d expected", what, read_edge, data,
                       lower));
      fail($sformatf("ERROR_COUNT read %s completed at edge %0d gave %0d, %0d to %0d expected", what, read_edge,
                     data, lower, upper));
    end
    if (verbose) $display("ERROR_COUNT read %s at edge %0d: %0d", what, read_edge, data);
  endtask

  task automatic count_read(input string what, output int value);
    int ticket;
    ticket = read_push(AddrErrorCount);
    wait (read_head > ticket);
    if (read_lost_q[ticket%QueueSize] || read_resp_q[ticket%QueueSize] != RespOkay)
      fail($sformatf("ERROR_COUNT read %s answered an error", what));
    value = int'(read_data_q[ticket%QueueSize]);
    check_count(read_data_q[ticket%QueueSize], read_accept_q[ticket%QueueSize], what);
    @(posedge clk);
  endtask

  task automatic count_expect(input string what, input int expected);
    int value;
    count_read(what, value);
    if (value != expected) fail($sformatf("ERROR_COUNT reads %0d %s, %0d expected", value, what, expected));
  endtask

  task automatic clear_expect(input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] resp;
    bus_write(AddrErrorCount, data, strobe, resp);
    if (resp != RespOkay)
      fail($sformatf("write of %08h to ERROR_COUNT with wstrb %b answered %0d", data, strobe, resp));
  endtask

  // malformed meta-blocks of one command A, which leave no entries, sent with the encoder idle
  task automatic send_lone(int count);
    burst_left = count;
    wait (burst_left == 0);
    wait_cycles(64);
  endtask

  task automatic wait_bus_quiet();
    wait (write_head == write_tail && read_head == read_tail && burst_left == 0);
    wait_cycles(8);
  endtask

  // an AXI4-Lite edge at least the given number of clk cycles ahead (AXI4-Lite edges are the odd ones)
  function automatic longint axil_cycle_ahead(int ahead);
    longint target;
    target = cycle + ahead;
    if (target % 2 == 0) target++;
    return target;
  endfunction

  // clk edges from the cycle in which awvalid and wvalid, or arvalid, rise to the completing edge, with
  // the interface idle; the planned runs fail where a transfer does not complete as measured here
  task automatic measure_latency();
    longint start;
    wait_bus_quiet();
    start = axil_cycle_ahead(6);
    timed_write_addr = AddrStatus;
    timed_write_data = 32'h0;
    timed_write_strobe = 4'hF;
    timed_read_addr = AddrStatus;
    timed_write_cycle = start;
    timed_read_cycle = start;
    wait (cycle > start);
    wait (write_head > timed_write_ticket && read_head > timed_read_ticket);
    @(posedge clk);
    write_latency = int'(write_accept_q[timed_write_ticket%QueueSize] - start);
    read_latency = int'(read_accept_q[timed_read_ticket%QueueSize] - start);
    timed_write_cycle = Never;
    timed_read_cycle = Never;
    $display("idle interface: write completes %0d clk edges and read %0d after valid rises", write_latency,
             read_latency);
    if (write_latency % 2 != 0 || read_latency % 2 != 0 || write_latency < 2 || read_latency < 2)
      fail("AXI4-Lite transfers complete off the AXI4-Lite edges");
  endtask

  // A clear planned to complete at edge E, with a lone malformed meta-block counted at E + count_offset
  // and a read completing at E + read_offset. The bench fails unless all three fall as planned.
  task automatic planned_clear(input int count_offset, input int read_offset, output longint clear_edge,
                               output int value);
    longint start;
    longint read_edge;
    wait_bus_quiet();
    if (read_offset % 2 != 0) fail("reads complete at every second clk edge");
    start = axil_cycle_ahead(12);
    clear_edge = start + write_latency;
    timed_write_addr = AddrErrorCount;
    timed_write_data = rand32();
    timed_write_strobe = 4'(rand32());
    timed_read_addr = AddrErrorCount;
    timed_write_cycle = start;
    timed_read_cycle = clear_edge + read_offset - read_latency;
    timed_entry_edge = clear_edge + count_offset - CountDelay;
    wait (cycle > start && cycle > timed_read_cycle && cycle > timed_entry_edge);
    wait (write_head > timed_write_ticket && read_head > timed_read_ticket && burst_left == 0);
    @(posedge clk);
    read_edge = read_accept_q[timed_read_ticket%QueueSize];
    if (write_accept_q[timed_write_ticket%QueueSize] != clear_edge || read_edge != clear_edge + read_offset ||
        burst_edge != timed_entry_edge)
      fail($sformatf("planned clear at edge %0d, read at %0d and entry at %0d took place at %0d, %0d and %0d",
                     clear_edge, clear_edge + read_offset, timed_entry_edge,
                     write_accept_q[timed_write_ticket%QueueSize], read_edge, burst_edge));
    if (write_resp_q[timed_write_ticket%QueueSize] != RespOkay)
      fail($sformatf("write of %08h to ERROR_COUNT with wstrb %b answered %0d", timed_write_data,
                     timed_write_strobe, write_resp_q[timed_write_ticket%QueueSize]));
    if (read_resp_q[timed_read_ticket%QueueSize] != RespOkay) fail("ERROR_COUNT read answered an error");
    value = int'(read_data_q[timed_read_ticket%QueueSize]);
    check_count(read_data_q[timed_read_ticket%QueueSize], read_edge,
                $sformatf("at E + %0d with a count at E %s %0d", read_offset, count_offset < 0 ? "-" : "+",
                          count_offset < 0 ? -count_offset : count_offset));
    timed_write_cycle = Never;
    timed_read_cycle = Never;
    timed_entry_edge = Never;
    wait_cycles(64);
  endtask

  task automatic lone_source();
    int lone;
    lone = -1;
    for (int j = 0; j < block_count; j++)
      if (empty_block[j] && error_mem[j] == 1) lone = j;
    if (lone < 0) fail("the case has no malformed meta-block that leaves no entries");
    burst_entry = entry_mem[entry_first[lone]][38:0];
  endtask

  // two malformed meta-blocks after a clear or reset, read back as 1 and then 2
  task automatic count_again(input string what);
    count_expect({"after ", what}, 0);
    send_lone(1);
    count_expect({"after ", what, " and one malformed meta-block"}, 1);
    send_lone(1);
    count_expect({"after ", what, " and two malformed meta-blocks"}, 2);
  endtask

  task automatic check_quiet_end();
    read_expect(AddrStatus, 32'h0, RespOkay);
    check_config_registers();
  endtask

  // clears with every wstrb value and random data, then one from saturation
  task automatic run_clear();
    logic [31:0] data;
    int count;
    lone_source();
    count = 0;
    for (int strobe = 0; strobe < 16; strobe++) begin
      send_lone(1 + strobe % 3);
      count += 1 + strobe % 3;
      count_expect("before a clear", count);
      data = strobe == 0 ? 32'h0 : strobe == 15 ? 32'hFFFF_FFFF : rand32();
      clear_expect(data, 4'(strobe));
      count_expect($sformatf("after a clear with wstrb %b and data %08h", 4'(strobe), data), 0);
      send_lone(1);
      count_expect("after a clear and one malformed meta-block", 1);
      count = 1;
      if (strobe % 4 == 3) begin
        send_lone(1);
        count_expect("after a clear and two malformed meta-blocks", 2);
        count = 2;
      end
      check_config_registers();
    end
    read_expect(AddrStatus, 32'h0, RespOkay);

    send_lone(16'hFFFF - count);
    count_expect("at saturation", 16'hFFFF);
    send_lone(3);
    count_expect("held at saturation", 16'hFFFF);
    clear_expect(rand32(), 4'(rand32()));
    count_again("a clear from saturation");
    check_quiet_end();
    $display("ERROR_COUNT cleared with every wstrb value and from saturation");
  endtask

  // clears and reads at random times while the malformed case is encoded
  task automatic run_clear_traffic();
    int value;
    int lower;
    int upper;
    int clears;
    int wiped;
    int counted_after;
    longint low;
    longint high;
    longint next_clear;
    case_counts = 1'b1;
    feeding = 1'b1;
    clears = 0;
    while (out_ptr < word_count || in_ptr < entry_count) begin
      wait_cycles(rand_range(300, 9000));
      if (rand32() % 3 != 0) begin
        clear_expect(rand32(), 4'(rand32()));
        clears++;
      end
      count_read("during traffic", value);
    end
    check_idle();

    // how many clears met a count that was certainly there, and were followed by certain counts
    wiped = 0;
    counted_after = 0;
    foreach (clear_edges[i]) begin
      count_bounds(clear_edges[i], lower, upper);
      if (lower > 0) wiped++;
      next_clear = i + 1 < clear_edges.size() ? clear_edges[i+1] : Never;
      for (int j = 0; j < block_count; j++) begin
        if (error_mem[j] != 1) continue;
        error_edges(j, low, high);
        if (low >= clear_edges[i] + 3 && high < next_clear) begin
          counted_after++;
          break;
        end
      end
    end
    $display("%0d clears in traffic: %0d met a count certainly made, %0d were followed by a certain count", clears,
             wiped, counted_after);
    if (clears != clear_edges.size() || wiped == 0 || counted_after == 0)
      fail("the clears in traffic did not meet counts on both sides");
  endtask

  // a count at each edge from E - 3 to E + 3, with a read that completes at E
  task automatic run_clear_edges();
    longint clear_edge;
    int value;
    int base;
    int beside;
    lone_source();
    measure_latency();
    for (int offset = -3; offset <= 3; offset++) begin
      send_lone(2 + (offset + 3) % 3);
      count_read("before a planned clear", base);
      planned_clear(offset, 0, clear_edge, beside);
      count_read($sformatf("after a clear with a count at E %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset),
                 value);
      $display("clear at edge %0d, count at E %s %0d: %0d before, %0d read at E, %0d after", clear_edge,
               offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, base, beside, value);
    end
    count_read("after the planned clears", value);
    check_quiet_end();
  endtask

  // reads that complete at E, E + 2, E + 4 and later, with a count at E + 3
  task automatic run_clear_reads();
    longint clear_edge;
    int value;
    lone_source();
    measure_latency();
    for (int offset = 0; offset <= 8; offset += 2) begin
      send_lone(2);
      planned_clear(3, offset, clear_edge, value);
      $display("clear at edge %0d, count at E + 3: read at E + %0d gave %0d", clear_edge, offset, value);
    end
    count_read("after the planned reads", value);
    check_quiet_end();
  endtask

  // a clear at the first AXI4-Lite edge that can complete it after each reset ends
  task automatic run_clear_first();
    longint start;
    longint clear_edge;
    int ticket;
    int read_ticket;
    int value;
    lone_source();
    measure_latency();

    // rst_n first sampled high at the clear's edge, or one edge before it
    for (int alignment = 0; alignment < 2; alignment++) begin
      send_lone(2);
      count_read("before a core reset", value);
      if (value == 0) fail("ERROR_COUNT is zero ahead of the clear");
      wait_bus_quiet();
      start = axil_cycle_ahead(12) + 1 - alignment;
      clear_edge = start + 5 + alignment;
      timed_write_addr = AddrErrorCount;
      timed_write_data = rand32();
      timed_write_strobe = 4'(rand32());
      timed_core_reset_cycle = start;
      timed_write_cycle = clear_edge - write_latency;
      wait (cycle > start && cycle > timed_write_cycle);
      wait (write_head > timed_write_ticket);
      @(posedge clk);
      if (write_accept_q[timed_write_ticket%QueueSize] != clear_edge || core_release_edge + alignment != clear_edge)
        fail($sformatf("clear planned at edge %0d completed at %0d, with rst_n first sampled high at %0d", clear_edge,
                       write_accept_q[timed_write_ticket%QueueSize], core_release_edge));
      if (write_resp_q[timed_write_ticket%QueueSize] != RespOkay) fail("clear after a core reset answered an error");
      timed_write_cycle = Never;
      timed_core_reset_cycle = Never;
      wait_core_reset_done();
      $display("clear at edge %0d, %0d after rst_n is first sampled high", clear_edge, alignment);
      count_again($sformatf("a clear %0d edges after a core reset", alignment));
    end

    // the clear and a read queued while s_axil_aresetn is held, so that both start in the first cycle
    send_lone(2);
    count_read("before an AXI4-Lite reset", value);
    if (value == 0) fail("ERROR_COUNT is zero ahead of the clear");
    wait_bus_quiet();
    wait_axil_edge();
    bus_reset_request = 3;
    wait (!s_axil_aresetn);
    ticket = write_push(AddrErrorCount, rand32(), 4'(rand32()), 1'b0);
    read_ticket = read_push(AddrErrorCount);
    wait (write_head > ticket && read_head > read_ticket);
    @(posedge clk);
    if (write_lost_q[ticket%QueueSize] || write_resp_q[ticket%QueueSize] != RespOkay)
      fail("clear after an AXI4-Lite reset answered an error");
    if (read_lost_q[read_ticket%QueueSize] || read_resp_q[read_ticket%QueueSize] != RespOkay)
      fail("ERROR_COUNT read after an AXI4-Lite reset answered an error");
    check_count(read_data_q[read_ticket%QueueSize], read_accept_q[read_ticket%QueueSize],
                "beside the first clear after an AXI4-Lite reset");
    $display("AXI4-Lite reset: clear completed %0d and read %0d clk edges after the first edge that samples it high",
             write_accept_q[ticket%QueueSize] - bus_release_cfg_edge,
             read_accept_q[read_ticket%QueueSize] - bus_release_cfg_edge);
    wait_bus_reset_done();
    count_again("a clear just after an AXI4-Lite reset");
    check_quiet_end();
  endtask

  // each reset alone while a clear is in progress
  task automatic run_clear_reset();
    int ticket;
    int value;
    lone_source();

    // rst_n first sampled low at E, E + 1 or E + 2
    for (int offset = 0; offset < 3; offset++) begin
      send_lone(2);
      count_read("before a clear and a core reset", value);
      if (value == 0) fail("ERROR_COUNT is zero ahead of the clear");
      wait_bus_quiet();
      clear_core_offset = offset;
      ticket = write_push(AddrErrorCount, rand32(), 4'(rand32()), 1'b0);
      watched_write = ticket;
      wait (write_head > ticket);
      @(posedge clk);
      clear_core_offset = -1;
      if (write_lost_q[ticket%QueueSize] || write_resp_q[ticket%QueueSize] != RespOkay)
        fail("clear with a core reset answered an error");
      wait_core_reset_done();
      if (write_accept_q[ticket%QueueSize] != watched_edge || core_reset_edge != watched_edge + offset)
        fail($sformatf("clear completed at edge %0d (seen ahead as %0d), rst_n first sampled low at %0d, %0d planned",
                       write_accept_q[ticket%QueueSize], watched_edge, core_reset_edge, watched_edge + offset));
      $display("clear at edge %0d, rst_n first sampled low at E + %0d", watched_edge, offset);
      count_again($sformatf("a core reset at E + %0d", offset));
    end

    // s_axil_aresetn first sampled low at E, which takes the write without a response, or at E + 2 with
    // the response held
    for (int offset = 0; offset <= 2; offset += 2) begin
      send_lone(2);
      count_read("before a clear and an AXI4-Lite reset", value);
      if (value == 0) fail("ERROR_COUNT is zero ahead of the clear");
      wait_bus_quiet();
      clear_bus_offset = offset;
      bus_reset_keep = offset == 0;
      hold_bready = offset == 2;
      ticket = write_push(AddrErrorCount, rand32(), 4'(rand32()), 1'b0);
      watched_write = ticket;
      wait (write_head > ticket);
      @(posedge clk);
      clear_bus_offset = -1;
      hold_bready = 1'b0;
      if (!write_lost_q[ticket%QueueSize]) fail("clear answered across an AXI4-Lite reset");
      wait_bus_reset_done();
      if (bus_reset_edge != watched_edge + offset)
        fail($sformatf("s_axil_aresetn first sampled low at edge %0d, %0d planned", bus_reset_edge,
                       watched_edge + offset));
      $display("clear at edge %0d, s_axil_aresetn first sampled low at E + %0d", watched_edge, offset);
      count_again($sformatf("an AXI4-Lite reset at E + %0d", offset));
    end
    check_quiet_end();
  endtask

  // Every further test of a list starts as its own run does: cycle counting from 0, the bench's state
  // at its start values and both resets asserted. The switch is made after the falling edge of a cycle
  // that is not an AXI4-Lite edge, so that the next rising edge is one, as the first edge of a run is.
  task automatic restart_bench();
    @(posedge clk);
    while (axil_clk) @(posedge clk);
    @(negedge clk);
    #(period_ns / 4.0);

    // ports
    rst_n = 1'b0;
    cfg_phase = 1'b1;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;

    // run options and clocks
    case_name = "";
    junk_bits = 1'b0;
    stall_mode = 1'b0;
    scribble = 1'b0;
    reset_run = 1'b0;
    blocks_used = 0;
    cycle_limit = 0;
    cycle = 0;
    cfg_cycle = 0;
    rng = RandomStart;

    // scenario controls
    feeding = 1'b0;
    feed_pause = 1'b0;
    hold_block = -1;
    out_stall = 1'b0;
    core_reset_request = 0;
    core_reset_left = 8;
    bus_reset_request = 0;
    bus_reset_left = 4;
    hold_bready = 1'b0;
    hold_rready = 1'b0;
    third_low = 1'b0;
    burst_left = 0;
    burst_entry = '0;
    traffic_on = 1'b0;

    // stream state
    in_ptr = 0;
    in_block = 0;
    in_fired = 1'b0;
    gap = 0;
    junk = '0;
    out_ptr = 0;
    out_block = 0;
    resend_base = 0;
    out_waiting = 1'b0;
    out_held = '0;
    mismatches = 0;
    ready_mode = 0;
    status_written = 0;
    errors_expected = 0;
    last_progress = 0;
    foreach (status_checks[k]) status_checks[k] = 0;
    status_polling = 1'b0;
    poller_done = 1'b1;

    // timed CONTEXT_MODE writes
    trial_state = TrialIdle;
    trial_ticket = -1;
    trial_release = 0;
    trial_open = 1'b0;
    trial_block = -1;
    trials_done = 0;

    // reset state
    core_low = 3'b111;
    bus_low = 2'b11;
    core_reset_edge = -100;
    bus_release_cfg_edge = -100;
    core_resets = 0;
    bus_resets = 0;
    first_ready_pending = 1'b0;
    first_access_on_time = 0;
    first_access_late = 0;
    core_release_edge = -100;
    bus_reset_edge = -100;

    // ERROR_COUNT clears and timed actions
    clear_run = 1'b0;
    case_counts = 1'b0;
    count_lower.delete();
    count_upper.delete();
    zero_first.delete();
    zero_last.delete();
    clear_edges.delete();
    burst_edge = Never;
    write_latency = 0;
    read_latency = 0;
    timed_write_cycle = Never;
    timed_write_addr = '0;
    timed_write_data = '0;
    timed_write_strobe = '0;
    timed_write_ticket = -1;
    timed_read_cycle = Never;
    timed_read_addr = '0;
    timed_read_ticket = -1;
    timed_entry_edge = Never;
    timed_core_reset_cycle = Never;
    watched_write = -1;
    watched_edge = Never;
    clear_core_offset = -1;
    clear_bus_offset = -1;
    bus_reset_cycle = Never;
    bus_reset_length = 3;
    bus_reset_keep = 1'b0;
    abandon_lines = 1'b0;
    abandon_awaddr = '0;
    abandon_wdata = '0;
    abandon_wstrb = '0;
    abandon_araddr = '0;
    release_edge = Never;

    // AXI4-Lite master
    write_state = ChanIdle;
    read_state = ChanIdle;
    write_tail = 0;
    write_head = 0;
    read_tail = 0;
    read_head = 0;
    write_wait = 0;
    read_wait = 0;
    write_lag = 0;
    write_hold = 0;
    read_hold = 0;
    split_cycles = 0;
    b_held_cycles = 0;
    r_held_cycles = 0;
    prev_awready = 1'b0;
    prev_arready = 1'b0;
    b_waiting = 1'b0;
    b_held = '0;
    r_waiting = 1'b0;
    r_held = '0;
    config_writing = 1'b0;
    config_last_ticket = 0;
  endtask

  task automatic run_test();
    case (test_name)
      "reset_core", "reset_bus", "reset_both": case_name = "stalls";
      "backpressure": case_name = "workload";
      "clear", "clear_traffic", "clear_edges", "clear_reads", "clear_first", "clear_reset": case_name = "malformed";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    rng = rng ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (rng == 0) rng = 64'h1;
    reset_run = test_name == "reset_core" || test_name == "reset_bus" || test_name == "reset_both";
    stall_mode = test_name == "stalls";
    junk_bits = stall_mode || reset_run;
    load_case();
    if (!$value$plusargs("blocks=%d", blocks_used) && reset_run) blocks_used = 6;
    if (!$value$plusargs("blocks=%d", blocks_used) && test_name == "backpressure") blocks_used = 4;
    if (blocks_used > 0 && blocks_used < block_count) begin
      block_count = blocks_used;
      entry_count = entry_first[block_count];
      word_count = word_first[block_count];
      $display("first %0d meta-blocks used: %0d entries, %0d words", block_count, entry_count, word_count);
    end
    skip_empty();
    cycle_limit = 200000 + 45000 * longint'(block_count) + 4 * longint'(entry_count);
    if (stall_mode) cycle_limit = cycle_limit * 3;
    if (reset_run) cycle_limit = cycle_limit + 600000;
    if (test_name == "malformed" || test_name == "clear") cycle_limit = cycle_limit + 4 * 65536;
    clear_run = test_name.len() >= 5 && test_name.substr(0, 4) == "clear";
    $display("test %s, seed %0d, clk period %0.3f ns, watchdog %0d cycles", test_name, seed, period_ns,
             cycle_limit);
    loaded = 1'b1;

    wait (rst_n && s_axil_aresetn);
    wait_cycles(8);
    for (int r = 0; r < 7; r++) read_expect(8'(4 * r), ResetValue[r], RespOkay);

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "stalls": run_stalls();
      "smoke", "review", "short_after_long", "switch0": run_plain();
      "uniform_map": run_uniform_map();
      "malformed": run_malformed();
      "clear": run_clear();
      "clear_traffic": run_clear_traffic();
      "clear_edges": run_clear_edges();
      "clear_reads": run_clear_reads();
      "clear_first": run_clear_first();
      "clear_reset": run_clear_reset();
      "modes": run_modes();
      "reset_core": run_reset_core();
      "reset_bus": run_reset_bus();
      "reset_both": run_reset_both();
      "reset_abandon": run_reset_abandon();
      default: fail({"unknown test ", test_name});
    endcase
    if (feeding) $display("%0d words in %0d meta-blocks checked, %0d cycles", word_count, block_count, cycle);
    else $display("no meta-block of the case sent, %0d cycles", cycle);
  endtask

  // test selection, one name or several with commas between them
  initial begin
    string test_list;
    string test_names[$];
    int start;
    if (!$value$plusargs("test=%s", test_list)) fail("no +test= given");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    if (case_dir.len() > 0 && case_dir[case_dir.len()-1] != "/") case_dir = {case_dir, "/"};
    verbose = $test$plusargs("verbose");

    start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i < test_list.len() && test_list[i] != ",") continue;
      if (i == start) fail({"empty test name in +test=", test_list});
      test_names.push_back(test_list.substr(start, i - 1));
      start = i + 1;
    end

    foreach (test_names[t]) begin
      // processes forked by the test before
      if (t > 0) begin
        disable fork;
        restart_bench();
      end
      test_name = test_names[t];
      run_test();
      if (test_names.size() > 1) $display("test %s passed", test_name);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
