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

endpackage
