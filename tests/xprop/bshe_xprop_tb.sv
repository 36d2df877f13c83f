`timescale 1ns / 1ps

// Four-state run from an unknown start: no control output may be unknown once the resets have ended
module bshe_xprop_tb;

  localparam int MaxEntries = 64;
  localparam int CycleLimit = 20000;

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

  real period_ns = 0.952;
  logic axil_clk = 1'b0;
  int cycle = 0;
  bit checking = 1'b0;
  int failures = 0;
  int words = 0;
  int blocks_out = 0;
  logic [39:0] entry_mem[MaxEntries];
  logic [31:0] length_mem[3];

  // clocks and the AXI4-Lite phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      cycle++;
      #(period_ns / 8.0);
      cfg_phase = !axil_clk;
      #(period_ns * 3.0 / 8.0);
      clk = 1'b0;
    end
  end

  // control outputs, every cycle once checking starts
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, m_axis_tuser})) begin
        failures++;
        $error("cycle %0d: stream control unknown: s_axis_tready %b m_axis_tvalid %b tlast %b tkeep %b tuser %b",
               cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, m_axis_tuser);
      end
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
        failures++;
        $error("cycle %0d: AXI4-Lite control unknown: awready %b wready %b bvalid %b arready %b rvalid %b",
               cycle, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid);
      end
      if (failures >= 8) begin
        $display("XPROP FAIL");
        $finish;
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        words++;
        if (m_axis_tlast === 1'b1) blocks_out++;
      end
    end
  end

  task automatic step();
    @(posedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic axil_step();
    step();
    while (!axil_clk) step();
  endtask

  // one register write, on the chip's AXI4-Lite clock
  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    int waited;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      while (axil_clk) @(negedge clk);
      waited++;
    end while (!(s_axil_awready === 1'b1) && waited < 64);
    axil_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    waited = 0;
    while (!(s_axil_bvalid === 1'b1) && waited < 64) begin
      axil_step();
      waited++;
    end
    axil_step();
    s_axil_bready = 1'b0;
  endtask

  task automatic read_register(input logic [7:0] address);
    int waited;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      while (axil_clk) @(negedge clk);
      waited++;
    end while (!(s_axil_arready === 1'b1) && waited < 64);
    axil_step();
    s_axil_arvalid = 1'b0;
    waited = 0;
    while (!(s_axil_rvalid === 1'b1) && waited < 64) begin
      axil_step();
      waited++;
    end
    axil_step();
    s_axil_rready = 1'b0;
  endtask

  initial begin
    int entries;
    int blocks;
    int sent;
    string case_dir;

    case_dir = "tests/cases/";
    void'($value$plusargs("cases=%s", case_dir));
    $readmemh({case_dir, "smoke.len.hex"}, length_mem);
    $readmemh({case_dir, "smoke.in.hex"}, entry_mem);
    entries = int'(length_mem[0]);
    blocks = int'(length_mem[1]);
    if ($isunknown(length_mem[0]) || entries > MaxEntries) begin
      $error("smoke case not readable from %s", case_dir);
      $display("XPROP FAIL");
      $finish;
    end

    // both resets at their minimum lengths, released on a rising edge of the AXI4-Lite clock
    repeat (3) axil_step();
    s_axil_aresetn = 1'b1;
    step();
    rst_n = 1'b1;
    repeat (2) step();
    checking = 1'b1;

    // register traffic, then the smoke meta-blocks with a stalling output
    write_register(8'h00, 32'h0000_0100);
    write_register(8'h10, 32'h0000_0002);
    read_register(8'h14);
    read_register(8'h18);
    read_register(8'h40);
    fork
      forever begin
        step();
        m_axis_tready = cycle % 3 != 0;
      end
    join_none
    sent = 0;
    while (sent < entries && cycle < CycleLimit) begin
      s_axis_tdata = {25'h0, entry_mem[sent][38:0]};
      s_axis_tlast = entry_mem[sent][39];
      s_axis_tvalid = 1'b1;
      @(negedge clk);
      if (s_axis_tready === 1'b1) sent++;
      step();
    end
    s_axis_tvalid = 1'b0;
    while (blocks_out < blocks && cycle < CycleLimit) step();
    read_register(8'h14);
    repeat (20) step();

    if (blocks_out < blocks) begin
      failures++;
      $error("%0d of %0d meta-blocks out after %0d cycles", blocks_out, blocks, cycle);
    end
    if (failures > 0) begin
      $display("XPROP FAIL");
    end else begin
      $display("%0d words in %0d meta-blocks, %0d cycles", words, blocks_out, cycle);
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
