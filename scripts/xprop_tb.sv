// Four-state check that no control output of linnet_txs is unknown after reset
`timescale 1ns/1ps

module xprop_tb;

  // Clocks. cfg_clk is offset by a quarter of a core cycle, so no edge of
  // one clock meets an edge of the other and the checks at the core_clk
  // falling edge always see settled outputs.

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.25;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // Ports, every input driven from time 0

  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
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
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  linnet_txs dut (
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Options

  localparam realtime RESET_LENGTH = 32.0;
  localparam int IDLE_CYCLES = 300;

  bit skip_reset;
  bit inject_x;
  string case_name;

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    inject_x = $test$plusargs("inject_x");
    if (!$value$plusargs("case=%s", case_name))
      case_name = "worked";
  end

  // Output checks

  int errors = 0;
  int samples = 0;
  bit checking = 1'b0;
  bit core_in_reset = 1'b0;
  bit cfg_in_reset = 1'b0;
  realtime check_from;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("xprop: error at %0.2f ns: %s", $realtime, message);
  endtask

  // Sampled at every core_clk falling edge, half a core cycle clear of any
  // output change in either domain.
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(coef_ready))
        fail($sformatf("coef_ready is %b", coef_ready));
      if ($isunknown(dec_valid))
        fail($sformatf("dec_valid is %b", dec_valid));
      if ($isunknown(cfg_ack))
        fail($sformatf("cfg_ack is %b", cfg_ack));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      if (dec_valid === 1'b1 && $isunknown(dec_data))
        fail($sformatf("dec_data is %h while dec_valid is high", dec_data));
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
        fail($sformatf("cfg_rdata is %h while cfg_ack is high", cfg_rdata));
      if (core_in_reset && (coef_ready !== 1'b0 || dec_valid !== 1'b0))
        fail($sformatf("core handshake high in reset: coef_ready %b, dec_valid %b", coef_ready, dec_valid));
      if (cfg_in_reset && cfg_ack !== 1'b0)
        fail($sformatf("cfg_ack is %b in reset", cfg_ack));
    end
  end

  // Register port

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(posedge cfg_clk);
    #0.1;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < 40);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for address %h in 40 cfg_clk cycles", address));
    read_data = cfg_rdata;
    @(posedge cfg_clk);
    #0.1;
    cfg_req = 1'b0;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    cfg_access(1'b0, address, '0, value);
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  // Case files of the C model

  logic [43:0]  case_tables [1025];
  logic [63:0]  case_beats [8193];
  logic [127:0] case_records [257];
  int record_count = 0;
  int records_seen = 0;

  always @(negedge core_clk) begin
    if (checking && dec_valid === 1'b1 && dec_ready === 1'b1) begin
      if (records_seen >= record_count)
        fail("record with none expected");
      else if (dec_data !== case_records[records_seen + 1])
        fail($sformatf("record %0d is %h, expected %h", records_seen, dec_data, case_records[records_seen + 1]));
      records_seen++;
    end
  end

  task automatic send_beat(input logic [63:0] beat);
    @(posedge core_clk);
    #0.1;
    coef_valid = 1'b1;
    coef_data = beat;
    do
      @(negedge core_clk);
    while (coef_ready !== 1'b1);
  endtask

  task automatic run_case();
    string stem;
    int table_count;
    int beat_count;
    logic [31:0] unused;

    stem = {"tests/cases/", case_name};
    $readmemh({stem, ".tables"}, case_tables);
    $readmemh({stem, ".beats"}, case_beats);
    $readmemh({stem, ".records"}, case_records);
    if ($isunknown(case_tables[0]) || $isunknown(case_beats[0]) || $isunknown(case_records[0])) begin
      fail($sformatf("case %s is missing or has no counts", case_name));
      return;
    end
    table_count = int'(case_tables[0]);
    beat_count = int'(case_beats[0]);

    for (int i = 1; i <= table_count; i++)
      cfg_access(1'b1, case_tables[i][43:32], case_tables[i][31:0], unused);
    cfg_access(1'b1, 12'h010, 32'h1, unused);

    record_count = int'(case_records[0]);
    for (int i = 1; i <= beat_count; i++)
      send_beat(case_beats[i]);
    @(posedge core_clk);
    #0.1;
    coef_valid = 1'b0;
    coef_data = '0;

    for (int cycle = 0; cycle < 2000 && records_seen < record_count; cycle++)
      @(posedge core_clk);
    if (records_seen != record_count)
      fail($sformatf("%0d of %0d records after the last beat", records_seen, record_count));
    read_expect(12'h011, 32'h0);
    $display("xprop: case %s, %0d register writes, %0d beats, %0d records", case_name, table_count,
             beat_count, records_seen);
  endtask

  // Single resets at the minimum length. The handshake checks start 12 ns
  // after the pin falls, once either domain has asserted its reset.

  task automatic core_reset_alone();
    core_rst_n = 1'b0;
    #12.0;
    core_in_reset = 1'b1;
    #(RESET_LENGTH - 12.0);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    repeat (IDLE_CYCLES) @(posedge core_clk);
  endtask

  task automatic cfg_reset_alone();
    cfg_rst_n = 1'b0;
    #12.0;
    cfg_in_reset = 1'b1;
    #(RESET_LENGTH - 12.0);
    cfg_rst_n = 1'b1;
    cfg_in_reset = 1'b0;
    repeat (IDLE_CYCLES) @(posedge core_clk);
  endtask

  // Sequence

  initial begin
    // Power-up with every flop and memory unknown
    #10.0;

    // Both resets at their minimum length with the clocks running. The
    // check starts three cfg_clk edges after the pins fall, once both
    // synchronizers have asserted their domain's reset.
    if (!skip_reset) begin
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
    end
    check_from = $realtime + 12.0;
    #12.0;
    checking = 1'b1;
    core_in_reset = !skip_reset;
    cfg_in_reset = !skip_reset;
    #(RESET_LENGTH - 12.0);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_in_reset = 1'b0;
    cfg_in_reset = 1'b0;

    repeat (IDLE_CYCLES) @(posedge core_clk);
    // The netlist keeps no register names, so its fault is forced on the
    // core reset synchronizer's second stage, a net that synthesis keeps.
    if (inject_x) begin
`ifdef NETLIST
      $display("xprop: unknown forced on the core reset synchronizer (u_core_reset_sync.second_qn)");
      force dut.\u_core_reset_sync.second_qn  = 1'bx;
