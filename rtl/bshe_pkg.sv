package bshe_pkg;

  // phases of one meta-block
  typedef enum logic [3:0] {
    PH_IDLE   = 4'd0,
    PH_CLEAR  = 4'd1,
    PH_SEED   = 4'd2,
    PH_FWD    = 4'd3,
    PH_REV    = 4'd4,
    PH_TREES  = 4'd5,
    PH_HEADER = 4'd6,
    PH_DATA   = 4'd7
  } phase_t;

  // lane external read operations
  localparam logic [1:0] EXT_CODE = 2'd0;
  localparam logic [1:0] EXT_PACKED = 2'd1;
  localparam logic [1:0] EXT_INFO = 2'd2;

  // request to lane output, in cycles
  localparam int COST_LATENCY = 5;
  localparam int EXT_LATENCY = 4;

  // entry fields
  localparam int ENTRY_BITS = 39;

  // block count code, RFC 7932 section 6
  localparam int BLOCK_COUNT_CODES = 26;

  function automatic logic [24:0] block_count_base(input logic [4:0] code);
    case (code)
      5'd0: return 25'd1;
      5'd1: return 25'd5;
      5'd2: return 25'd9;
      5'd3: return 25'd13;
      5'd4: return 25'd17;
      5'd5: return 25'd25;
      5'd6: return 25'd33;
      5'd7: return 25'd41;
      5'd8: return 25'd49;
      5'd9: return 25'd65;
      5'd10: return 25'd81;
      5'd11: return 25'd97;
      5'd12: return 25'd113;
      5'd13: return 25'd145;
      5'd14: return 25'd177;
      5'd15: return 25'd209;
      5'd16: return 25'd241;
      5'd17: return 25'd305;
      5'd18: return 25'd369;
      5'd19: return 25'd497;
      5'd20: return 25'd753;
      5'd21: return 25'd1265;
      5'd22: return 25'd2289;
      5'd23: return 25'd4337;
      5'd24: return 25'd8433;
      default: return 25'd16625;
    endcase
  endfunction

  function automatic logic [4:0] block_count_extra(input logic [4:0] code);
    case (code)
      5'd0, 5'd1, 5'd2, 5'd3: return 5'd2;
      5'd4, 5'd5, 5'd6, 5'd7: return 5'd3;
      5'd8, 5'd9, 5'd10, 5'd11: return 5'd4;
      5'd12, 5'd13, 5'd14, 5'd15: return 5'd5;
      5'd16, 5'd17: return 5'd6;
      5'd18: return 5'd7;
      5'd19: return 5'd8;
      5'd20: return 5'd9;
      5'd21: return 5'd10;
      5'd22: return 5'd11;
      5'd23: return 5'd12;
      5'd24: return 5'd13;
      default: return 5'd24;
    endcase
  endfunction

  // code of a block count of 1 to 2,048
  function automatic logic [4:0] block_count_code(input logic [11:0] count);
    logic [4:0] code;
    code = 5'd0;
    for (int k = 1; k < 22; k++) begin
      if ({13'd0, count} >= block_count_base(5'(k))) code = 5'(k);
    end
    return code;
  endfunction

endpackage
