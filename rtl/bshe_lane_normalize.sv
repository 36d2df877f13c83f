// Leading-one position of a count and the count shifted up to put it in bit 11
module bshe_lane_normalize (
  input  logic [11:0] value,
  output logic [3:0]  exponent,
  output logic [11:0] mantissa
);

  always_comb begin
    exponent = 4'd0;
    for (int i = 1; i < 12; i++) begin
      if (value[i]) begin
        exponent = 4'(i);
      end
    end
  end

  assign mantissa = value << (4'd11 - exponent);

endmodule
