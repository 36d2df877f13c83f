// Cost unit: count of the requested symbol to a bit cost in 1/16 bits, five cycles after the request
module bshe_lane_cost (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pass2,
  input  logic             fwd_slot,
  input  logic             cost_valid,
  input  logic             cost_kind,
  input  logic             cost_tree,
  input  logic [9:0]       cost_sym,
  input  logic [2:0][3:0]  total_exponent,
  input  logic [2:0][11:0] total_mantissa,
  output logic             lookup_read,
  output logic [7:0]       lookup_addr,
  output logic [2:0]       field_slot,
  output logic             field_bank,
  input  logic [11:0]      field_count,
  output logic [7:0]       lane_cost
);

  logic        request_q;
  logic        read_q;
  logic        count_valid_q;
  logic        log_valid_q;
  logic [7:0]  address_q;
  logic [2:0]  slot_q;
  logic        bank_q;
  logic [11:0] count_q;
  logic [1:0]  tree;
  logic [3:0]  count_exponent;
  logic [11:0] count_mantissa;
  logic [7:0]  count_log_q;
  logic        count_zero_q;
  logic [7:0]  total_log_q;
  logic        total_zero_q;

  function automatic logic [3:0] fraction(input logic [3:0] mantissa_bits);
    case (mantissa_bits)
      4'd0: fraction = 4'd0;
      4'd1: fraction = 4'd1;
      4'd2: fraction = 4'd3;
      4'd3: fraction = 4'd4;
      4'd4: fraction = 4'd5;
      4'd5: fraction = 4'd6;
      4'd6: fraction = 4'd7;
      4'd7: fraction = 4'd8;
      4'd8: fraction = 4'd9;
      4'd9: fraction = 4'd10;
      4'd10: fraction = 4'd11;
      4'd11: fraction = 4'd12;
      4'd12: fraction = 4'd13;
      4'd13: fraction = 4'd14;
      default: fraction = 4'd15;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      read_q <= 1'b0;
      count_valid_q <= 1'b0;
      log_valid_q <= 1'b0;
    end
    else begin
      request_q <= fwd_slot & cost_valid;
      read_q <= request_q;
      count_valid_q <= read_q;
      log_valid_q <= count_valid_q;
    end
  end

  // Slots are three cycles apart, so the request registers hold until the logarithms are taken.
  always_ff @(posedge clk) begin
    if (fwd_slot) begin
      address_q <= cost_sym[7:0];
      slot_q <= cost_kind ? 3'd2 + 3'(cost_sym[9:8]) : 3'(cost_tree);
      bank_q <= pass2;
    end
  end

  assign lookup_read = request_q;
  assign lookup_addr = address_q;
  assign field_slot = slot_q;
  assign field_bank = bank_q;

  always_ff @(posedge clk) begin
    if (read_q) begin
      count_q <= field_count;
    end
  end

  // logarithms of the count and of its tree's total
  bshe_lane_normalize u_count_normalize (
    .value    (count_q),
    .exponent (count_exponent),
    .mantissa (count_mantissa)
  );

  assign tree = slot_q[2] | slot_q[1] ? 2'd2 : 2'(slot_q[0]);

  always_ff @(posedge clk) begin
    if (count_valid_q) begin
      count_log_q <= {count_exponent, fraction(count_mantissa[10:7])};
      count_zero_q <= ~count_mantissa[11];
      total_log_q <= {total_exponent[tree], fraction(total_mantissa[tree][10:7])};
      total_zero_q <= ~total_mantissa[tree][11];
    end
  end

  // cost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_cost <= 8'd0;
    end
    else if (log_valid_q) begin
      if (total_zero_q) begin
        lane_cost <= 8'd255;
      end
      else if (count_zero_q) begin
        lane_cost <= total_log_q + 8'd32;
      end
      else begin
        lane_cost <= total_log_q - count_log_q;
      end
    end
  end

endmodule
