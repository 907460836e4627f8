// Lane rate, stages 5 to 8
//
// Stage 5 finds the end of block as the first nonzero level of the reverse
// walk, decides which cost memories to read and splits the level into its
// range and Golomb terms. Stage 7 selects the costs from the registered
// memory words and adds the terms, and stage 8 keeps the candidate's sum.
// Positions before the end of block in walk order add nothing, and the
// end-of-block position itself adds no base cost.

module txs_lane_rate (
  input  logic        clk,
  input  logic        valid_s5,
  input  logic        first_s5,
  input  logic        last_s5,
  input  logic [14:0] level_s5,
  input  logic [8:0]  count_s5,
  output logic        base_read,
  output logic        range_read,
  output logic [8:0]  eob,
  output logic [1:0]  eob_level,
  output logic [1:0]  level_small_s6,
  input  logic [63:0] base_word,
  input  logic [63:0] range_word,
  input  logic        valid_s8,
  input  logic        first_s8,
  output logic [23:0] rate
);

  // Stage 5: level classes
  logic       nonzero;
  logic [1:0] level_small;
  logic       range_coded;
  logic       golomb_coded;

  assign nonzero      = |level_s5;
  assign level_small  = (|level_s5[14:2]) ? 2'd3 : level_s5[1:0];
  assign range_coded  = (|level_s5[14:2]) | (&level_s5[1:0]);
  assign golomb_coded = (|level_s5[14:4]) | (&level_s5[3:0]);

  // Stage 5: end of block
  logic seen;
  logic seen_before;

  assign seen_before = seen & ~first_s5;

  always_ff @(posedge clk) begin
    if (valid_s5 && (first_s5 || !seen)) begin
      seen      <= nonzero;
      eob       <= nonzero ? count_s5 : 9'd0;
      eob_level <= nonzero ? level_small : 2'd0;
    end
  end

  assign base_read  = valid_s5 & seen_before;
  assign range_read = valid_s5 & range_coded;

  // Stage 5: range symbols. With k = min(level - 3, 12) the range cost is
  // q = min(k / 3, 4) full symbols plus symbol k - 3q when k is below 12.
  logic [4:0] range_symbols;
  logic [2:0] range_full;
  logic [1:0] range_rest;
  logic       range_rest_used;

  always_comb begin
    case (level_s5[3:0])
      4'd3:    range_symbols = {3'd0, 2'd0};
      4'd4:    range_symbols = {3'd0, 2'd1};
      4'd5:    range_symbols = {3'd0, 2'd2};
      4'd6:    range_symbols = {3'd1, 2'd0};
      4'd7:    range_symbols = {3'd1, 2'd1};
      4'd8:    range_symbols = {3'd1, 2'd2};
      4'd9:    range_symbols = {3'd2, 2'd0};
      4'd10:   range_symbols = {3'd2, 2'd1};
      4'd11:   range_symbols = {3'd2, 2'd2};
      4'd12:   range_symbols = {3'd3, 2'd0};
      4'd13:   range_symbols = {3'd3, 2'd1};
      default: range_symbols = {3'd3, 2'd2};
    endcase
  end

  assign range_full      = golomb_coded ? 3'd4 : (range_coded ? range_symbols[4:2] : 3'd0);
  assign range_rest      = range_symbols[1:0];
  assign range_rest_used = range_coded & ~golomb_coded;

  // Stage 5: Golomb tail and sign, in units of 512
  logic [14:0] golomb_value;
  logic [3:0]  golomb_length;
  logic [4:0]  bit_units;

  assign golomb_value = level_s5 - 15'd14;

  always_comb begin
    golomb_length = 4'd0;
    for (int position = 0; position < 15; position++)
      if (golomb_value[position])
        golomb_length = 4'(position + 1);
  end

  assign bit_units = (golomb_coded ? {golomb_length, 1'b0} - 5'd1 : 5'd0) + {4'd0, nonzero & ~last_s5};

  // Stages 6 and 7: carry the terms past the memory read
  logic [1:0] level_small_s7;
  logic [2:0] range_full_s6;
  logic [2:0] range_full_s7;
  logic [1:0] range_rest_s6;
  logic [1:0] range_rest_s7;
  logic       range_rest_used_s6;
  logic       range_rest_used_s7;
  logic [4:0] bit_units_s6;
  logic [4:0] bit_units_s7;
  logic       base_used_s6;
  logic       base_used_s7;

  always_ff @(posedge clk) begin
    level_small_s6     <= level_small;
    range_full_s6      <= range_full;
    range_rest_s6      <= range_rest;
    range_rest_used_s6 <= range_rest_used;
    bit_units_s6       <= bit_units;
    base_used_s6       <= seen_before;
    level_small_s7     <= level_small_s6;
    range_full_s7      <= range_full_s6;
    range_rest_s7      <= range_rest_s6;
    range_rest_used_s7 <= range_rest_used_s6;
    bit_units_s7       <= bit_units_s6;
    base_used_s7       <= base_used_s6;
  end

  // Stage 7: level select and rate terms
  logic [12:0] base_cost;
  logic [12:0] range_top;
  logic [12:0] range_cost;
  logic [16:0] term_s8;

  assign base_cost  = base_used_s7 ? base_word[16 * level_small_s7 +: 13] : 13'd0;
  assign range_top  = range_word[60:48];
  assign range_cost = range_rest_used_s7 ? range_word[16 * range_rest_s7 +: 13] : 13'd0;

  // Four, two or no times the top symbol. At most one of the two upper
  // bits is set, because the count of full symbols never exceeds 4.
  logic [16:0] range_even;

  always_comb begin
    if (range_full_s7[2])
      range_even = {2'd0, range_top, 2'd0};
    else if (range_full_s7[1])
      range_even = {3'd0, range_top, 1'd0};
    else
      range_even = 17'd0;
  end

  always_ff @(posedge clk) begin
    term_s8 <= 17'(base_cost)
             + 17'(range_cost)
             + range_even
             + (range_full_s7[0] ? {4'd0, range_top} : 17'd0)
             + {3'd0, bit_units_s7, 9'd0};
  end

  // Stage 8: rate sum
  logic [23:0] rate_operand;

  txs_lane_clear #(.WIDTH(24)) u_clear (
    .clear   (first_s8),
    .value   (rate),
    .operand (rate_operand)
  );

  always_ff @(posedge clk) begin
    if (valid_s8)
      rate <= rate_operand + 24'(term_s8);
  end

endmodule
