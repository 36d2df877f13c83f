// Per-length counters of one tree or command range, read two lengths at a time
module bshe_lane_code_set (
  input  logic        clk,
  input  logic        clear,
  input  logic [2:0]  pair,
  output logic [12:0] even_value,
  output logic [12:0] odd_value,
  input  logic        write,
  input  logic [3:0]  write_length,
  input  logic [12:0] write_value
);

  logic [15:0][12:0] counter;

  // A counter of length l never exceeds 2^l, so it is l + 1 bits wide. Lengths 0 and 13 to 15 read as zero.
  assign counter[0] = 13'd0;

  for (genvar l = 1; l <= 12; l++) begin : g_length
    logic [l:0] count;

    always_ff @(posedge clk) begin
      if (clear) begin
        count <= '0;
      end
      else if (write && write_length == 4'(l)) begin
        count <= write_value[l:0];
      end
    end

    assign counter[l] = 13'(count);
  end

  assign counter[13] = 13'd0;
  assign counter[14] = 13'd0;
  assign counter[15] = 13'd0;

  assign even_value = counter[{pair, 1'b0}];
  assign odd_value = counter[{pair, 1'b1}];

endmodule
