// Decision cost registers with their lookups and register-port readback.
//
// Each 13-bit cost register sits on its own gated clock and loads the write
// bus without an enable mux. Firmware writes them only while the engine is
// stopped, so the lookups read them without any hazard.

module txs_decision_costs (
  input  logic        core_clk,
  input  logic        scan_en,

  // register port
  input  logic        cost_write,
  input  logic [7:0]  cost_address,
  input  logic [12:0] cost_write_data,
  output logic        cost_mapped,
  output logic [12:0] cost_read_data,

  // block lookups
  input  logic [1:0]  skip_size,
  input  logic [3:0]  skip_ctx,
  output logic [12:0] skip_cost_coded,
  output logic [12:0] skip_cost_skipped,
  input  logic [1:0]  dc_ctx,
  output logic [12:0] dc_positive_cost,
  output logic [12:0] dc_negative_cost,

  // end-of-block lookups
  input  logic [1:0]  eob_size,
  input  logic [3:0]  eob_group,
  input  logic [1:0]  eob_ctx,
  input  logic [1:0]  eob_level,
  output logic [12:0] eob_cost,
  output logic [12:0] base_eob_cost
);

  logic [12:0] eob_cost_q [3][9];
  logic [12:0] base_eob_q [3][4][3];
  logic [12:0] skip_q     [3][13][2];
  logic [12:0] dc_sign_q  [3][2];

  // Address decode

  logic       is_eob;
  logic       is_base_eob;
  logic       is_skip;
  logic       is_dc_sign;
  logic [1:0] field_size;
  logic [3:0] field_ctx;

  assign is_eob      = (cost_address[7:6] == 2'b00) & (cost_address[5:4] != 2'd3) & (cost_address[3:0] < 4'd9);
  assign is_base_eob = (cost_address[7:6] == 2'b01) & (cost_address[5:4] != 2'd3) & (cost_address[1:0] != 2'd3);
  assign is_skip     = cost_address[7] & (cost_address[6:5] != 2'd3) & (cost_address[4:1] < 4'd13);
  assign is_dc_sign  = (cost_address[7:5] == 3'b111) & (cost_address[4:1] < 4'd3);
  assign cost_mapped = is_eob | is_base_eob | is_skip | is_dc_sign;

  assign field_size = is_skip ? cost_address[6:5] : cost_address[5:4];
  assign field_ctx  = cost_address[4:1];

  // Registers

  for (genvar s = 0; s < 3; s++) begin : gen_eob_size
    for (genvar p = 0; p < 9; p++) begin : gen_group
      logic clock;
      txs_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (cost_write & is_eob & (cost_address[5:4] == 2'(s)) & (cost_address[3:0] == 4'(p))),
        .test_enable (scan_en),
        .gated_clk   (clock)
      );
      logic [12:0] value_q;
      always_ff @(posedge clock)
        value_q <= cost_write_data;
      assign eob_cost_q[s][p] = value_q;
    end
  end

  for (genvar s = 0; s < 3; s++) begin : gen_base_eob_size
    for (genvar c = 0; c < 4; c++) begin : gen_ctx
      for (genvar l = 0; l < 3; l++) begin : gen_level
        logic clock;
        txs_clock_gate u_gate (
          .clk         (core_clk),
          .enable      (cost_write & is_base_eob & (cost_address[5:4] == 2'(s)) & (cost_address[3:2] == 2'(c)) & (cost_address[1:0] == 2'(l))),
          .test_enable (scan_en),
          .gated_clk   (clock)
        );
        logic [12:0] value_q;
        always_ff @(posedge clock)
          value_q <= cost_write_data;
        assign base_eob_q[s][c][l] = value_q;
      end
    end
  end

  for (genvar s = 0; s < 3; s++) begin : gen_skip_size
    for (genvar c = 0; c < 13; c++) begin : gen_ctx
      for (genvar v = 0; v < 2; v++) begin : gen_value
        logic clock;
        txs_clock_gate u_gate (
          .clk         (core_clk),
          .enable      (cost_write & is_skip & (cost_address[6:5] == 2'(s)) & (cost_address[4:1] == 4'(c)) & (cost_address[0] == 1'(v))),
          .test_enable (scan_en),
          .gated_clk   (clock)
        );
        logic [12:0] value_q;
        always_ff @(posedge clock)
          value_q <= cost_write_data;
        assign skip_q[s][c][v] = value_q;
      end
    end
  end

  for (genvar c = 0; c < 3; c++) begin : gen_dc_ctx
    for (genvar v = 0; v < 2; v++) begin : gen_sign
      logic clock;
      txs_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (cost_write & is_dc_sign & (cost_address[2:1] == 2'(c)) & (cost_address[0] == 1'(v))),
        .test_enable (scan_en),
        .gated_clk   (clock)
      );
      logic [12:0] value_q;
      always_ff @(posedge clock)
        value_q <= cost_write_data;
      assign dc_sign_q[c][v] = value_q;
    end
  end

  // Lookups

  always_comb begin
    skip_cost_coded   = '0;
    skip_cost_skipped = '0;
    for (int s = 0; s < 3; s++) begin
      for (int c = 0; c < 13; c++) begin
        if (skip_size == 2'(s) && skip_ctx == 4'(c)) begin
          skip_cost_coded   |= skip_q[s][c][0];
          skip_cost_skipped |= skip_q[s][c][1];
        end
      end
    end
  end

  always_comb begin
    dc_positive_cost = '0;
    dc_negative_cost = '0;
    for (int c = 0; c < 3; c++) begin
      if (dc_ctx == 2'(c)) begin
        dc_positive_cost |= dc_sign_q[c][0];
        dc_negative_cost |= dc_sign_q[c][1];
      end
    end
  end

  // eob_group is eob_pt - 1 and eob_level is min(L_eob, 3) - 1
  always_comb begin
    eob_cost      = '0;
    base_eob_cost = '0;
    for (int s = 0; s < 3; s++) begin
      for (int p = 0; p < 9; p++) begin
        if (eob_size == 2'(s) && eob_group == 4'(p))
          eob_cost |= eob_cost_q[s][p];
      end
      for (int c = 0; c < 4; c++) begin
        for (int l = 0; l < 3; l++) begin
          if (eob_size == 2'(s) && eob_ctx == 2'(c) && eob_level == 2'(l))
            base_eob_cost |= base_eob_q[s][c][l];
        end
      end
    end
  end

  // Readback

  always_comb begin
    cost_read_data = '0;
    for (int s = 0; s < 3; s++) begin
      for (int p = 0; p < 9; p++) begin
        if (is_eob && field_size == 2'(s) && cost_address[3:0] == 4'(p))
          cost_read_data |= eob_cost_q[s][p];
      end
      for (int c = 0; c < 4; c++) begin
        for (int l = 0; l < 3; l++) begin
          if (is_base_eob && field_size == 2'(s) && cost_address[3:2] == 2'(c) && cost_address[1:0] == 2'(l))
            cost_read_data |= base_eob_q[s][c][l];
        end
      end
      for (int c = 0; c < 13; c++) begin
        for (int v = 0; v < 2; v++) begin
          if (is_skip && field_size == 2'(s) && field_ctx == 4'(c) && cost_address[0] == 1'(v))
            cost_read_data |= skip_q[s][c][v];
        end
      end
    end
    for (int c = 0; c < 3; c++) begin
      for (int v = 0; v < 2; v++) begin
        if (is_dc_sign && cost_address[2:1] == 2'(c) && cost_address[0] == 1'(v))
          cost_read_data |= dc_sign_q[c][v];
      end
    end
  end

endmodule
