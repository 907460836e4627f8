// Read sequencer and crossbar.
//
// A pass reads one complete block from its bank, and in round r lane k walks
// candidate r*LANES + k from its last half word to its first, reading in the
// cycles where the slot counter equals k. A pass is started in a slot-3
// cycle, so its first read lands in the next lane-0 slot. The crossbar
// register captures the bank word the cycle after each read, selects the
// half word and drives the read bus shared by all lanes.

module txs_read_seq #(
  parameter int LANES = 3
) (
  input  logic                   core_clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // bank handover from the ingress
  input  logic [1:0]             block_complete,
  output logic [1:0]             pass_take,
  output logic [1:0]             bank_reading,
  output logic                   pass_busy,

  // bank writes from the ingress
  input  logic [1:0]             bank_write,
  input  logic [7:0]             bank_write_address,
  input  logic [127:0]           bank_write_data,

  // descriptor copies
  input  logic [1:0][1:0]        desc_size,
  input  logic [1:0][2:0]        desc_count,
  input  logic [1:0][3:0]        desc_skip_ctx,
  input  logic [1:0][1:0]        desc_dc_ctx,
  input  logic [1:0][15:0]       desc_quant,
  input  logic [1:0][15:0]       desc_round,
  input  logic [1:0][15:0]       desc_dequant,
  input  logic [1:0][15:0]       desc_lambda,
  input  logic [1:0][31:0]       desc_types,
  input  logic [1:0][7:0][12:0]  desc_type_cost,

  // block parameters to the decision unit
  output logic                   param_push,
  output logic [1:0]             param_size,
  output logic [2:0]             param_count,
  output logic [3:0]             param_skip_ctx,
  output logic [1:0]             param_dc_ctx,
  output logic [15:0]            param_lambda,
  output logic [31:0]            param_types,
  output logic [7:0][12:0]       param_type_cost,
  input  logic                   record_taken,

  // bank macro pins
  output logic [1:0]             bank_chip_enable,
  output logic [1:0]             bank_write_enable,
  output logic [1:0][7:0]        bank_address,
  output logic [127:0]           bank_data_in,
  input  logic [1:0][127:0]      bank_data_out,

  // lane read bus and broadcast
  output logic [63:0]            rd_data,
  output logic [LANES-1:0]       rd_valid,
  output logic [LANES-1:0]       rd_first,
  output logic [LANES-1:0]       rd_last,
  output logic [LANES-1:0][1:0]  rd_class,
  output logic [LANES-1:0]       pass_start,
  output logic [LANES-1:0][1:0]  prm_size,
  output logic [LANES-1:0][15:0] prm_quant,
  output logic [LANES-1:0][15:0] prm_round,
  output logic [LANES-1:0][15:0] prm_dequant
);

  // Slot counter

  logic [1:0] slot_q;

  always_ff @(posedge core_clk) begin
    if (reset)
      slot_q <= 2'd0;
    else
      slot_q <= slot_q + 2'd1;
  end

  // Pass state

  logic       pass_active_q;
  logic       pass_bank_q;
  logic       next_bank_q;
  logic [1:0] pass_size_q;
  logic [2:0] pass_count_q;
  logic [1:0] last_round_q;
  logic [1:0] round_q;
  logic [5:0] step_q;
  logic [7:0][1:0] class_q;
  logic [2:0] outstanding_q;
  logic       stall_q;

  logic       start;
  logic       pass_end;
  logic [5:0] last_step;

  always_comb begin
    case (pass_size_q)
      2'd0:    last_step = 6'd3;
      2'd1:    last_step = 6'd15;
      default: last_step = 6'd63;
    endcase
  end

  assign pass_end = pass_active_q & (slot_q == 2'd3) & (step_q == last_step) & (round_q == last_round_q);
  assign start    = (slot_q == 2'd3) & (~pass_active_q | pass_end) & block_complete[next_bank_q] & ~stall_q;

  logic [31:0] start_types;

  assign start_types = desc_types[next_bank_q];

  function automatic logic [1:0] type_class(input logic [3:0] tx_type);
    if (tx_type == 4'd10 || tx_type == 4'd12 || tx_type == 4'd14)
      return 2'd2;
    else if (tx_type == 4'd11 || tx_type == 4'd13 || tx_type == 4'd15)
      return 2'd1;
    else
      return 2'd0;
  endfunction

  // The division stays unsigned and 3 bits wide. Written on int, Verilator
  // 5.046 compiled one scheduled copy of it as a signed 3-bit division.
  function automatic logic [1:0] round_limit(input logic [2:0] count);
    return 2'(count / 3'(LANES));
  endfunction

  always_ff @(posedge core_clk) begin
    if (reset) begin
      pass_active_q <= 1'b0;
      pass_bank_q   <= 1'b0;
      next_bank_q   <= 1'b0;
      pass_size_q   <= 2'd0;
      pass_count_q  <= 3'd0;
      last_round_q  <= 2'd0;
      round_q       <= 2'd0;
      step_q        <= 6'd0;
      class_q       <= '0;
    end
    else if (start) begin
      pass_active_q <= 1'b1;
      pass_bank_q   <= next_bank_q;
      next_bank_q   <= ~next_bank_q;
      pass_size_q   <= desc_size[next_bank_q];
      pass_count_q  <= desc_count[next_bank_q];
      last_round_q  <= round_limit(desc_count[next_bank_q]);
      round_q       <= 2'd0;
      step_q        <= 6'd0;
      for (int k = 0; k < 8; k++)
        class_q[k] <= type_class(start_types[4*k +: 4]);
    end
    else if (pass_active_q && slot_q == 2'd3) begin
      if (pass_end) begin
        pass_active_q <= 1'b0;
      end
      else if (step_q == last_step) begin
        step_q  <= 6'd0;
        round_q <= round_q + 2'd1;
      end
      else begin
        step_q <= step_q + 6'd1;
      end
    end
  end

  assign pass_take[0] = start & ~next_bank_q;
  assign pass_take[1] = start & next_bank_q;

  assign bank_reading[0] = pass_active_q & ~pass_bank_q;
  assign bank_reading[1] = pass_active_q & pass_bank_q;

  // Credit: a pass may start only while records queued plus blocks in flight
  // are fewer than four

  logic [2:0] outstanding_d;

  always_comb begin
    outstanding_d = outstanding_q;
    if (start && !record_taken)
      outstanding_d = outstanding_q + 3'd1;
    else if (!start && record_taken)
      outstanding_d = outstanding_q - 3'd1;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      outstanding_q <= 3'd0;
      stall_q       <= 1'b0;
    end
    else begin
      outstanding_q <= outstanding_d;
      stall_q       <= (outstanding_d >= 3'd4);
    end
  end

  assign pass_busy = pass_active_q | (outstanding_q != 3'd0);

  // Parameter queue push

  logic            push_q;
  logic            push_bank_q;

  always_ff @(posedge core_clk) begin
    if (reset)
      push_q <= 1'b0;
    else
      push_q <= start;
  end

  always_ff @(posedge core_clk) begin
    if (start)
      push_bank_q <= next_bank_q;
  end

  assign param_push      = push_q;
  assign param_size      = desc_size[push_bank_q];
  assign param_count     = desc_count[push_bank_q];
  assign param_skip_ctx  = desc_skip_ctx[push_bank_q];
  assign param_dc_ctx    = desc_dc_ctx[push_bank_q];
  assign param_lambda    = desc_lambda[push_bank_q];
  assign param_types     = desc_types[push_bank_q];
  assign param_type_cost = desc_type_cost[push_bank_q];

  // Read address

  logic [3:0] candidate_wide;
  logic [2:0] candidate;
  logic       slot_valid;
  logic [5:0] half_word;

  assign candidate_wide = 4'(int'(round_q) * LANES + int'(slot_q));
  assign candidate      = candidate_wide[2:0];
  assign slot_valid     = pass_active_q & (int'(slot_q) < LANES) & (candidate_wide <= {1'b0, pass_count_q});
  assign half_word  = last_step - step_q;

  // Address stage (cycle -1)

  logic       read_valid_a_q;
  logic       read_bank_a_q;
  logic [7:0] read_address_a_q;
  logic       half_a_q;
  logic [1:0] lane_a_q;
  logic       first_a_q;
  logic       last_a_q;
  logic [1:0] class_a_q;
  logic       start_a_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      read_valid_a_q <= 1'b0;
      start_a_q      <= 1'b0;
    end
    else begin
      read_valid_a_q <= slot_valid;
      start_a_q      <= slot_valid & (slot_q == 2'd0) & (round_q == 2'd0) & (step_q == 6'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (slot_valid) begin
      read_bank_a_q    <= pass_bank_q;
      read_address_a_q <= {candidate, half_word[5:1]};
      half_a_q         <= half_word[0];
      lane_a_q         <= slot_q;
      first_a_q        <= (step_q == 6'd0);
      last_a_q         <= (step_q == last_step);
      class_a_q        <= class_q[candidate];
    end
  end

  // Bank pins: a bank is never written while it is read

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank_port
    logic read_here;
    assign read_here               = read_valid_a_q & (read_bank_a_q == 1'(bank));
    assign bank_chip_enable[bank]  = read_here | bank_write[bank];
    assign bank_write_enable[bank] = bank_write[bank];
    assign bank_address[bank]      = read_here ? read_address_a_q : bank_write_address;
  end

  assign bank_data_in = bank_write_data;

  // Bank output stage (cycle 0)

  logic       read_valid_b_q;
  logic       read_bank_b_q;
  logic       half_b_q;
  logic [1:0] lane_b_q;
  logic       first_b_q;
  logic       last_b_q;
  logic [1:0] class_b_q;
  logic       start_b_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      read_valid_b_q <= 1'b0;
      start_b_q      <= 1'b0;
    end
    else begin
      read_valid_b_q <= read_valid_a_q;
      start_b_q      <= start_a_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_valid_a_q) begin
      read_bank_b_q <= read_bank_a_q;
      half_b_q      <= half_a_q;
      lane_b_q      <= lane_a_q;
      first_b_q     <= first_a_q;
      last_b_q      <= last_a_q;
      class_b_q     <= class_a_q;
    end
  end

  // Crossbar register (cycle 1)

  logic [127:0] bank_word;
  logic [63:0]  crossbar_q;

  assign bank_word = bank_data_out[read_bank_b_q];

  logic crossbar_clock;

  txs_clock_gate u_crossbar_gate (
    .clk         (core_clk),
    .enable      (read_valid_b_q),
    .test_enable (scan_en),
    .gated_clk   (crossbar_clock)
  );

  always_ff @(posedge crossbar_clock)
    crossbar_q <= half_b_q ? bank_word[127:64] : bank_word[63:0];

  assign rd_data = crossbar_q;

  // Per-lane flags and broadcast registers. The broadcast copies are left
  // for synthesis to merge into one set: placed with a single copy, they
  // kept 400 ps or more of slack to the farthest lane.

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_broadcast
    logic       slot_here;
    logic       valid_q;
    logic       first_q;
    logic       last_q;
    logic [1:0] class_lane_q;

    logic        start_q;
    logic [1:0]  size_q;
    logic [15:0] quant_q;
    logic [15:0] rounding_q;
    logic [15:0] dequant_q;

    assign slot_here = read_valid_b_q & (lane_b_q == 2'(lane));

    always_ff @(posedge core_clk) begin
      if (reset)
        valid_q <= 1'b0;
      else
        valid_q <= slot_here;
    end

    always_ff @(posedge core_clk) begin
      if (slot_here) begin
        first_q      <= first_b_q;
        last_q       <= last_b_q;
        class_lane_q <= class_b_q;
      end
    end

    always_ff @(posedge core_clk) begin
      if (reset)
        start_q <= 1'b0;
      else
        start_q <= start_b_q;
    end

    always_ff @(posedge core_clk) begin
      if (start) begin
        size_q     <= desc_size[next_bank_q];
        quant_q    <= desc_quant[next_bank_q];
        rounding_q <= desc_round[next_bank_q];
        dequant_q  <= desc_dequant[next_bank_q];
      end
    end

    assign rd_valid[lane]    = valid_q;
    assign rd_first[lane]    = first_q;
    assign rd_last[lane]     = last_q;
    assign rd_class[lane]    = class_lane_q;
    assign pass_start[lane]  = start_q;
    assign prm_size[lane]    = size_q;
    assign prm_quant[lane]   = quant_q;
    assign prm_round[lane]   = rounding_q;
    assign prm_dequant[lane] = dequant_q;
  end

endmodule
