// AXI4-Lite registers on cfg_clk.
// One write and one read are taken at a time. A ready pulse answers valid, the transfer completes on the next
// edge, and the response is held until it is taken. Every output comes from a register, and the core status is
// read straight from its clk registers, since both clocks come from one source.
module bshe_cfg (
  input  logic        cfg_clk,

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

  input  logic        busy,
  input  logic        fill_nonempty,
  input  logic [15:0] blocks_written,
  input  logic [15:0] error_count,
  output logic        error_clear,

  output logic [11:0] lit_cost,
  output logic [11:0] cmd_cost,
  output logic [63:0] context_map,
  output logic [1:0]  context_mode
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // register addresses, word index of the byte address
  localparam logic [5:0] LIT_SWITCH_COST = 6'd0;
  localparam logic [5:0] CMD_SWITCH_COST = 6'd1;
  localparam logic [5:0] CONTEXT_MAP_LO = 6'd2;
  localparam logic [5:0] CONTEXT_MAP_HI = 6'd3;
  localparam logic [5:0] CONTEXT_MODE = 6'd4;
  localparam logic [5:0] STATUS = 6'd5;
  localparam logic [5:0] ERROR_COUNT = 6'd6;

  logic        reset_q;
  logic        enabled;
  logic        write_accept;
  logic        write_done;
  logic        write_mapped;
  logic [5:0]  write_index;
  logic        read_accept;
  logic        read_done;
  logic        read_mapped;
  logic [5:0]  read_index;
  logic [31:0] read_value;

  // The bus stays idle in the cycle after the reset ends as well, since the registered reset is still low there.
  assign enabled = s_axil_aresetn && reset_q;

  always_ff @(posedge cfg_clk) begin
    reset_q <= s_axil_aresetn;
  end

  // write channel
  assign write_accept = s_axil_awvalid && s_axil_wvalid && !s_axil_awready && !s_axil_bvalid;
  assign write_done = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
  assign write_index = s_axil_awaddr[7:2];
  assign write_mapped = s_axil_awaddr[1:0] == 2'd0 && write_index <= ERROR_COUNT;

  always_ff @(posedge cfg_clk) begin
    if (!enabled) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      s_axil_awready <= write_accept;
      s_axil_wready <= write_accept;
      if (write_done) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= write_mapped ? OKAY : SLVERR;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // configuration registers
  always_ff @(posedge cfg_clk) begin
    if (!reset_q) begin
      lit_cost <= 12'h1C0;
      cmd_cost <= 12'h0D8;
      context_map <= 64'd0;
      context_mode <= 2'd0;
    end else if (write_done && write_mapped) begin
      case (write_index)
        LIT_SWITCH_COST: begin
          if (s_axil_wstrb[0]) begin
            lit_cost[7:0] <= s_axil_wdata[7:0];
          end
          if (s_axil_wstrb[1]) begin
            lit_cost[11:8] <= s_axil_wdata[11:8];
          end
        end
        CMD_SWITCH_COST: begin
          if (s_axil_wstrb[0]) begin
            cmd_cost[7:0] <= s_axil_wdata[7:0];
          end
          if (s_axil_wstrb[1]) begin
            cmd_cost[11:8] <= s_axil_wdata[11:8];
          end
        end
        CONTEXT_MAP_LO: begin
          for (int b = 0; b < 4; b++) begin
            if (s_axil_wstrb[b]) begin
              context_map[8 * b +: 8] <= s_axil_wdata[8 * b +: 8];
            end
          end
        end
        CONTEXT_MAP_HI: begin
          for (int b = 0; b < 4; b++) begin
            if (s_axil_wstrb[b]) begin
              context_map[32 + 8 * b +: 8] <= s_axil_wdata[8 * b +: 8];
            end
          end
        end
        CONTEXT_MODE: begin
          if (s_axil_wstrb[0]) begin
            context_mode <= s_axil_wdata[1:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ERROR_COUNT clear
  // A write to ERROR_COUNT holds the clear for the cfg_clk cycle after the completing edge, so the count is
  // cleared at the next two clk edges. It takes the reset of the configuration registers, whose write it
  // follows.
  always_ff @(posedge cfg_clk) begin
    if (!reset_q) begin
      error_clear <= 1'b0;
    end else begin
      error_clear <= write_done && write_mapped && write_index == ERROR_COUNT;
    end
  end

  // read channel
  assign read_accept = s_axil_arvalid && !s_axil_arready && !s_axil_rvalid;
  assign read_done = s_axil_arready && s_axil_arvalid;
  assign read_index = s_axil_araddr[7:2];
  assign read_mapped = s_axil_araddr[1:0] == 2'd0 && read_index <= ERROR_COUNT;

  always_comb begin
    case (read_index)
      LIT_SWITCH_COST: read_value = {20'd0, lit_cost};
      CMD_SWITCH_COST: read_value = {20'd0, cmd_cost};
      CONTEXT_MAP_LO: read_value = context_map[31:0];
      CONTEXT_MAP_HI: read_value = context_map[63:32];
      CONTEXT_MODE: read_value = {30'd0, context_mode};
      STATUS: read_value = {blocks_written, 14'd0, fill_nonempty, busy};
      ERROR_COUNT: read_value = {16'd0, error_count};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!enabled) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
      s_axil_rdata <= 32'd0;
    end else begin
      s_axil_arready <= read_accept;
      if (read_done) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= read_mapped ? OKAY : SLVERR;
        s_axil_rdata <= read_mapped ? read_value : 32'd0;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
