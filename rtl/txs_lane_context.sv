// Lane line buffers and contexts, stage 5
//
// Five line buffers hold the clipped levels of the current line (line 0) and
// the four lines walked before it. A line is a diagonal for the 2D class and
// a row or column otherwise, always indexed so that every neighbor of the
// position sits at index, index + 1 or index + 2 of one buffer. Stage 5 sums
// the neighbors into the base and range contexts and drives both cost-memory
// addresses. Lines are cleared at candidate start and the new line 0 at every
// line end, so neighbors outside the block read 0.

module txs_lane_context (
  input  logic        clk,
  input  logic        clear,
  input  logic        valid,
  input  logic        diagonal_class,
  input  logic [15:0] select,
  input  logic        line_end,
  input  logic [14:0] level,
  input  logic [6:0]  base_offset,
  input  logic [3:0]  base_carry,
  input  logic        base_fixed,
  input  logic [5:0]  range_offset,
  input  logic [2:0]  range_carry,
  output logic [6:0]  base_address,
  output logic [5:0]  range_address
);

  logic [15:0][3:0] line0;
  logic [15:0][3:0] line1;
  logic [15:0][3:0] line2;
  logic [15:0][1:0] line3;
  logic [15:0][1:0] line4;

  function automatic logic [1:0] clip3(input logic [3:0] value);
    return (value[3] | value[2]) ? 2'd3 : value[1:0];
  endfunction

  function automatic logic [3:0] pick4(input logic [15:0][3:0] line, input logic [15:0] one_hot);
    logic [3:0] value;
    value = 4'd0;
    for (int position = 0; position < 16; position++)
      value = value | (line[position] & {4{one_hot[position]}});
    return value;
  endfunction

  function automatic logic [1:0] pick2(input logic [15:0][1:0] line, input logic [15:0] one_hot);
    logic [1:0] value;
    value = 2'd0;
    for (int position = 0; position < 16; position++)
      value = value | (line[position] & {2{one_hot[position]}});
    return value;
  endfunction

  // Neighbor reads
  logic [15:0][3:0] line0_next;
  logic [15:0][3:0] line1_next;
  logic [15:0][3:0] line2_next;
  logic [15:0][3:0] line2_skip;

  assign line0_next = line0 >> 4;
  assign line1_next = line1 >> 4;
  assign line2_next = line2 >> 4;
  assign line2_skip = line2 >> 8;

  logic [3:0] neighbor0;
  logic [3:0] neighbor1;
  logic [3:0] neighbor2;
  logic [1:0] neighbor3;
  logic [1:0] neighbor4;

  assign neighbor0 = diagonal_class ? pick4(line1, select) : pick4(line0_next, select);
  assign neighbor1 = diagonal_class ? pick4(line1_next, select) : pick4(line1, select);
  assign neighbor2 = diagonal_class ? pick4(line2_next, select) : pick4(line2, select);
  assign neighbor3 = diagonal_class ? clip3(pick4(line2, select)) : pick2(line3, select);
  assign neighbor4 = diagonal_class ? clip3(pick4(line2_skip, select)) : pick2(line4, select);

  // Base context
  logic [3:0] base_sum;
  logic [2:0] base_magnitude;

  assign base_sum = 4'(clip3(neighbor0)) + 4'(clip3(neighbor1)) + 4'(clip3(neighbor2)) + 4'(neighbor3) + 4'(neighbor4);

  always_comb begin
    if (base_fixed)
      base_magnitude = 3'd0;
    else if (base_sum >= 4'd7)
      base_magnitude = 3'd4;
    else
      base_magnitude = 3'((base_sum + 4'd1) >> 1);
  end

  logic [3:0] base_low;

  assign base_low     = 4'(base_offset[2:0]) + 4'(base_magnitude);
  assign base_address = {base_low[3] ? base_carry : base_offset[6:3], base_low[2:0]};

  // Range context
  logic [5:0] range_sum;
  logic [2:0] range_magnitude;

  assign range_sum = 6'(neighbor0) + 6'(neighbor1) + 6'(neighbor2);

  always_comb begin
    if (range_sum >= 6'd11)
      range_magnitude = 3'd6;
    else
      range_magnitude = 3'((range_sum + 6'd1) >> 1);
  end

  logic [3:0] range_low;

  assign range_low     = 4'(range_offset[2:0]) + 4'(range_magnitude);
  assign range_address = {range_low[3] ? range_carry : range_offset[5:3], range_low[2:0]};

  // Line buffer update
  logic [3:0]       level_clipped;
  logic [15:0][3:0] line0_written;
  logic [15:0][1:0] line2_clipped;

  assign level_clipped = (|level[14:4]) ? 4'd15 : level[3:0];

  always_comb begin
    for (int position = 0; position < 16; position++)
      line0_written[position] = select[position] ? level_clipped : line0[position];
  end

  always_comb begin
    for (int position = 0; position < 16; position++)
      line2_clipped[position] = clip3(line2[position]);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      line0 <= '0;
      line1 <= '0;
      line2 <= '0;
      line3 <= '0;
      line4 <= '0;
    end
    else if (valid && line_end) begin
      line0 <= '0;
      line1 <= line0_written;
      line2 <= line1;
      line3 <= line2_clipped;
      line4 <= line3;
    end
    else if (valid) begin
      line0 <= line0_written;
    end
  end

endmodule
