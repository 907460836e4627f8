// Lane quantizer, stages 3 and 4
//
// Stage 3 folds the absolute value into the rounding add (one's complement
// plus the sign as carry in) and forms four 17x4 partial products of the
// quant multiply, which keeps the stage shallow. Stage 4 adds them, drops
// 16 bits and clamps to 15 bits.

module txs_lane_quant (
  input  logic        clk,
  input  logic [15:0] coefficient,
  input  logic [15:0] quant,
  input  logic [15:0] round,
  output logic [15:0] magnitude_s4,
  output logic        sign_s4,
  output logic [14:0] level_s5
);

  // Stage 3: abs, round, multiply first half
  logic        sign;
  logic [15:0] ones_complement;
  logic [15:0] magnitude;
  logic [16:0] rounded;
  logic [3:0][20:0] product_s4;

  assign sign            = coefficient[15];
  assign ones_complement = coefficient ^ {16{sign}};
  assign magnitude       = ones_complement + 16'(sign);
  assign rounded         = 17'(ones_complement) + 17'(round) + 17'(sign);

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++)
      product_s4[slice] <= rounded * quant[4*slice +: 4];
    magnitude_s4    <= magnitude;
    sign_s4         <= sign;
  end

  // Stage 4: product >> 16, clamp
  logic [16:0] shifted;

  assign shifted = 17'((33'(product_s4[0]) + {product_s4[1], 4'd0} + {product_s4[2], 8'd0} + {product_s4[3], 12'd0}) >> 16);

  always_ff @(posedge clk) begin
    level_s5 <= (shifted[16] | shifted[15]) ? 15'h7fff : shifted[14:0];
  end

endmodule
