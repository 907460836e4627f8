// Decision unit.
//
// Lane results arrive at most one per cycle and in candidate order, so one
// pipeline completes every candidate's rate, multiplies it by lambda, forms
// its RD cost and keeps the block's best so far. Each result takes its own
// copy of the block parameters at the input stage, which frees the block's
// parameter queue entry with its last candidate. The best record of a block
// is written to the record queue, whose head drives the decision port.

module txs_decision #(
  parameter int LANES = 3
) (
  input  logic                   core_clk,
  input  logic                   reset,
  input  logic                   reset_early,
  input  logic                   scan_en,

  // block parameters at pass start
  input  logic                   param_push,
  input  logic [1:0]             param_size,
  input  logic [2:0]             param_count,
  input  logic [3:0]             param_skip_ctx,
  input  logic [1:0]             param_dc_ctx,
  input  logic [15:0]            param_lambda,
  input  logic [31:0]            param_types,
  input  logic [7:0][12:0]       param_type_cost,

  // lane results
  input  logic [LANES-1:0]       res_valid,
  input  logic [LANES-1:0][23:0] res_rate,
  input  logic [LANES-1:0][38:0] res_dist,
  input  logic [LANES-1:0][8:0]  res_eob,
  input  logic [LANES-1:0][1:0]  res_eob_level,
  input  logic [LANES-1:0]       res_dc_nz,
  input  logic [LANES-1:0]       res_dc_sign,

  // cost registers
  input  logic                   cost_write,
  input  logic [7:0]             cost_address,
  input  logic [12:0]            cost_write_data,
  output logic                   cost_mapped,
  output logic [12:0]            cost_read_data,

  // decision port
  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic [127:0]           dec_data,
  output logic                   record_taken
);

  // Parameter queue

  logic [1:0]       queue_size_q      [4];
  logic [2:0]       queue_count_q     [4];
  logic [3:0]       queue_skip_ctx_q  [4];
  logic [1:0]       queue_dc_ctx_q    [4];
  logic [15:0]      queue_lambda_q    [4];
  logic [31:0]      queue_types_q     [4];
  logic [7:0][12:0] queue_type_cost_q [4];
  logic [1:0]       param_write_q;
  logic [1:0]       param_read_q;

  for (genvar entry = 0; entry < 4; entry++) begin : gen_param_entry
    logic entry_clock;

    txs_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (param_push & (param_write_q == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [1:0]       size_q;
    logic [2:0]       count_q;
    logic [3:0]       skip_ctx_q;
    logic [1:0]       dc_ctx_q;
    logic [15:0]      lambda_q;
    logic [31:0]      types_q;
    logic [7:0][12:0] type_cost_q;

    always_ff @(posedge entry_clock) begin
      size_q      <= param_size;
      count_q     <= param_count;
      skip_ctx_q  <= param_skip_ctx;
      dc_ctx_q    <= param_dc_ctx;
      lambda_q    <= param_lambda;
      types_q     <= param_types;
      type_cost_q <= param_type_cost;
    end

    assign queue_size_q[entry]      = size_q;
    assign queue_count_q[entry]     = count_q;
    assign queue_skip_ctx_q[entry]  = skip_ctx_q;
    assign queue_dc_ctx_q[entry]    = dc_ctx_q;
    assign queue_lambda_q[entry]    = lambda_q;
    assign queue_types_q[entry]     = types_q;
    assign queue_type_cost_q[entry] = type_cost_q;
  end

  // Lane result select

  logic        result_valid;
  logic [23:0] result_rate;
  logic [38:0] result_dist;
  logic [8:0]  result_eob;
  logic [1:0]  result_eob_level;
  logic        result_dc_nz;
  logic        result_dc_sign;

  always_comb begin
    result_valid     = 1'b0;
    result_rate      = '0;
    result_dist      = '0;
    result_eob       = '0;
    result_eob_level = '0;
    result_dc_nz     = 1'b0;
    result_dc_sign   = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (res_valid[lane]) begin
        result_valid     |= 1'b1;
        result_rate      |= res_rate[lane];
        result_dist      |= res_dist[lane];
        result_eob       |= res_eob[lane];
        result_eob_level |= res_eob_level[lane];
        result_dc_nz     |= res_dc_nz[lane];
        result_dc_sign   |= res_dc_sign[lane];
      end
    end
  end

  // Candidate position in the head block

  logic [2:0]  candidate_q;
  logic [1:0]  head_size;
  logic [3:0]  head_skip_ctx;
  logic [1:0]  head_dc_ctx;
  logic [15:0] head_lambda;
  logic        head_last;

  assign head_size      = queue_size_q[param_read_q];
  assign head_skip_ctx  = queue_skip_ctx_q[param_read_q];
  assign head_dc_ctx    = queue_dc_ctx_q[param_read_q];
  assign head_lambda    = queue_lambda_q[param_read_q];
  assign head_last      = (candidate_q == queue_count_q[param_read_q]);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      param_write_q <= 2'd0;
      param_read_q  <= 2'd0;
      candidate_q   <= 3'd0;
    end
    else begin
      if (param_push)
        param_write_q <= param_write_q + 2'd1;
      if (result_valid) begin
        if (head_last) begin
          param_read_q <= param_read_q + 2'd1;
          candidate_q  <= 3'd0;
        end
        else begin
          candidate_q <= candidate_q + 3'd1;
        end
      end
    end
  end

  // Candidate types and type costs of the head block, in candidate order.
  // They are reloaded from the head entry while the block has seen no result
  // and shift by one with every result, so the input stage reads a flop.

  logic [7:0][3:0]  type_order_q;
  logic [7:0][12:0] type_cost_order_q;
  logic [3:0]       head_type;
  logic [12:0]      head_type_cost;

  always_ff @(posedge core_clk) begin
    if (result_valid) begin
      type_order_q      <= {4'd0, type_order_q[7:1]};
      type_cost_order_q <= {13'd0, type_cost_order_q[7:1]};
    end
    else if (candidate_q == 3'd0) begin
      type_order_q      <= queue_types_q[param_read_q];
      type_cost_order_q <= queue_type_cost_q[param_read_q];
    end
  end

  assign head_type      = type_order_q[0];
  assign head_type_cost = type_cost_order_q[0];

  // Cost registers

  logic [12:0] skip_cost_coded;
  logic [12:0] skip_cost_skipped;
  logic [12:0] dc_positive_cost;
  logic [12:0] dc_negative_cost;
  logic [12:0] eob_cost;
  logic [12:0] base_eob_cost;
  logic [7:0]  eob_index;
  logic [3:0]  eob_group;
  logic [1:0]  eob_ctx;

  txs_decision_costs u_costs (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .cost_write        (cost_write),
    .cost_address      (cost_address),
    .cost_write_data   (cost_write_data),
    .cost_mapped       (cost_mapped),
    .cost_read_data    (cost_read_data),
    .skip_size         (head_size),
    .skip_ctx          (head_skip_ctx),
    .skip_cost_coded   (skip_cost_coded),
    .skip_cost_skipped (skip_cost_skipped),
    .dc_ctx            (head_dc_ctx),
    .dc_positive_cost  (dc_positive_cost),
    .dc_negative_cost  (dc_negative_cost),
    .eob_size          (head_size),
    .eob_group         (eob_group),
    .eob_ctx           (eob_ctx),
    .eob_level         (result_eob_level - 2'd1),
    .eob_cost          (eob_cost),
    .base_eob_cost     (base_eob_cost)
  );

  // Block costs of the head entry, registered every cycle. The first result
  // of a block comes at least twelve cycles after the last result of the
  // block before, so these registers have settled long before it is used.

  logic [12:0] head_skip_coded_q;
  logic [12:0] head_skip_skipped_q;
  logic [12:0] head_dc_positive_q;
  logic [12:0] head_dc_negative_q;

  always_ff @(posedge core_clk) begin
    head_skip_coded_q   <= skip_cost_coded;
    head_skip_skipped_q <= skip_cost_skipped;
    head_dc_positive_q  <= dc_positive_cost;
    head_dc_negative_q  <= dc_negative_cost;
  end

  // End-of-block group (eob_pt - 1) and context

  assign eob_index = 8'(result_eob - 9'd1);

  always_comb begin
    eob_group = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (eob_index[bit_index])
        eob_group = 4'(bit_index + 1);
    end
  end

  always_comb begin
    if (eob_index == 8'd0)
      eob_ctx = 2'd0;
    else if (eob_index <= (8'd2 << (2 * head_size)))
      eob_ctx = 2'd1;
    else if (eob_index <= (8'd4 << (2 * head_size)))
      eob_ctx = 2'd2;
    else
      eob_ctx = 2'd3;
  end

  // Input stage (cycle 14)

  logic        valid_in_q;
  logic        first_in_q;
  logic        last_in_q;
  logic [2:0]  index_in_q;
  logic [3:0]  type_in_q;
  logic [8:0]  eob_in_q;
  logic        eob_zero_in_q;
  logic [38:0] dist_in_q;
  logic [15:0] lambda_in_q;
  logic [23:0] rate_in_q;
  logic [13:0] fixed_in_q;
  logic [12:0] dc_in_q;
  logic [12:0] skip_in_q;
  logic [12:0] eob_cost_in_q;
  logic [12:0] base_eob_in_q;
  logic [3:0]  extra_in_q;
  logic [12:0] dc_cost;

  always_comb begin
    if (!result_dc_nz)
      dc_cost = 13'd0;
    else if (result_dc_sign)
      dc_cost = head_dc_negative_q;
    else
      dc_cost = head_dc_positive_q;
  end

  always_ff @(posedge core_clk) begin
    if (reset)
      valid_in_q <= 1'b0;
    else
      valid_in_q <= result_valid;
  end

  always_ff @(posedge core_clk) begin
    first_in_q     <= (candidate_q == 3'd0);
    last_in_q      <= head_last;
    index_in_q     <= candidate_q;
    type_in_q      <= head_type;
    eob_in_q       <= result_eob;
    eob_zero_in_q  <= (result_eob == 9'd0);
    dist_in_q      <= result_dist;
    lambda_in_q    <= head_lambda;
    skip_in_q      <= head_skip_skipped_q;
    eob_cost_in_q  <= eob_cost;
    base_eob_in_q  <= base_eob_cost;
    extra_in_q     <= (eob_group == 4'd0) ? 4'd0 : eob_group - 4'd1;
    rate_in_q      <= result_rate;
    fixed_in_q     <= 14'(head_type_cost) + 14'(head_skip_coded_q);
    dc_in_q        <= dc_cost;
  end

  // Rate complete (cycle 15)

  logic        valid_rate_q;
  logic        first_rate_q;
  logic        last_rate_q;
  logic [2:0]  index_rate_q;
  logic [3:0]  type_rate_q;
  logic [8:0]  eob_rate_q;
  logic [38:0] dist_rate_q;
  logic [15:0] lambda_rate_q;
  logic [23:0] rate_q;

  always_ff @(posedge core_clk) begin
    if (reset)
      valid_rate_q <= 1'b0;
    else
      valid_rate_q <= valid_in_q;
  end

  always_ff @(posedge core_clk) begin
    first_rate_q  <= first_in_q;
    last_rate_q   <= last_in_q;
    index_rate_q  <= index_in_q;
    type_rate_q   <= type_in_q;
    eob_rate_q    <= eob_in_q;
    dist_rate_q   <= dist_in_q;
    lambda_rate_q <= lambda_in_q;
    if (eob_zero_in_q)
      rate_q <= 24'(skip_in_q);
    else
      rate_q <= rate_in_q + 24'(fixed_in_q) + 24'(dc_in_q) + 24'(eob_cost_in_q) + 24'(base_eob_in_q) + {11'd0, extra_in_q, 9'd0};
  end

  // R x lambda, four partial products (cycle 16)

  logic        valid_product_q;
  logic        first_product_q;
  logic        last_product_q;
  logic [2:0]  index_product_q;
  logic [3:0]  type_product_q;
  logic [8:0]  eob_product_q;
  logic [38:0] dist_product_q;
  logic [23:0] rate_product_q;
  logic [3:0][27:0] product_q;

  always_ff @(posedge core_clk) begin
    if (reset)
      valid_product_q <= 1'b0;
    else
      valid_product_q <= valid_rate_q;
  end

  always_ff @(posedge core_clk) begin
    first_product_q <= first_rate_q;
    last_product_q  <= last_rate_q;
    index_product_q <= index_rate_q;
    type_product_q  <= type_rate_q;
    eob_product_q   <= eob_rate_q;
    dist_product_q  <= dist_rate_q;
    rate_product_q  <= rate_q;
    for (int slice = 0; slice < 4; slice++)
      product_q[slice] <= rate_q * lambda_rate_q[4*slice +: 4];
  end

  // (R x lambda + 256) >> 9 (cycle 17)

  logic        valid_scaled_q;
  logic        first_scaled_q;
  logic        last_scaled_q;
  logic [2:0]  index_scaled_q;
  logic [3:0]  type_scaled_q;
  logic [8:0]  eob_scaled_q;
  logic [38:0] dist_scaled_q;
  logic [23:0] rate_scaled_q;
  logic [31:0] scaled_q;
  logic [40:0] product_sum;

  assign product_sum = 41'(product_q[0]) + {9'd0, product_q[1], 4'd0} + {5'd0, product_q[2], 8'd0} + {1'd0, product_q[3], 12'd0} + 41'd256;

  always_ff @(posedge core_clk) begin
    if (reset)
      valid_scaled_q <= 1'b0;
    else
      valid_scaled_q <= valid_product_q;
  end

  always_ff @(posedge core_clk) begin
    first_scaled_q <= first_product_q;
    last_scaled_q  <= last_product_q;
    index_scaled_q <= index_product_q;
    type_scaled_q  <= type_product_q;
    eob_scaled_q   <= eob_product_q;
    dist_scaled_q  <= dist_product_q;
    rate_scaled_q  <= rate_product_q;
    scaled_q       <= 32'(product_sum >> 9);
  end

  // Cost (cycle 18)

  logic        valid_final_q;
  logic        first_final_q;
  logic        last_final_q;
  logic [2:0]  index_final_q;
  logic [3:0]  type_final_q;
  logic [8:0]  eob_final_q;
  logic [38:0] dist_final_q;
  logic [23:0] rate_final_q;
  logic [47:0] cost_q;

  always_ff @(posedge core_clk) begin
    if (reset)
      valid_final_q <= 1'b0;
    else
      valid_final_q <= valid_scaled_q;
  end

  always_ff @(posedge core_clk) begin
    first_final_q <= first_scaled_q;
    last_final_q  <= last_scaled_q;
    index_final_q <= index_scaled_q;
    type_final_q  <= type_scaled_q;
    eob_final_q   <= eob_scaled_q;
    dist_final_q  <= dist_scaled_q;
    rate_final_q  <= rate_scaled_q;
    cost_q        <= 48'(scaled_q) + {2'd0, dist_scaled_q, 7'd0};
  end

  // Best candidate of the block (cycle 19)

  logic          best_done_q;
  logic [126:0]  best_q;
  logic          better;

  assign better = first_final_q | (cost_q < best_q[126:79]);

  always_ff @(posedge core_clk) begin
    if (reset)
      best_done_q <= 1'b0;
    else
      best_done_q <= valid_final_q & last_final_q;
  end

  logic best_clock;

  txs_clock_gate u_best_gate (
    .clk         (core_clk),
    .enable      (valid_final_q & better),
    .test_enable (scan_en),
    .gated_clk   (best_clock)
  );

  always_ff @(posedge best_clock)
    best_q <= {cost_q, dist_final_q, rate_final_q, eob_final_q, type_final_q, index_final_q};

  // Record queue (cycle 20)

  logic [126:0] record_q [4];
  logic [1:0]   record_write_q;
  logic [1:0]   record_read_q;
  logic [2:0]   record_count_q;
  logic [2:0]   record_count_d;
  logic         dec_valid_q;
  logic         pop;

  assign pop = dec_valid_q & dec_ready;

  for (genvar entry = 0; entry < 4; entry++) begin : gen_record_entry
    logic entry_clock;

    txs_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (best_done_q & (record_write_q == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [126:0] entry_q;

    always_ff @(posedge entry_clock)
      entry_q <= best_q;

    assign record_q[entry] = entry_q;
  end

  always_comb begin
    record_count_d = record_count_q;
    if (best_done_q && !pop)
      record_count_d = record_count_q + 3'd1;
    else if (!best_done_q && pop)
      record_count_d = record_count_q - 3'd1;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      record_write_q <= 2'd0;
      record_read_q  <= 2'd0;
      record_count_q <= 3'd0;
    end
    else begin
      record_count_q <= record_count_d;
      if (best_done_q)
        record_write_q <= record_write_q + 2'd1;
      if (pop)
        record_read_q <= record_read_q + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset || reset_early)
      dec_valid_q <= 1'b0;
    else
      dec_valid_q <= (record_count_d != 3'd0);
  end

  assign dec_valid    = dec_valid_q;
  assign dec_data     = {1'b0, record_q[record_read_q]};
  assign record_taken = pop;

endmodule