`else
      $display("xprop: unknown deposited on CTRL.ENABLE (u_regfile.enable_q)");
      dut.u_regfile.enable_q = 1'bx;
`endif
    end

    read_expect(12'h000, 32'h5458_5301);
    read_expect(12'h001, 32'h0);
    read_expect(12'h010, 32'h0);
    if (errors == 0)
      run_case();
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Each reset alone, the engine enabled and the other domain running
    if (errors == 0) begin
      core_reset_alone();
      read_expect(12'h010, 32'h0);
      cfg_reset_alone();
      read_expect(12'h000, 32'h5458_5301);
      read_expect(12'h001, 32'h0);
      repeat (IDLE_CYCLES) @(posedge core_clk);
      $display("xprop: core and cfg resets applied alone, %0.0f ns each", RESET_LENGTH);
    end

    if (skip_reset)
      $display("xprop: %0d samples from %0.2f ns, resets skipped", samples, check_from);
    else
      $display("xprop: %0d samples from %0.2f ns, after both resets at %0.0f ns", samples, check_from, RESET_LENGTH);
    if (errors == 0 && samples > 0)
      $display("xprop: PASS");
    else
      $display("xprop: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #200_000.0;
    $display("xprop: FAIL, run did not finish in 200 us");
    $finish;
  end

endmodule
