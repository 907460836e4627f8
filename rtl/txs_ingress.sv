// Coefficient port ingress.
//
// Beats are registered at the port and then either land in the descriptor
// copy of the bank being filled or are paired into 128-bit bank words. Blocks
// alternate between the two banks. coef_ready is computed one cycle ahead
// from the state after the current beat, so it can come straight from a flop.

module txs_ingress (
  input  logic                  core_clk,
  input  logic                  reset,
  input  logic                  reset_early,
  input  logic                  scan_en,

  // coefficient port
  input  logic                  coef_valid,
  output logic                  coef_ready,
  input  logic [63:0]           coef_data,

  // control
  input  logic                  enable,
  output logic                  partial_block,
  output logic                  desc_error,

  // bank handover to the read sequencer
  output logic [1:0]            block_complete,
  input  logic [1:0]            pass_take,
  input  logic [1:0]            bank_reading,

  // bank writes
  output logic [1:0]            bank_write,
  output logic [7:0]            bank_write_address,
  output logic [127:0]          bank_write_data,

  // descriptor copies, one per bank
  output logic [1:0][1:0]       desc_size,
  output logic [1:0][2:0]       desc_count,
  output logic [1:0][3:0]       desc_skip_ctx,
  output logic [1:0][1:0]       desc_dc_ctx,
  output logic [1:0][15:0]      desc_quant,
  output logic [1:0][15:0]      desc_round,
  output logic [1:0][15:0]      desc_dequant,
  output logic [1:0][15:0]      desc_lambda,
  output logic [1:0][31:0]      desc_types,
  output logic [1:0][7:0][12:0] desc_type_cost
);

  // Beat position

  logic       in_coef_q;
  logic [1:0] desc_beat_q;
  logic [2:0] candidate_q;
  logic [5:0] beat_q;
  logic       fill_bank_q;
  logic [1:0] block_size_q;
  logic [2:0] block_count_q;
  logic       coef_ready_q;

  logic       accept;
  logic [1:0] beat0_size;
  logic [5:0] last_beat;
  logic       last_of_candidate;
  logic       last_of_block;

  logic       in_coef_d;
  logic [1:0] desc_beat_d;
  logic [2:0] candidate_d;
  logic [5:0] beat_d;
  logic       fill_bank_d;

  assign accept     = coef_valid & coef_ready_q;
  assign beat0_size = (coef_data[1:0] == 2'd3) ? 2'd2 : coef_data[1:0];

  always_comb begin
    case (block_size_q)
      2'd0:    last_beat = 6'd3;
      2'd1:    last_beat = 6'd15;
      default: last_beat = 6'd63;
    endcase
  end

  assign last_of_candidate = (beat_q == last_beat);
  assign last_of_block     = last_of_candidate & (candidate_q == block_count_q);

  always_comb begin
    in_coef_d   = in_coef_q;
    desc_beat_d = desc_beat_q;
    candidate_d = candidate_q;
    beat_d      = beat_q;
    fill_bank_d = fill_bank_q;

    if (accept) begin
      if (!in_coef_q) begin
        desc_beat_d = desc_beat_q + 2'd1;
        if (desc_beat_q == 2'd3) begin
          in_coef_d   = 1'b1;
          candidate_d = 3'd0;
          beat_d      = 6'd0;
        end
      end
      else if (last_of_block) begin
        in_coef_d   = 1'b0;
        desc_beat_d = 2'd0;
        fill_bank_d = ~fill_bank_q;
      end
      else if (last_of_candidate) begin
        candidate_d = candidate_q + 3'd1;
        beat_d      = 6'd0;
      end
      else begin
        beat_d = beat_q + 6'd1;
      end
    end
  end

  // Ready for the next beat

  logic [1:0] desc_held_q;
  logic       ready_d;

  always_comb begin
    if (!in_coef_d)
      ready_d = (desc_beat_d != 2'd0) | ~desc_held_q[fill_bank_d];
    else
      ready_d = ~bank_reading[fill_bank_d];
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      in_coef_q     <= 1'b0;
      desc_beat_q   <= 2'd0;
      candidate_q   <= 3'd0;
      beat_q        <= 6'd0;
      fill_bank_q   <= 1'b0;
      block_size_q  <= 2'd0;
      block_count_q <= 3'd0;
    end
    else begin
      in_coef_q   <= in_coef_d;
      desc_beat_q <= desc_beat_d;
      candidate_q <= candidate_d;
      beat_q      <= beat_d;
      fill_bank_q <= fill_bank_d;
      if (accept && !in_coef_q && desc_beat_q == 2'd0) begin
        block_size_q  <= beat0_size;
        block_count_q <= coef_data[4:2];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset || reset_early)
      coef_ready_q <= 1'b0;
    else
      coef_ready_q <= enable & ready_d;
  end

  assign coef_ready = coef_ready_q;

  // Port register

  logic [63:0] port_data_q;
  logic        port_valid_q;
  logic        port_coef_q;
  logic [1:0]  port_desc_beat_q;
  logic        port_bank_q;
  logic [7:0]  port_word_q;
  logic        port_odd_q;
  logic        port_last_q;

  always_ff @(posedge core_clk) begin
    if (reset)
      port_valid_q <= 1'b0;
    else
      port_valid_q <= accept;
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      port_data_q      <= coef_data;
      port_coef_q      <= in_coef_q;
      port_desc_beat_q <= desc_beat_q;
      port_bank_q      <= fill_bank_q;
      port_word_q      <= {candidate_q, beat_q[5:1]};
      port_odd_q       <= beat_q[0];
      port_last_q      <= last_of_block;
    end
  end

  // Word pairing and bank write

  logic [63:0] even_half_q;
  logic        word_write;

  assign word_write = port_valid_q & port_coef_q & port_odd_q;

  always_ff @(posedge core_clk) begin
    if (port_valid_q && port_coef_q && !port_odd_q)
      even_half_q <= port_data_q;
  end

  assign bank_write[0]      = word_write & ~port_bank_q;
  assign bank_write[1]      = word_write & port_bank_q;
  assign bank_write_address = port_word_q;
  assign bank_write_data    = {port_data_q, even_half_q};

  // Descriptor copies. Each beat of each copy is a register on its own
  // gated clock, and the reserved codes are mapped where the copy is read.

  logic desc_write;
  assign desc_write = port_valid_q & ~port_coef_q;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_copy
    logic [63:0] copy_q [4];

    for (genvar beat = 0; beat < 4; beat++) begin : gen_beat
      logic beat_clock;

      txs_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (desc_write & (port_bank_q == 1'(bank)) & (port_desc_beat_q == 2'(beat))),
        .test_enable (scan_en),
        .gated_clk   (beat_clock)
      );

      logic [63:0] word_q;

      always_ff @(posedge beat_clock)
        word_q <= port_data_q;

      assign copy_q[beat] = word_q;
    end

    assign desc_size[bank]      = (copy_q[0][1:0] == 2'd3) ? 2'd2 : copy_q[0][1:0];
    assign desc_count[bank]     = copy_q[0][4:2];
    assign desc_skip_ctx[bank]  = (copy_q[0][8:5] > 4'd12) ? 4'd12 : copy_q[0][8:5];
    assign desc_dc_ctx[bank]    = (copy_q[0][10:9] == 2'd3) ? 2'd2 : copy_q[0][10:9];
    assign desc_quant[bank]     = copy_q[0][31:16];
    assign desc_round[bank]     = copy_q[0][47:32];
    assign desc_dequant[bank]   = copy_q[0][63:48];
    assign desc_lambda[bank]    = copy_q[1][15:0];
    assign desc_types[bank]     = copy_q[1][47:16];

    for (genvar k = 0; k < 4; k++) begin : gen_type_cost
      assign desc_type_cost[bank][k]     = copy_q[2][16*k +: 13];
      assign desc_type_cost[bank][k + 4] = copy_q[3][16*k +: 13];
    end
  end

  // Bank state

  logic [1:0] complete_q;
  logic       block_done;
  logic       desc_start;

  assign block_done = port_valid_q & port_coef_q & port_last_q;
  assign desc_start = desc_write & (port_desc_beat_q == 2'd0);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      desc_held_q <= 2'b00;
      complete_q  <= 2'b00;
    end
    else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (pass_take[bank]) begin
          desc_held_q[bank] <= 1'b0;
          complete_q[bank]  <= 1'b0;
        end
        else begin
          if (desc_start && port_bank_q == 1'(bank))
            desc_held_q[bank] <= 1'b1;
          if (block_done && port_bank_q == 1'(bank))
            complete_q[bank] <= 1'b1;
        end
      end
    end
  end

  assign block_complete = complete_q;

  // Status

  logic reserved_code;
  logic desc_error_q;

  assign reserved_code = (port_data_q[1:0] == 2'd3) | (port_data_q[8:5] > 4'd12) | (port_data_q[10:9] == 2'd3);

  always_ff @(posedge core_clk) begin
    if (reset)
      desc_error_q <= 1'b0;
    else
      desc_error_q <= desc_start & reserved_code;
  end

  assign desc_error    = desc_error_q;
  assign partial_block = in_coef_q | (desc_beat_q != 2'd0) | port_valid_q;

endmodule
