// Lane scan walker, stage 4
//
// The walker steps through the candidate's scan in reverse, one position per
// valid coefficient, and hands stage 5 the one-hot line-buffer index, the end
// of the current line, the running end-of-block value and the context
// offsets. For the 2D class it tracks (row, column) along each diagonal and
// reverses direction at every diagonal end. For the row and column classes it
// tracks (line, index), which is (row, column) or (column, row).

module txs_lane_walk (
  input  logic        clk,
  input  logic        valid,
  input  logic        first,
  input  logic        last,
  input  logic [1:0]  size,
  input  logic        diagonal_class,
  output logic [15:0] select_s5,
  output logic        line_end_s5,
  output logic [8:0]  count_s5,
  output logic [6:0]  base_offset_s5,
  output logic [3:0]  base_carry_s5,
  output logic        base_fixed_s5,
  output logic [5:0]  range_offset_s5,
  output logic [2:0]  range_carry_s5
);

  // Block size
  logic [3:0] size_last;
  logic [8:0] size_count;
  logic [6:0] base_size_offset;
  logic [5:0] range_size_offset;

  always_comb begin
    case (size)
      2'd0: begin
        size_last         = 4'd3;
        size_count        = 9'd16;
        base_size_offset  = 7'd0;
        range_size_offset = 6'd0;
      end
      2'd1: begin
        size_last         = 4'd7;
        size_count        = 9'd64;
        base_size_offset  = 7'd42;
        range_size_offset = 6'd21;
      end
      default: begin
        size_last         = 4'd15;
        size_count        = 9'd256;
        base_size_offset  = 7'd84;
        range_size_offset = 6'd42;
      end
    endcase
  end

  // Current position. For the 2D class outer is the column and inner the
  // row. For the other classes outer is the line and inner the index.
  logic [3:0] outer_q;
  logic [3:0] inner_q;
  logic       rising_q;
  logic [8:0] count_q;

  logic [3:0] outer;
  logic [3:0] inner;
  logic       rising;
  logic [8:0] count;

  assign outer  = first ? size_last : outer_q;
  assign inner  = first ? size_last : inner_q;
  assign rising = first ? 1'b1 : rising_q;
  assign count  = first ? size_count : count_q;

  // Line end and next position
  logic       outer_zero;
  logic       inner_zero;
  logic       outer_full;
  logic       inner_full;
  logic       line_end;
  logic [3:0] outer_next;
  logic [3:0] inner_next;

  assign outer_zero = outer == 4'd0;
  assign inner_zero = inner == 4'd0;
  assign outer_full = outer == size_last;
  assign inner_full = inner == size_last;

  always_comb begin
    outer_next = outer;
    inner_next = inner;
    if (!diagonal_class) begin
      line_end = inner_zero;
      if (inner_zero) begin
        outer_next = outer - 4'd1;
        inner_next = size_last;
      end
      else begin
        inner_next = inner - 4'd1;
      end
    end
    else if (rising) begin
      line_end = inner_full | outer_zero;
      if (!line_end) begin
        outer_next = outer - 4'd1;
        inner_next = inner + 4'd1;
      end
      else if (outer_zero) begin
        inner_next = inner - 4'd1;
      end
      else begin
        outer_next = outer - 4'd1;
      end
    end
    else begin
      line_end = inner_zero | outer_full;
      if (!line_end) begin
        outer_next = outer + 4'd1;
        inner_next = inner - 4'd1;
      end
      else if (inner_zero) begin
        outer_next = outer - 4'd1;
      end
      else begin
        inner_next = inner - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      outer_q  <= outer_next;
      inner_q  <= inner_next;
      rising_q <= rising ^ (diagonal_class & line_end);
      count_q  <= count - 9'd1;
    end
  end

  // Context offsets
  logic [4:0] diagonal;
  logic [6:0] base_offset;
  logic [5:0] range_offset;

  assign diagonal = 5'(outer) + 5'(inner);

  always_comb begin
    if (diagonal_class) begin
      if (last)
        base_offset = 7'd0;
      else if (diagonal < 5'd2)
        base_offset = 7'd1;
      else if (diagonal < 5'd4)
        base_offset = 7'd6;
      else
        base_offset = 7'd21;
    end
    else begin
      if (outer_zero)
        base_offset = 7'd26;
      else if (outer == 4'd1)
        base_offset = 7'd31;
      else
        base_offset = 7'd36;
    end
  end

  always_comb begin
    if (last)
      range_offset = 6'd0;
    else if (diagonal_class ? (outer < 4'd2 && inner < 4'd2) : outer_zero)
      range_offset = 6'd7;
    else
      range_offset = 6'd14;
  end

  // Stage 5 registers. The index goes one-hot and each offset comes with
  // its upper bits plus one, so stage 5 adds the context magnitude to three
  // bits only.
  logic [6:0] base_start;
  logic [5:0] range_start;

  assign base_start  = base_offset + base_size_offset;
  assign range_start = range_offset + range_size_offset;

  always_ff @(posedge clk) begin
    select_s5       <= 16'd1 << inner;
    line_end_s5     <= line_end;
    count_s5        <= count;
    base_offset_s5  <= base_start;
    base_carry_s5   <= base_start[6:3] + 4'd1;
    base_fixed_s5   <= diagonal_class & last;
    range_offset_s5 <= range_start;
    range_carry_s5  <= range_start[5:3] + 3'd1;
  end

endmodule
