// Lane distortion, stages 5 to 9
//
// The dequant multiply and the square are each split over two stages as
// partial products. The square works on the error split into bytes, because
// (256h + l)^2 needs only three byte products.

module txs_lane_dist (
  input  logic        clk,
  input  logic        load_dequant,
  input  logic [15:0] dequant,
  input  logic [15:0] magnitude_s4,
  input  logic [14:0] level_s5,
  input  logic        valid_s9,
  input  logic        first_s9,
  output logic [38:0] distortion
);

  // Dequant step of the candidate in stage 5
  logic [15:0] dequant_s5;

  always_ff @(posedge clk) begin
    if (load_dequant)
      dequant_s5 <= dequant;
  end

  // Coefficient magnitude alongside
  logic [15:0] magnitude_s5;
  logic [15:0] magnitude_s6;
  logic [15:0] magnitude_s7;

  always_ff @(posedge clk) begin
    magnitude_s5 <= magnitude_s4;
    magnitude_s6 <= magnitude_s5;
    magnitude_s7 <= magnitude_s6;
  end

  // Stage 5: dequant multiply, first half
  logic [22:0] product_low_s6;
  logic [22:0] product_high_s6;

  always_ff @(posedge clk) begin
    product_low_s6  <= 23'(level_s5) * 23'(dequant_s5[7:0]);
    product_high_s6 <= 23'(level_s5) * 23'(dequant_s5[15:8]);
  end

  // Stage 6: second half, clamp
  logic [30:0] product;
  logic [14:0] reconstructed_s7;

  assign product = 31'(product_low_s6) + {product_high_s6, 8'd0};

  always_ff @(posedge clk) begin
    reconstructed_s7 <= (|product[30:15]) ? 15'h7fff : product[14:0];
  end

  // Stage 7: error, square first half. The error is split into a signed high
  // byte and an unsigned low byte, e = 256h + l, so no absolute value is
  // needed ahead of the products.
  logic signed [16:0] error;
  logic signed [8:0]  error_high;
  logic signed [8:0]  error_low;
  logic [14:0]        high_high_s8;
  logic signed [16:0] high_low_s8;
  logic [15:0]        low_low_s8;

  assign error      = signed'(17'(magnitude_s7)) - signed'(17'(reconstructed_s7));
  assign error_high = error[16:8];
  assign error_low  = signed'({1'b0, error[7:0]});

  always_ff @(posedge clk) begin
    high_high_s8 <= 15'(error_high * error_high);
    high_low_s8  <= 17'(error_high * error_low);
    low_low_s8   <= 16'(error[7:0]) * 16'(error[7:0]);
  end

  // Stage 8: square second half
  logic [30:0] square_s9;

  always_ff @(posedge clk) begin
    square_s9 <= 31'({high_high_s8, 16'd0} + {{5{high_low_s8[16]}}, high_low_s8, 9'd0} + {15'd0, low_low_s8});
  end

  // Stage 9: distortion sum
  logic [38:0] distortion_operand;

  txs_lane_clear #(.WIDTH(39)) u_clear (
    .clear   (first_s9),
    .value   (distortion),
    .operand (distortion_operand)
  );

  always_ff @(posedge clk) begin
    if (valid_s9)
      distortion <= distortion_operand + 39'(square_s9);
  end

endmodule
