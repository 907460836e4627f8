// Latency probe on the sustained case: bank read to both lane sums, and a
// block's last bank read to its record, on the default three lanes.
`timescale 1ns/1ps

module latency_tb;

  localparam int LANES = 3;
  // Limits, lowered only to see the check fail
  int SUM_LIMIT = 13;
  int RECORD_LIMIT = 21;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         coef_valid = 1'b0;
  logic         coef_ready;
  logic [63:0]  coef_data = '0;
  logic         dec_valid;
  logic         dec_ready = 1'b1;
  logic [127:0] dec_data;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic         cfg_ack;
  logic [7:0]   scan_out;

  linnet_txs #(.LANES(LANES)) dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_data  (coef_data),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_ack    (cfg_ack),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #0.5 core_clk = ~core_clk;
  always #2.0 cfg_clk = ~cfg_clk;

  // Case files
  logic [43:0]  tables [0:1023];
  logic [63:0]  beats [0:8191];
  logic [127:0] records [0:255];

  // Core cycle counter
  int cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Each pass's last bank read
  int pass_last_read [$];
  int current_last_read = -1;
  int sum_worst = 0;
  int record_worst = 0;
  int sum_count = 0;
  int record_count = 0;
  int refused_offers = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    if (dut.u_read_seq.read_valid_a_q) begin
      if (dut.u_read_seq.start_a_q && current_last_read >= 0)
        pass_last_read.push_back(current_last_read);
      current_last_read = cycle;
    end
  end

  // A half word is in both sums when its fourth coefficient reaches the
  // distortion sum, which is the later of the two.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_probe
    int reads [$];
    int coefficient = 0;

    always @(posedge core_clk) begin
      if (dut.u_read_seq.read_valid_a_q && dut.u_read_seq.lane_a_q == lane)
        reads.push_back(cycle);
    end

    always @(posedge core_clk) begin
      if (dut.gen_lane[lane].u_lane.valid[9]) begin
        coefficient = coefficient + 1;
        if (coefficient == 4) begin
          int latency;
          coefficient = 0;
          latency = cycle - reads.pop_front();
          sum_count = sum_count + 1;
          if (latency > sum_worst)
            sum_worst = latency;
        end
      end
    end
  end

  // Record latency counts from the read's sampling edge to the edge that
  // loads the record register, so dec_valid's first cycle minus one.
  logic dec_valid_q = 1'b0;

  always @(posedge core_clk) begin
    dec_valid_q <= dec_valid & ~(dec_valid & dec_ready);
    if (dec_valid && !dec_valid_q) begin
      int last;
      int latency;
      if (pass_last_read.size() == 0)
        pass_last_read.push_back(current_last_read);
      last = pass_last_read.pop_front();
      latency = cycle - last - 1;
      if (dec_data !== records[record_count + 1]) begin
        $display("latency: record %0d differs from the model", record_count);
        errors = errors + 1;
      end
      record_count = record_count + 1;
      if (latency > record_worst)
        record_worst = latency;
    end
  end

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    cfg_req   <= 1'b1;
    cfg_we    <= 1'b1;
    cfg_addr  <= address;
    cfg_wdata <= data;
    do @(posedge cfg_clk); while (!cfg_ack);
    cfg_req <= 1'b0;
    @(posedge cfg_clk);
  endtask

  initial begin
    int table_count;
    int beat_count;
    int record_total;
    int timeout;

    void'($value$plusargs("sum_limit=%d", SUM_LIMIT));
    void'($value$plusargs("record_limit=%d", RECORD_LIMIT));
    $readmemh("tests/cases/sustained.tables", tables);
    $readmemh("tests/cases/sustained.beats", beats);
    $readmemh("tests/cases/sustained.records", records);
    table_count  = int'(tables[0]);
    beat_count   = int'(beats[0]);
    record_total = int'(records[0]);

    repeat (10) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (10) @(posedge cfg_clk);

    for (int i = 1; i <= table_count; i++)
      cfg_write(tables[i][43:32], tables[i][31:0]);
    cfg_write(12'h010, 32'd1);

    // Stream every beat with no gap. Three lanes are slower than the port, so
    // coef_ready falls while both banks are full.
    @(posedge core_clk);
    for (int i = 1; i <= beat_count; i++) begin
      coef_valid <= 1'b1;
      coef_data  <= beats[i];
      @(posedge core_clk);
      while (!coef_ready) begin
        refused_offers = refused_offers + 1;
        @(posedge core_clk);
      end
    end
    coef_valid <= 1'b0;

    timeout = 0;
    while (record_count < record_total && timeout < 2000) begin
      @(posedge core_clk);
      timeout = timeout + 1;
    end

    $display("latency: %0d lanes, %0d blocks, %0d cycles with a beat offered and coef_ready low",
             LANES, record_total, refused_offers);
    $display("latency: %0d half words, worst bank read to both sums %0d cycles (limit %0d)", sum_count, sum_worst, SUM_LIMIT);
    $display("latency: %0d records, worst last bank read to record %0d cycles (limit %0d)", record_count, record_worst, RECORD_LIMIT);
    $display("latency: worst coefficient %0d cycles, worst record %0d cycles", sum_worst, record_worst);
    if (record_total == 0 || record_count != record_total) begin
      $display("latency: %0d of %0d records", record_count, record_total);
      errors = errors + 1;
    end
    if (sum_count != beat_count - 4 * record_total) begin
      $display("latency: %0d half words summed, %0d streamed", sum_count, beat_count - 4 * record_total);
      errors = errors + 1;
    end
    if (refused_offers == 0) begin
      $display("latency: no back-pressure, so this is not the sustained three-lane case");
      errors = errors + 1;
    end
    if (sum_worst > SUM_LIMIT || record_worst > RECORD_LIMIT)
      errors = errors + 1;
    if (errors == 0)
      $display("latency: PASS");
    else
      $display("latency: FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
