// Lane partition: quantizes and costs one candidate at a time
//
// A half word of four coefficients arrives at most every fourth cycle and
// shifts out of the input register highest scan index first, one coefficient
// per cycle into a single pipeline. The quantizer, scan walker, line-buffer
// contexts, cost memories and the rate and distortion sums follow the stage
// numbering of the latency table, counted from the bank read. Parameters are
// copied at pass start and again at each candidate's first coefficient, so a
// candidate keeps its own values while the next pass starts behind it.

module txs_lane (
  input  logic        core_clk,
  input  logic        lane_rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  input  logic        rd_first,
  input  logic        rd_last,
  input  logic [1:0]  rd_class,
  input  logic        pass_start,
  input  logic [1:0]  prm_size,
  input  logic [15:0] prm_quant,
  input  logic [15:0] prm_round,
  input  logic [15:0] prm_dequant,
  input  logic        tbl_we,
  input  logic        tbl_re,
  input  logic        tbl_sel,
  input  logic        tbl_half,
  input  logic [6:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] tbl_rdata,
  output logic        res_valid,
  output logic [23:0] res_rate,
  output logic [38:0] res_dist,
  output logic [8:0]  res_eob,
  output logic [1:0]  res_eob_level,
  output logic        res_dc_nz,
  output logic        res_dc_sign
);

  // Chains are stitched by the flow
  assign scan_out = 2'b00;

  // Pass parameters
  logic [1:0]  pass_size;
  logic [15:0] pass_quant;
  logic [15:0] pass_round;
  logic [15:0] pass_dequant;

  always_ff @(posedge core_clk) begin
    if (pass_start) begin
      pass_size    <= prm_size;
      pass_quant   <= prm_quant;
      pass_round   <= prm_round;
      pass_dequant <= prm_dequant;
    end
  end

  // Candidate parameters. The bypass covers a pass_start that arrives with
  // the pass's first half word.
  logic [1:0]  candidate_size;
  logic [15:0] candidate_quant;
  logic [15:0] candidate_round;
  logic [15:0] candidate_dequant;
  logic        candidate_diagonal;

  always_ff @(posedge core_clk) begin
    if (rd_valid && rd_first) begin
      candidate_size     <= pass_start ? prm_size : pass_size;
      candidate_quant    <= pass_start ? prm_quant : pass_quant;
      candidate_round    <= pass_start ? prm_round : pass_round;
      candidate_dequant  <= pass_start ? prm_dequant : pass_dequant;
      candidate_diagonal <= rd_class == 2'd0;
    end
  end

  // Input register, shifted up one coefficient per cycle
  logic [63:0] half_word;
  logic        half_first;
  logic        half_last;
  logic [3:0]  slot;

  always_ff @(posedge core_clk) begin
    if (rd_valid)
      half_word <= rd_data;
    else
      half_word <= {half_word[47:0], 16'd0};
  end

  always_ff @(posedge core_clk) begin
    if (rd_valid) begin
      half_first <= rd_first;
      half_last  <= rd_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (lane_rst)
      slot <= 4'd0;
    else
      slot <= {slot[2:0], rd_valid};
  end

  // Stage 3 control
  logic valid_s3;
  logic first_s3;
  logic last_s3;

  assign valid_s3 = |slot;
  assign first_s3 = slot[0] & half_first;
  assign last_s3  = slot[3] & half_last;

  // Control pipeline, stages 4 to 10
  logic [10:4] valid;
  logic [9:4]  first;
  logic [10:4] last;

  always_ff @(posedge core_clk) begin
    if (lane_rst) begin
      valid <= '0;
      first <= '0;
      last  <= '0;
    end
    else begin
      valid <= {valid[9:4], valid_s3};
      first <= {first[8:4], first_s3};
      last  <= {last[9:4], last_s3};
    end
  end

  // Stages 3 and 4: quantizer
  logic [15:0] magnitude_s4;
  logic        sign_s4;
  logic [14:0] level_s5;

  txs_lane_quant u_quant (
    .clk          (core_clk),
    .coefficient  (half_word[63:48]),
    .quant        (candidate_quant),
    .round        (candidate_round),
    .magnitude_s4 (magnitude_s4),
    .sign_s4      (sign_s4),
    .level_s5     (level_s5)
  );

  // Stage 4: scan walker
  logic [1:0] walk_size;
  logic       walk_diagonal;
  logic       diagonal_s5;
  logic [15:0] select_s5;
  logic       line_end_s5;
  logic [8:0] count_s5;
  logic [6:0] base_offset_s5;
  logic [3:0] base_carry_s5;
  logic       base_fixed_s5;
  logic [5:0] range_offset_s5;
  logic [2:0] range_carry_s5;

  always_ff @(posedge core_clk) begin
    if (first_s3) begin
      walk_size     <= candidate_size;
      walk_diagonal <= candidate_diagonal;
    end
  end

  always_ff @(posedge core_clk) begin
    diagonal_s5 <= walk_diagonal;
  end

  txs_lane_walk u_walk (
    .clk             (core_clk),
    .valid           (valid[4]),
    .first           (first[4]),
    .last            (last[4]),
    .size            (walk_size),
    .diagonal_class  (walk_diagonal),
    .select_s5       (select_s5),
    .line_end_s5     (line_end_s5),
    .count_s5        (count_s5),
    .base_offset_s5  (base_offset_s5),
    .base_carry_s5   (base_carry_s5),
    .base_fixed_s5   (base_fixed_s5),
    .range_offset_s5 (range_offset_s5),
    .range_carry_s5  (range_carry_s5)
  );

  // Stage 5: contexts and cost-memory addresses
  logic [6:0] base_address;
  logic [5:0] range_address;

  txs_lane_context u_context (
    .clk            (core_clk),
    .clear          (first[4]),
    .valid          (valid[5]),
    .diagonal_class (diagonal_s5),
    .select         (select_s5),
    .line_end       (line_end_s5),
    .level          (level_s5),
    .base_offset    (base_offset_s5),
    .base_carry     (base_carry_s5),
    .base_fixed     (base_fixed_s5),
    .range_offset   (range_offset_s5),
    .range_carry    (range_carry_s5),
    .base_address   (base_address),
    .range_address  (range_address)
  );

  // Stages 5 to 8: rate
  logic        base_read;
  logic        range_read;
  logic [8:0]  eob;
  logic [1:0]  eob_level;
  logic [1:0]  level_small_s6;
  logic [63:0] base_word;
  logic [63:0] range_word;
  logic [23:0] rate;

  txs_lane_rate u_rate (
    .clk            (core_clk),
    .valid_s5       (valid[5]),
    .first_s5       (first[5]),
    .last_s5        (last[5]),
    .level_s5       (level_s5),
    .count_s5       (count_s5),
    .base_read      (base_read),
    .range_read     (range_read),
    .eob            (eob),
    .eob_level      (eob_level),
    .level_small_s6 (level_small_s6),
    .base_word      (base_word),
    .range_word     (range_word),
    .valid_s8       (valid[8]),
    .first_s8       (first[8]),
    .rate           (rate)
  );

  // Stages 5 to 9: distortion
  logic [38:0] distortion;

  txs_lane_dist u_dist (
    .clk          (core_clk),
    .load_dequant (first[4]),
    .dequant      (candidate_dequant),
    .magnitude_s4 (magnitude_s4),
    .level_s5     (level_s5),
    .valid_s9     (valid[9]),
    .first_s9     (first[9]),
    .distortion   (distortion)
  );

  // Table port
  logic        table_write;
  logic        table_read;
  logic        table_range;
  logic        table_half;
  logic [6:0]  table_address;
  logic [31:0] table_low;
  logic [63:0] table_data;
  logic [2:1]  table_read_delay;
  logic [2:1]  table_range_delay;
  logic [2:1]  table_half_delay;

  always_ff @(posedge core_clk) begin
    if (lane_rst) begin
      table_write      <= 1'b0;
      table_read       <= 1'b0;
      table_read_delay <= '0;
    end
    else begin
      table_write      <= tbl_we & tbl_half;
      table_read       <= tbl_re;
      table_read_delay <= {table_read_delay[1], table_read};
    end
  end

  // The low half of a table word waits here for its high half
  always_ff @(posedge core_clk) begin
    if (tbl_we && !tbl_half)
      table_low <= tbl_wdata;
  end

  always_ff @(posedge core_clk) begin
    table_range       <= tbl_sel;
    table_half        <= tbl_half;
    table_address     <= tbl_addr;
    table_data        <= {tbl_wdata, table_low};
    table_range_delay <= {table_range_delay[1], table_range};
    table_half_delay  <= {table_half_delay[1], table_half};
  end

  // Cost memories. The table port only runs while the engine is stopped, so
  // it simply takes priority.
  logic table_base_access;
  logic table_range_read;
  logic table_range_write;

  assign table_base_access = (table_write | table_read) & ~table_range;
  assign table_range_read  = table_read & table_range;
  assign table_range_write = table_write & table_range;

  txs_sram_128x64 u_base_costs (
    .clk        (core_clk),
    .enable     (table_base_access | base_read),
    .write      (table_write & ~table_range),
    .address    (table_base_access ? table_address : base_address),
    .write_data (table_data),
    .read_data  (base_word)
  );

  txs_rf_64x64 u_range_costs (
    .clk           (core_clk),
    .read_enable   (table_range_read | range_read),
    .read_address  (table_range_read ? table_address[5:0] : range_address),
    .read_data     (range_word),
    .write_enable  (table_range_write),
    .write_address (table_address[5:0]),
    .write_data    (table_data)
  );

  logic [63:0] table_word;

  assign table_word = table_range_delay[2] ? range_word : base_word;

  always_ff @(posedge core_clk) begin
    if (table_read_delay[2])
      tbl_rdata <= table_half_delay[2] ? table_word[63:32] : table_word[31:0];
  end

  // Result flops. Each field is taken in the last cycle that it still holds
  // the candidate's value, and res_valid follows with the distortion.
  logic sign_s5;
  logic sign_s6;

  always_ff @(posedge core_clk) begin
    sign_s5 <= sign_s4;
    sign_s6 <= sign_s5;
  end

  always_ff @(posedge core_clk) begin
    if (valid[6] && last[6]) begin
      res_eob       <= eob;
      res_eob_level <= eob_level;
      res_dc_nz     <= level_small_s6 != 2'd0;
      res_dc_sign   <= sign_s6;
    end
  end

  always_ff @(posedge core_clk) begin
    if (valid[9] && last[9])
      res_rate <= rate;
  end

  always_ff @(posedge core_clk) begin
    if (valid[10] && last[10])
      res_dist <= distortion;
  end

  always_ff @(posedge core_clk) begin
    if (lane_rst)
      res_valid <= 1'b0;
    else
      res_valid <= valid[10] & last[10];
  end

endmodule
