// Tree builder of one lane, which builds the two literal trees and the command tree from bank 0 in three
// walks over the lane memory. The first walk sums the Kraft terms of the Shannon lengths, the second
// shortens the lengths greedily in visiting order and writes them with the packed header lengths, and the
// third writes the canonical codes. Per-length counters hold length counts after the second walk, first
// codes before the third, and length counts again at the end, for the header's code-length histograms.
module bshe_lane_tree (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             build,
  output logic             tree_done,
  input  logic [2:0][3:0]  total_exponent,
  input  logic [2:0][11:0] total_mantissa,
  output logic             mem_ce,
  output logic             mem_we,
  output logic [7:0]       mem_addr,
  output logic [127:0]     mem_wdata,
  input  logic [127:0]     read_data,
  input  logic [1:0]       info_tree,
  input  logic [3:0]       info_item,
  output logic [31:0]      info_data
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_KRAFT,
    ST_LENGTHS,
    ST_STARTS,
    ST_CODES,
    ST_HISTOGRAM
  } state_t;

  state_t           state;
  logic             fetching;
  logic [7:0]       word;
  logic [1:0]       step;
  logic             last_step;
  logic             fetch;
  logic             walk_end;
  logic             kraft_walk;
  logic             lengths_walk;
  logic             codes_walk;
  logic             starts_step;
  logic [7:1]       valid;
  logic [7:0]       finished;
  logic [3:0]       length_index;
  logic             priming;

  logic [4:0][11:0] count_q;
  logic [4:0][3:0]  length_q;
  logic [4:0][3:0]  count_exponent;
  logic [4:0][11:0] count_mantissa;
  logic [4:0][3:0]  shannon;
  logic [4:0][3:0]  shannon_q;
  logic [4:0]       used_q;

  logic [2:0][15:0] kraft;
  logic [2:0][9:0]  used_count;
  logic [2:0][9:0]  last_symbol;
  logic [4:0][15:0] kraft_slot;
  logic [15:0]      command_kraft;
  logic [9:0]       command_candidate;
  logic [2:0]       complex;
  logic [2:0][14:0] deficit;
  logic [1:0][3:0]  literal_length;
  logic [1:0][14:0] literal_deficit;
  logic [3:0]       command_shannon;
  logic             command_used;
  logic [3:0]       command_raw_length;
  logic [14:0]      command_deficit;
  logic             command_shortens;
  logic [3:0]       command_length;
  logic [3:0][3:0]  final_length;

  logic [4:0][3:0]  length_next;
  logic [4:0][3:0]  write_length;
  logic [4:0][14:0] write_code;
  logic [31:0]      write_packed;
  logic [7:0][31:0] packed_low;
  logic [4:0][31:0] packed_high;
  logic [31:0]      packed_next;
  logic             write;

  logic [4:0][3:0]  set_index;
  logic [4:0][12:0] set_even;
  logic [4:0][12:0] set_odd;
  logic [4:0][12:0] set_value;
  logic [4:0]       set_write;
  logic [4:0][3:0]  set_write_length;
  logic [4:0][12:0] set_write_value;
  logic [2:0][12:0] run;
  logic [2:0][12:0] histogram_value;

  logic [3:0][1:0]  used_class;
  logic [3:0][9:0]  single_symbol;
  logic [3:0][9:0]  last_used;
  logic [3:0][9:0]  zero_count;
  logic [12:0]      info_even;
  logic [12:0]      info_odd;

  // packed lengths sit in bits 23:19 of the five slots and in bits 126:120
  function automatic logic [31:0] packed_bits(input logic [127:0] data);
    packed_bits = {data[126:120], data[119:115], data[95:91], data[71:67], data[47:43], data[23:19]};
  endfunction

  function automatic logic [127:0] packed_place(input logic [31:0] lengths);
    packed_place = '0;
    packed_place[23:19] = lengths[4:0];
    packed_place[47:43] = lengths[9:5];
    packed_place[71:67] = lengths[14:10];
    packed_place[95:91] = lengths[19:15];
    packed_place[119:115] = lengths[24:20];
    packed_place[126:120] = lengths[31:25];
  endfunction

  function automatic logic [15:0] kraft_term(input logic used, input logic [3:0] length);
    kraft_term = used ? 16'd1 << (4'd15 - length) : 16'd0;
  endfunction

  // One greedy step returns the new length and the new deficit. The sum stays below 2^15 because the
  // deficit never grows and the other used symbols' terms are still in it.
  function automatic logic [18:0] shorten(input logic [14:0] deficit_in, input logic [3:0] length);
    logic [14:0] sum;
    logic [3:0] top;
    sum = deficit_in + (15'd1 << (4'd15 - length));
    top = 4'd0;
    for (int i = 1; i < 15; i++) begin
      if (sum[i]) begin
        top = 4'(i);
      end
    end
    sum[top] = 1'b0;
    shorten = {4'd15 - top, sum};
  endfunction

  // the code's low bits in reverse order, as a shift of the 12-bit reversal
  function automatic logic [14:0] reverse_code(input logic [12:0] code, input logic [3:0] length);
    logic [11:0] reversed;
    for (int i = 0; i < 12; i++) begin
      reversed[i] = code[11 - i];
    end
    reverse_code = 15'(reversed >> (4'd12 - length));
  endfunction

  // walk control
  assign kraft_walk = state == ST_KRAFT;
  assign lengths_walk = state == ST_LENGTHS;
  assign codes_walk = state == ST_CODES;
  assign starts_step = state == ST_STARTS;
  assign last_step = kraft_walk | ((lengths_walk | starts_step) & step == 2'd2) | (codes_walk & step == 2'd1);
  assign fetch = fetching & step == 2'd0;
  assign walk_end = ~fetching & valid == 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      fetching <= 1'b0;
      word <= 8'd0;
      step <= 2'd0;
      length_index <= 4'd0;
      priming <= 1'b0;
      tree_done <= 1'b0;
    end
    else begin
      tree_done <= 1'b0;
      step <= last_step ? 2'd0 : step + 2'd1;
      if (fetch) begin
        word <= word + 8'd1;
      end
      if (fetch && word == 8'd255) begin
        fetching <= 1'b0;
      end
      if (build) begin
        state <= ST_KRAFT;
        fetching <= 1'b1;
        word <= 8'd0;
        step <= 2'd0;
      end
      else begin
        case (state)
          ST_KRAFT: begin
            if (walk_end) begin
              state <= ST_LENGTHS;
              fetching <= 1'b1;
              step <= 2'd0;
            end
          end
          ST_LENGTHS: begin
            if (walk_end) begin
              state <= ST_STARTS;
              length_index <= 4'd1;
              step <= 2'd0;
            end
          end
          ST_STARTS: begin
            if (step == 2'd2 && length_index == 4'd12) begin
              state <= ST_CODES;
              fetching <= 1'b1;
            end
            else if (step == 2'd2) begin
              length_index <= length_index + 4'd1;
            end
          end
          ST_CODES: begin
            if (walk_end) begin
              state <= ST_HISTOGRAM;
              length_index <= 4'd12;
              priming <= 1'b1;
            end
          end
          ST_HISTOGRAM: begin
            if (priming) begin
              priming <= 1'b0;
            end
            else if (length_index == 4'd1) begin
              state <= ST_IDLE;
              tree_done <= 1'b1;
            end
            else begin
              length_index <= length_index - 4'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Read pipeline. A word finishes in the last stage of its walk, and words finish in order, so the
  // count of finished words is the word in that stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 7'd0;
    end
    else begin
      valid <= {valid[6:1], fetch};
    end
  end

  always_ff @(posedge clk) begin
    if (build || walk_end) begin
      finished <= 8'd0;
    end
    else if ((kraft_walk && valid[3]) || (lengths_walk && valid[7]) || (codes_walk && valid[3])) begin
      finished <= finished + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      for (int k = 0; k < 5; k++) begin
        count_q[k] <= read_data[24 * k +: 12];
        length_q[k] <= read_data[24 * k + 15 +: 4];
      end
    end
  end

  // Shannon lengths
  for (genvar k = 0; k < 5; k++) begin : g_shannon
    localparam int TREE = k < 2 ? k : 2;

    bshe_lane_normalize u_normalize (
      .value    (count_q[k]),
      .exponent (count_exponent[k]),
      .mantissa (count_mantissa[k])
    );

    assign shannon[k] = total_exponent[TREE] - count_exponent[k] + 4'(count_mantissa[k] < total_mantissa[TREE]);
  end

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      shannon_q <= shannon;
      for (int k = 0; k < 5; k++) begin
        used_q[k] <= count_mantissa[k][11];
      end
    end
  end

  // Kraft sums, used symbols, last used symbol
  for (genvar k = 0; k < 5; k++) begin : g_kraft
    assign kraft_slot[k] = kraft_term(used_q[k], shannon_q[k]);
  end

  assign command_kraft = kraft_slot[2] + kraft_slot[3] + kraft_slot[4];
  assign command_candidate = used_q[4] ? {2'd2, finished} : used_q[3] ? {2'd1, finished} : {2'd0, finished};

  always_ff @(posedge clk) begin
    if (build) begin
      kraft <= '0;
      used_count <= '0;
      last_symbol <= '0;
    end
    else if (kraft_walk && valid[3]) begin
      kraft[0] <= kraft[0] + kraft_slot[0];
      kraft[1] <= kraft[1] + kraft_slot[1];
      kraft[2] <= kraft[2] + command_kraft;
      used_count[0] <= used_count[0] + 10'(used_q[0]);
      used_count[1] <= used_count[1] + 10'(used_q[1]);
      used_count[2] <= used_count[2] + 10'(used_q[2]) + 10'(used_q[3]) + 10'(used_q[4]);
      if (used_q[0]) begin
        last_symbol[0] <= {2'd0, finished};
      end
      if (used_q[1]) begin
        last_symbol[1] <= {2'd0, finished};
      end
      // Words rise, so a candidate is later than the stored symbol unless it lies in a lower command range.
      if (|used_q[4:2] && command_candidate[9:8] >= last_symbol[2][9:8]) begin
        last_symbol[2] <= command_candidate;
      end
    end
  end

  // greedy shortening, one command symbol per cycle
  for (genvar t = 0; t < 3; t++) begin : g_complex
    assign complex[t] = |used_count[t][9:1];
  end

  for (genvar t = 0; t < 2; t++) begin : g_literal_shorten
    assign {literal_length[t], literal_deficit[t]} = shorten(deficit[t], shannon_q[t]);
  end

  assign command_shannon = valid[3] ? shannon_q[2] : valid[4] ? shannon_q[3] : shannon_q[4];
  assign command_used = valid[3] ? used_q[2] : valid[4] ? used_q[3] : used_q[4];
  assign {command_raw_length, command_deficit} = shorten(deficit[2], command_shannon);
  assign command_shortens = command_used & complex[2];
  assign command_length = command_shortens ? command_raw_length : 4'd0;

  always_ff @(posedge clk) begin
    if (kraft_walk && walk_end) begin
      for (int t = 0; t < 3; t++) begin
        deficit[t] <= 15'(16'h8000 - kraft[t]);
      end
    end
    else if (lengths_walk) begin
      for (int t = 0; t < 2; t++) begin
        if (valid[3] && used_q[t] && complex[t]) begin
          deficit[t] <= literal_deficit[t];
        end
      end
      if ((valid[3] || valid[4] || valid[5]) && command_shortens) begin
        deficit[2] <= command_deficit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lengths_walk && valid[3]) begin
      for (int t = 0; t < 2; t++) begin
        final_length[t] <= used_q[t] && complex[t] ? literal_length[t] : 4'd0;
      end
      final_length[2] <= command_length;
    end
    if (lengths_walk && valid[4]) begin
      final_length[3] <= command_length;
    end
  end

  // Packed header lengths. Slot k's lengths of words 8g to 8g + 7 are written into word 8g + 8 + k, so
  // row k holds 4k more bits to keep them until then. The last group's rows go to words 0 to 3 in the
  // code walk.
  assign length_next = {command_length, final_length[3], final_length[2], final_length[1], final_length[0]};

  for (genvar k = 0; k < 5; k++) begin : g_packed
    logic [31 + 4 * k:0] row;

    always_ff @(posedge clk) begin
      if (lengths_walk && valid[5]) begin
        row <= {length_next[k], row[31 + 4 * k:4]};
      end
    end

    assign packed_low[k] = row[31:0];
    assign packed_high[k] = row[31 + 4 * k -: 32];
  end

  assign packed_low[7:5] = '0;

  assign packed_next = finished[7:3] != 5'd0 ? packed_low[finished[2:0]] : 32'd0;

  // write data
  always_ff @(posedge clk) begin
    if (build) begin
      write_code <= '0;
    end
    else if (lengths_walk && valid[5]) begin
      write_length <= length_next;
      write_packed <= packed_next;
    end
    else if (codes_walk && valid[1]) begin
      write_packed <= packed_bits(read_data);
    end
    else if (codes_walk && valid[2]) begin
      write_length <= length_q;
      for (int k = 0; k < 5; k++) begin
        write_code[k] <= reverse_code(set_value[k], length_q[k]);
      end
    end
  end

  assign write = (lengths_walk & valid[7]) | (codes_walk & valid[3]);
  assign mem_ce = fetch | write;
  assign mem_we = write;
  assign mem_addr = write ? finished : word;

  // The first four words of the code walk take the last group's packed lengths.
  always_comb begin
    mem_wdata = packed_place(codes_walk && finished[7:2] == 6'd0 ? packed_high[finished[1:0]] : write_packed);
    for (int k = 0; k < 5; k++) begin
      mem_wdata[24 * k +: 19] = {write_length[k], write_code[k]};
    end
  end

  // per-length counters: sets 0 and 1 are the literal trees, sets 2 to 4 the three command ranges
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      case (state)
        ST_LENGTHS: set_index[k] = write_length[k];
        ST_CODES: set_index[k] = length_q[k];
        ST_STARTS: set_index[k] = length_index;
        ST_HISTOGRAM: set_index[k] = priming ? 4'd12 : length_index - 4'd1;
        default: set_index[k] = {info_item[2:0] - 3'd1, 1'b0};
      endcase
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_set
    bshe_lane_code_set u_set (
      .clk          (clk),
      .clear        (build),
      .pair         (set_index[k][3:1]),
      .even_value   (set_even[k]),
      .odd_value    (set_odd[k]),
      .write        (set_write[k]),
      .write_length (set_write_length[k]),
      .write_value  (set_write_value[k])
    );

    assign set_value[k] = set_index[k][0] ? set_odd[k] : set_even[k];
  end

  // First codes, one length in three cycles. A literal tree's run is its own. The command ranges share
  // one, which takes the counts of ranges 0, 1 and 2 in turn, so each range starts after the earlier ones.
  // After the code walk a counter holds its length's last code plus one, so count(l) = end(l) - 2 end(l - 1).
  // The runs hold end(l) for the step that follows.
  always_ff @(posedge clk) begin
    if (lengths_walk) begin
      run <= '0;
    end
    else if (starts_step && step == 2'd0) begin
      run[0] <= (run[0] + set_value[0]) << 1;
      run[1] <= (run[1] + set_value[1]) << 1;
      run[2] <= run[2] + set_value[2];
    end
    else if (starts_step && step == 2'd1) begin
      run[2] <= run[2] + set_value[3];
    end
    else if (starts_step) begin
      run[2] <= (run[2] + set_value[4]) << 1;
    end
    else if (state == ST_HISTOGRAM) begin
      run[0] <= set_value[0];
      run[1] <= set_value[1];
      run[2] <= set_value[4];
    end
  end

  assign histogram_value[0] = run[0] - (set_value[0] << 1);
  assign histogram_value[1] = run[1] - (set_value[1] << 1);
  assign histogram_value[2] = run[2] - (set_value[4] << 1);

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      case (state)
        ST_LENGTHS: begin
          set_write[k] = valid[7] && write_length[k] != 4'd0;
          set_write_length[k] = write_length[k];
          set_write_value[k] = set_value[k] + 13'd1;
        end
        ST_CODES: begin
          set_write[k] = valid[2] && length_q[k] != 4'd0;
          set_write_length[k] = length_q[k];
          set_write_value[k] = set_value[k] + 13'd1;
        end
        ST_STARTS: begin
          set_write[k] = step == 2'(k < 3 ? 0 : k - 2);
          set_write_length[k] = length_index;
          set_write_value[k] = run[k < 2 ? k : 2];
        end
        ST_HISTOGRAM: begin
          set_write[k] = ~priming && k != 2 && k != 3;
          set_write_length[k] = length_index;
          set_write_value[k] = histogram_value[k < 2 ? k : 2];
        end
        default: begin
          set_write[k] = 1'b0;
          set_write_length[k] = length_index;
          set_write_value[k] = run[k < 2 ? k : 2];
        end
      endcase
    end
  end

  // tree information for the header
  for (genvar t = 0; t < 3; t++) begin : g_info
    assign used_class[t] = complex[t] ? 2'd2 : 2'(used_count[t][0]);
    assign single_symbol[t] = used_count[t] == 10'd1 ? last_symbol[t] : 10'd0;
    assign last_used[t] = last_symbol[t];
    assign zero_count[t] = last_symbol[t] + 10'd1 - used_count[t];
  end

  assign used_class[3] = 2'd0;
  assign single_symbol[3] = 10'd0;
  assign last_used[3] = 10'd0;
  assign zero_count[3] = 10'd0;

  always_comb begin
    case (info_tree)
      2'd0: info_even = set_even[0];
      2'd1: info_even = set_even[1];
      2'd2: info_even = set_even[4];
      default: info_even = 13'd0;
    endcase
  end

  always_comb begin
    case (info_tree)
      2'd0: info_odd = set_odd[0];
      2'd1: info_odd = set_odd[1];
      2'd2: info_odd = set_odd[4];
      default: info_odd = 13'd0;
    endcase
  end

  always_comb begin
    if (info_item > 4'd8) begin
      info_data = 32'd0;
    end
    else if (info_item == 4'd0) begin
      info_data = {2'd0, used_class[info_tree], 2'd0, single_symbol[info_tree], 6'd0, last_used[info_tree]};
    end
    else if (info_item == 4'd1) begin
      info_data = {6'd0, info_odd[9:0], 6'd0, zero_count[info_tree]};
    end
    else begin
      info_data = {6'd0, info_odd[9:0], 6'd0, info_even[9:0]};
    end
  end

endmodule
