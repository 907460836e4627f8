`timescale 1ns/1ps

// Linnet-TXS top-level testbench
module linnet_txs_tb #(
  parameter int LANES = 3
);
  import txs_ref_pkg::*;

  // Lane-dependent limits. Eight 16x16 candidates take 4 + 512 beats at the port
  // and ceil(8 / LANES) rounds of 256 cycles in the lanes, and the slower side sets the rate.
  localparam int ROUNDS = (8 + LANES - 1) / LANES;
  localparam bit LANE_BOUND = ROUNDS * 256 > 4 + 512;
  localparam int BLOCK_LIMIT = LANE_BOUND ? ROUNDS * 256 : 4 + 512;

  // Register access bounds in cfg_clk cycles from cfg_req rising to cfg_ack
  localparam int LOCAL_ACCESS_LIMIT = 3;
  localparam int CORE_ACCESS_LIMIT = 12;

  // Ports

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         coef_valid = 1'b0;
  logic         coef_ready;
  logic [63:0]  coef_data = '0;
  logic         dec_valid;
  logic         dec_ready = 1'b0;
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

  // The sign-off bench may not override the design's parameters, so LANES must match the
  // design's default. A four-lane build sets both from outside.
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

  // Run settings

  string       test_name = "workload";
  string       case_name = "mixed";
  int unsigned seed = 1;
  real         core_period = 1.0;
  real         cfg_phase = 0.3;
  int          errors = 0;
  int unsigned cycle = 0;
  bit          proto_on = 1'b0;

  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL %s (core cycle %0d, %0.3f ns)", msg, cycle, $realtime);
    if (errors >= 4) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // Shadow of the register file

  bit          sh_enable = 1'b0;
  bit          sh_table_err = 1'b0;
  bit          sh_desc_err = 1'b0;
  logic [10:0] sh_ptr = '0;
  logic [31:0] sh_staging = '0;
  bit          sh_staging_known = 1'b0;
  bit          sh_refused = 1'b0;
  bit          base_known [128];
  bit          range_known [64];
  bit          cost_known [256];

  // Traffic state shared by the drivers, the monitors and the tests

  logic [63:0]  beat_q [$];
  int           block_len_q [$];
  int           block_taken = 0;
  int           beats_taken = 0;
  logic [127:0] expect_q [$];
  bit           expect_reserved_q [$];
  int unsigned  record_cycles [$];
  int           record_refusals [$];
  int unsigned  block_done_cycles [$];
  int           last_latency = 0;
  int           records_seen = 0;
  int unsigned  last_record_cycle = 0;
  int           desc_err_inflight = 0;

  int           valid_gap_pct = 0;
  bit           valid_hold = 1'b0;
  int           beats_held = 0;
  bit           drive_junk = 1'b0;
  bit           offering = 1'b0;
  int           refused_offers = 0;

  int           ready_mode = 0;
  int           ready_low_pct = 0;
  int           ready_script [$];
  int           ready_left = 0;
  bit           ready_level = 1'b1;

  bit           enable_known_off = 1'b1;
  bit           enable_acked = 1'b0;
  bit           busy_model = 1'b0;
  int unsigned  busy_change_cycle = 0;

  // Reset pin history
  realtime      core_fall_time = 0.0;
  realtime      core_rise_time = 0.0;
  realtime      cfg_fall_time = 0.0;
  realtime      cfg_rise_time = 0.0;
  int           core_reset_events = 0;
  int           cfg_reset_events = 0;

  // Coefficient driver

  always @(posedge core_clk) begin
    bit taken;
    taken = coef_valid && coef_ready;
    if (drive_junk) begin
      offering = 1'b0;
      coef_valid <= 1'b1;
      coef_data <= {model::rnd(), model::rnd()};
    end else begin
      if (offering && coef_valid && !coef_ready) refused_offers++;
      if (taken && offering) begin
        void'(beat_q.pop_front());
        beats_taken++;
        block_taken++;
        if (block_len_q.size() > 0 && block_taken == block_len_q[0]) begin
          void'(block_len_q.pop_front());
          block_taken = 0;
          block_done_cycles.push_back(int'($realtime / core_period));
        end
        offering = 1'b0;
      end
      if (offering) begin
        // hold the beat until it is taken
      end else if (beat_q.size() > beats_held && !valid_hold && !(valid_gap_pct > 0 && model::rnd_pct(valid_gap_pct))) begin
        offering = 1'b1;
        coef_valid <= 1'b1;
        coef_data <= beat_q[0];
      end else begin
        coef_valid <= 1'b0;
        coef_data <= {model::rnd(), model::rnd()};
      end
    end
  end

  // Decision sink

  always @(posedge core_clk) begin
    case (ready_mode)
      0: dec_ready <= 1'b1;
      1: dec_ready <= !model::rnd_pct(ready_low_pct);
      2: begin
        while (ready_left == 0 && ready_script.size() > 0) begin
          ready_left = ready_script.pop_front();
          ready_level = ready_left > 0;
          if (ready_left < 0) ready_left = -ready_left;
        end
        if (ready_left > 0) begin
          dec_ready <= ready_level;
          ready_left--;
        end else begin
          dec_ready <= 1'b1;
        end
      end
      default: dec_ready <= 1'b0;
    endcase
  end

  // Core-side monitor

  int  core_low_edges = 0;
  int  core_high_edges = 0;
  int  core_last_low = 0;
  bit  hold_pending = 1'b0;
  bit  ready_due = 1'b0;
  logic [127:0] held_record = '0;

  always @(posedge core_clk) begin
    bit in_reset;
    bit may_drop;
    logic [127:0] expected;
    bit reserved;
    bit busy_now;

    cycle++;
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0) core_last_low = core_low_edges;
      core_low_edges = 0;
      core_high_edges++;
    end
    in_reset = (!core_rst_n && core_low_edges >= 4) ||
               (core_rst_n && core_high_edges <= 2 && core_last_low >= 4);
    may_drop = !core_rst_n && core_low_edges >= 3;
    ready_due = sh_enable && enable_acked && !busy_model && cycle - busy_change_cycle >= 12 &&
                core_rst_n && core_high_edges >= 8 && !drive_junk;
    if (!core_rst_n && core_low_edges >= 4) enable_known_off = 1'b1;

    if (proto_on) begin
      if ($isunknown(coef_ready) || $isunknown(dec_valid))
        fail("coef_ready or dec_valid unknown");
      if (in_reset && coef_ready)
        fail("coef_ready high while the core reset is asserted");
      if (in_reset && dec_valid)
        fail("dec_valid high while the core reset is asserted");
      if (enable_known_off && coef_ready)
        fail("coef_ready high while CTRL.ENABLE is 0");
      if (dec_valid && $isunknown(dec_data))
        fail("dec_data unknown while dec_valid is high");

      // Record hold
      if (hold_pending && !may_drop) begin
        if (!dec_valid)
          fail("dec_valid fell before the record was taken");
        else if (dec_data !== held_record)
          fail($sformatf("dec_data changed while waiting: was %h now %h", held_record, dec_data));
      end

      if (ready_due && !coef_ready)
        fail("coef_ready low while the engine is enabled and empty");

      // Records in order
      if (dec_valid && expect_q.size() <= block_len_q.size()) begin
        fail($sformatf("dec_valid high with no complete block in the engine: %s", model::record_text(dec_data)));
      end else if (dec_valid && dec_ready) begin
        expected = expect_q.pop_front();
        reserved = expect_reserved_q.pop_front();
        if (dec_data !== expected)
          fail($sformatf("record %0d mismatch\n  expected %s\n  got      %s",
                         records_seen, model::record_text(expected), model::record_text(dec_data)));
        if (reserved) begin
          desc_err_inflight--;
          sh_desc_err = 1'b1;
        end
        records_seen++;
        last_record_cycle = cycle;
        if (block_done_cycles.size() > 0)
          last_latency = int'($realtime / core_period) - int'(block_done_cycles.pop_front());
        record_cycles.push_back(cycle);
        record_refusals.push_back(refused_offers);
      end
    end
    hold_pending = dec_valid && !dec_ready && !may_drop;
    held_record = dec_data;

    busy_now = (block_taken > 0) || (expect_q.size() > block_len_q.size());
    if (busy_now != busy_model) begin
      busy_model = busy_now;
      busy_change_cycle = cycle;
    end
  end

  // Register-port monitor

  int  cfg_cycle = 0;
  int  cfg_low_edges = 0;
  int  cfg_high_edges = 0;
  int  cfg_last_low = 0;
  bit  request_acked = 1'b0;

  always @(posedge cfg_clk) begin
    bit in_reset;
    cfg_cycle++;
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      if (cfg_low_edges > 0) cfg_last_low = cfg_low_edges;
      cfg_low_edges = 0;
      cfg_high_edges++;
    end
    in_reset = (!cfg_rst_n && cfg_low_edges >= 4) ||
               (cfg_rst_n && cfg_high_edges <= 2 && cfg_last_low >= 4);
    if (proto_on) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack unknown");
      if (in_reset && cfg_ack)
        fail("cfg_ack high while the register-port reset is asserted");
      if (cfg_ack) begin
        if (!cfg_req && !(!cfg_rst_n && cfg_low_edges <= 3))
          fail("cfg_ack without a request");
        else if (request_acked)
          fail("cfg_ack longer than one cycle or repeated for one request");
        request_acked = 1'b1;
      end
      if (cfg_ack && $isunknown(cfg_rdata))
        fail("cfg_rdata unknown with cfg_ack");
    end
    if (!cfg_req) request_acked = 1'b0;
  end

  // Register accesses

  typedef struct {
    logic [31:0] rdata;
    int          cycles;
    bit          aborted;
    int          core_state;
    bit          any_reset;
    int          raise_cycle;
    bit          refusal_due;
    int          port_wake;
  } access_t;

  localparam int CORE_UP = 0;
  localparam int CORE_DOWN = 1;
  localparam int CORE_UNSURE = 2;

  int access_count = 0;
  int refused_count = 0;
  bit refusal_due = 1'b0;

  task automatic cfg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output access_t res);
    int n;
    int core_events;
    int cfg_events;
    bit core_low;
    realtime settled;
    realtime raised;
    res.aborted = 1'b0;
    res.refusal_due = 1'b0;
    res.rdata = '0;
    res.cycles = 0;
    res.any_reset = 1'b0;
    res.port_wake = 0;
    res.core_state = CORE_UP;
    // Inputs change just after a rising edge and outputs are sampled at the falling edge,
    // which is what a host clocked on cfg_clk sees, without racing the monitor.
    wait (cfg_rst_n === 1'b1);
    @(posedge cfg_clk);
    #(0.1);
    if (!cfg_rst_n) begin
      res.aborted = 1'b1;
      return;
    end
    core_events = core_reset_events;
    cfg_events = cfg_reset_events;
    core_low = !core_rst_n;
    settled = $realtime - (core_low ? core_fall_time : core_rise_time);
    res.raise_cycle = int'(cycle);
    raised = $realtime;
    // The port's own reset releases at the fourth cfg_clk edge after the pin rises, so a
    // request raised before then waits for the rest of those edges.
    res.port_wake = cfg_high_edges < 4 ? 4 - cfg_high_edges : 0;
    cfg_req <= 1'b1;
    cfg_we <= we;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    if (we && addr == A_CTRL && wdata[0]) enable_known_off = 1'b0;
    if (we && addr == A_CTRL) enable_acked = 1'b0;
    access_count++;
    n = 0;
    forever begin
      @(negedge cfg_clk or negedge cfg_rst_n);
      if (!cfg_rst_n) begin
        res.aborted = 1'b1;
        break;
      end
      n++;
      if (cfg_ack === 1'b1) break;
      if (n > 300) begin
        fail($sformatf("register access to %h gets no cfg_ack", addr));
        break;
      end
    end
    // The port ends an access within 19 ns of the core reset pin falling (assertion, flag crossing
    // and the port's own step), so an access still open past that must come back refused.
    if (!res.aborted && addr > A_PORT_STATUS) begin
      if ((core_low && raised - core_fall_time > 22.0) ||
          (core_fall_time >= raised && $realtime - core_fall_time > 22.0)) begin
        res.refusal_due = 1'b1;
        refusal_due = 1'b1;
        if (cfg_rdata !== 32'h0)
          fail($sformatf("access to %h open %0.1f ns into a core reset returned %h, expected a refusal with 0",
                         addr, $realtime - core_fall_time, cfg_rdata));
      end
    end
    if (!res.aborted) begin
      res.rdata = cfg_rdata;
      res.cycles = n - 1;
      @(posedge cfg_clk);
      #(0.1);
      if (cfg_rst_n) begin
        cfg_req <= 1'b0;
        cfg_we <= model::rnd_pct(50);
        cfg_addr <= 12'(model::rnd());
        cfg_wdata <= model::rnd();
      end
    end
    res.any_reset = (core_reset_events != core_events) || (cfg_reset_events != cfg_events);
    if (addr <= A_PORT_STATUS)
      res.core_state = CORE_UP;
    else if (core_reset_events == core_events && !core_low && settled >= 40.0)
      res.core_state = CORE_UP;
    else if (core_reset_events == core_events && core_low && settled >= 40.0)
      res.core_state = CORE_DOWN;
    else
      res.core_state = CORE_UNSURE;
    check_access_time(addr, res);
  endtask

  // Access times in cfg_clk cycles
  int longest_local = 0;
  int longest_core = 0;
  int shortest_served = 1000;
  int longest_served = 0;
  int timed_accesses = 0;

  // Every access that no reset cut is held to its bound. The served range covers core
  // accesses with the core running, which are the ones that cross to core_clk and back.
  function automatic void check_access_time(logic [11:0] addr, access_t res);
    int limit;
    if (res.aborted || res.any_reset) return;
    timed_accesses++;
    limit = (addr <= A_PORT_STATUS ? LOCAL_ACCESS_LIMIT : CORE_ACCESS_LIMIT) + res.port_wake;
    if (addr <= A_PORT_STATUS && res.cycles > longest_local) longest_local = res.cycles;
    if (addr > A_PORT_STATUS && res.cycles > longest_core) longest_core = res.cycles;
    if (addr > A_PORT_STATUS && res.core_state == CORE_UP && res.port_wake == 0) begin
      if (res.cycles < shortest_served) shortest_served = res.cycles;
      if (res.cycles > longest_served) longest_served = res.cycles;
    end
    if (res.cycles > limit)
      fail($sformatf("%0s access to %h took %0d cfg_clk cycles, limit %0d",
                     addr <= A_PORT_STATUS ? "local" : "core", addr, res.cycles, limit));
  endfunction

  // Running state for table accesses: 0 stopped, 1 running, 2 not known
  function automatic int engine_state();
    if (sh_enable) return 1;
    if (busy_model) return 1;
    if (cycle - busy_change_cycle < 12) return 2;
    return 0;
  endfunction

  function automatic bit table_address(logic [11:0] addr);
    return addr == A_TABLE_DATA || model::cost_mapped(addr);
  endfunction

  // Expected core-reset flag of PORT_STATUS: 0, 1, or 2 for either
  function automatic int core_flag_expect();
    if (!core_rst_n && $realtime - core_fall_time >= 30.0) return 1;
    if (core_rst_n && $realtime - core_rise_time >= 30.0) return 0;
    return 2;
  endfunction

  function automatic void window_write(logic [31:0] data);
    if (!sh_ptr[0]) begin
      sh_staging = data;
      sh_staging_known = 1'b1;
    end else begin
      if (!sh_staging_known) fail("bench: window write with no staged half");
      if (sh_ptr[8]) begin
        model::range_mem[sh_ptr[6:1]] = {data, sh_staging};
        range_known[sh_ptr[6:1]] = 1'b1;
      end else begin
        model::base_mem[sh_ptr[7:1]] = {data, sh_staging};
        base_known[sh_ptr[7:1]] = 1'b1;
      end
    end
    sh_ptr[7:0] = sh_ptr[7:0] + 8'd1;
  endfunction

  function automatic void window_read_expect(output logic [31:0] value, output bit known);
    logic [63:0] word;
    if (sh_ptr[8]) begin
      word = model::range_mem[sh_ptr[6:1]];
      known = range_known[sh_ptr[6:1]];
    end else begin
      word = model::base_mem[sh_ptr[7:1]];
      known = base_known[sh_ptr[7:1]];
    end
    value = sh_ptr[0] ? word[63:32] : word[31:0];
    // A lane select that names no lane reads 0.
    if (int'(sh_ptr[10:9]) >= LANES) begin
      value = '0;
      known = 1'b1;
    end
    sh_ptr[7:0] = sh_ptr[7:0] + 8'd1;
  endfunction

  task automatic write_checked(input logic [11:0] addr, input logic [31:0] data);
    access_t res;
    int state_before;
    state_before = engine_state();
    cfg_access(1'b1, addr, data, res);
    if (res.aborted) begin
      fail($sformatf("bench: write to %h cut by a reset", addr));
      return;
    end
    if (res.rdata !== 32'h0)
      fail($sformatf("write to %h returned cfg_rdata %h, expected 0", addr, res.rdata));
    if (res.core_state == CORE_UNSURE) begin
      fail($sformatf("bench: write to %h while the core reset is changing", addr));
      return;
    end
    if (res.core_state == CORE_DOWN) begin
      sh_refused = 1'b1;
      refusal_due = 1'b0;
      refused_count++;
      return;
    end
    if (table_address(addr) && (state_before == 2 || engine_state() == 2 || state_before != engine_state()))
      fail($sformatf("bench: table write to %h while the running state is not known", addr));
    case (addr)
      A_ID: ;
      A_PORT_STATUS: if (data[1]) sh_refused = 1'b0;
      A_CTRL: begin
        sh_enable = data[0];
        enable_acked = data[0];
        if (!data[0]) enable_known_off = 1'b1;
      end
      A_STATUS: begin
        if (data[1]) sh_table_err = 1'b0;
        if (data[2]) sh_desc_err = 1'b0;
      end
      A_TABLE_PTR: sh_ptr = data[10:0];
      A_TABLE_DATA: begin
        if (state_before == 1) sh_table_err = 1'b1;
        else window_write(data);
      end
      default: begin
        if (model::cost_mapped(addr)) begin
          if (state_before == 1) begin
            sh_table_err = 1'b1;
          end else begin
            model::cost_reg[addr - 12'h100] = data[12:0];
            cost_known[addr - 12'h100] = 1'b1;
          end
        end
      end
    endcase
  endtask

  task automatic read_checked(input logic [11:0] addr, output logic [31:0] data);
    access_t res;
    logic [31:0] expected;
    logic [31:0] mask;
    int state_before;
    int flag_before;
    int flag_after;
    int desc_before;
    bit known;
    state_before = engine_state();
    flag_before = core_flag_expect();
    desc_before = desc_err_inflight;
    cfg_access(1'b0, addr, model::rnd(), res);
    data = res.rdata;
    if (res.aborted) begin
      fail($sformatf("bench: read of %h cut by a reset", addr));
      return;
    end
    if (res.core_state == CORE_UNSURE) begin
      fail($sformatf("bench: read of %h while the core reset is changing", addr));
      return;
    end
    if (res.core_state == CORE_DOWN) begin
      if (res.rdata !== 32'h0)
        fail($sformatf("read of %h during core reset returned %h, expected 0", addr, res.rdata));
      sh_refused = 1'b1;
      refusal_due = 1'b0;
      refused_count++;
      return;
    end
    if (table_address(addr) && (state_before == 2 || engine_state() == 2 || state_before != engine_state()))
      fail($sformatf("bench: table read of %h while the running state is not known", addr));
    expected = '0;
    mask = '1;
    case (addr)
      A_ID: expected = ID_VALUE;
      A_PORT_STATUS: begin
        flag_after = core_flag_expect();
        expected = {30'h0, sh_refused, flag_after == 1};
        if (flag_before != flag_after || flag_after == 2) mask[0] = 1'b0;
      end
      A_CTRL: expected = {31'h0, sh_enable};
      A_STATUS: begin
        expected = {29'h0, sh_desc_err, sh_table_err, busy_model};
        if (cycle - busy_change_cycle < 12 + 4 * (res.cycles + 1) || busy_change_cycle > res.raise_cycle)
          mask[0] = 1'b0;
        if (desc_before != 0 || desc_err_inflight != 0) mask[2] = 1'b0;
      end
      A_TABLE_PTR: expected = {21'h0, sh_ptr};
      A_TABLE_DATA: begin
        if (state_before == 1) begin
          sh_table_err = 1'b1;
        end else begin
          window_read_expect(expected, known);
          if (!known) mask = '0;
        end
      end
      default: begin
        if (model::cost_mapped(addr)) begin
          expected = {19'h0, model::cost_reg[addr - 12'h100]};
          if (!cost_known[addr - 12'h100] || state_before != 0) mask = '0;
        end
      end
    endcase
    if ((res.rdata & mask) !== (expected & mask))
      fail($sformatf("read of %h returned %h, expected %h (mask %h)", addr, res.rdata, expected, mask));
  endtask

  // One process drives the register port, so that the access code is built once.
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_RAW = 2;

  int          op_kind = 0;
  bit          op_write = 1'b0;
  logic [11:0] op_addr = '0;
  logic [31:0] op_data = '0;
  logic [31:0] op_read = '0;
  access_t     op_result;
  int          op_issued = 0;
  int          op_done = 0;

  initial begin : register_server
    forever begin
      wait (op_issued != op_done);
      case (op_kind)
        OP_WRITE: write_checked(op_addr, op_data);
        OP_READ: read_checked(op_addr, op_read);
        default: cfg_access(op_write, op_addr, op_data, op_result);
      endcase
      op_done++;
    end
  end

  task automatic issue(int kind, bit write, logic [11:0] addr, logic [31:0] data);
    op_kind = kind;
    op_write = write;
    op_addr = addr;
    op_data = data;
    op_issued++;
    wait (op_done == op_issued);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    issue(OP_WRITE, 1'b1, addr, data);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    issue(OP_READ, 1'b0, addr, model::rnd());
    data = op_read;
  endtask

  task automatic reg_check(input logic [11:0] addr);
    issue(OP_READ, 1'b0, addr, model::rnd());
  endtask

  task automatic raw_access(input bit write, input logic [11:0] addr, input logic [31:0] data, output access_t res);
    issue(OP_RAW, write, addr, data);
    res = op_result;
  endtask

  // Reset pins

  // Moves off every clock edge, so that a pin never changes in the same step as a clock.
  task automatic async_nudge();
    real t;
    real core_offset;
    real cfg_offset;
    for (int tries = 0; tries < 8; tries++) begin
      t = $realtime;
      core_offset = t - $floor(t / (core_period / 2.0)) * (core_period / 2.0);
      cfg_offset = (t - cfg_phase) - $floor((t - cfg_phase) / 2.0) * 2.0;
      if (core_offset < 0.03 || core_offset > core_period / 2.0 - 0.03 || cfg_offset < 0.03 || cfg_offset > 1.97)
        #(0.071);
      else
        break;
    end
  endtask

  task automatic async_delay(real max_ns);
    #(real'(model::rnd() % 1000) / 1000.0 * max_ns + 0.013);
    async_nudge();
  endtask

  function automatic void core_reset_fall();
    core_rst_n = 1'b0;
    enable_acked = 1'b0;
    core_fall_time = $realtime;
    core_reset_events++;
    drive_junk = 1'b1;
  endfunction

  // Everything in the core side is lost, and the engine comes back disabled.
  function automatic void core_reset_rise();
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
    core_reset_events++;
    beat_q.delete();
    block_len_q.delete();
    block_taken = 0;
    expect_q.delete();
    expect_reserved_q.delete();
    block_done_cycles.delete();
    desc_err_inflight = 0;
    sh_enable = 1'b0;
    enable_acked = 1'b0;
    sh_table_err = 1'b0;
    sh_desc_err = 1'b0;
    sh_ptr = '0;
    drive_junk = 1'b0;
  endfunction

  function automatic void cfg_reset_fall();
    cfg_rst_n = 1'b0;
    cfg_req <= 1'b0;
    cfg_fall_time = $realtime;
    cfg_reset_events++;
  endfunction

  function automatic void cfg_reset_rise();
    cfg_rst_n = 1'b1;
    cfg_rise_time = $realtime;
    cfg_reset_events++;
    sh_refused = 1'b0;
  endfunction

  task automatic core_reset_pulse(real length);
    core_reset_fall();
    #(length);
    core_reset_rise();
  endtask

  task automatic cfg_reset_pulse(real length);
    cfg_reset_fall();
    #(length);
    cfg_reset_rise();
  endtask

  task automatic both_reset_pulse(real length, real skew);
    core_reset_fall();
    if (skew > 0.0) #(skew);
    cfg_reset_fall();
    #(length);
    core_reset_rise();
    if (skew > 0.0) #(skew);
    cfg_reset_rise();
  endtask

  // Blocks

  int blocks_submitted = 0;
  int reserved_submitted = 0;
  int size_seen [4];
  int type_seen [16];

  task automatic submit_block(desc_t d);
    logic [255:0] head;
    int n;
    logic [127:0] rec;
    n = 4 << model::desc_size(d);
    head = model::desc_encode(d, 1'b1);
    rec = model::block_record(d);
    for (int b = 0; b < 4; b++) beat_q.push_back(head[64 * b +: 64]);
    for (int k = 0; k < d.count; k++)
      for (int b = 0; b < n * n / 4; b++)
        beat_q.push_back(model::coef_beat(k, b));
    block_len_q.push_back(model::block_beats(d));
    expect_q.push_back(rec);
    expect_reserved_q.push_back(model::desc_reserved(d));
    if (model::desc_reserved(d)) begin
      desc_err_inflight++;
      reserved_submitted++;
    end
    blocks_submitted++;
    size_seen[d.size_code]++;
    for (int k = 0; k < d.count; k++) type_seen[d.tx_type[k]]++;
  endtask

  function automatic desc_t random_desc(int size_code, int count);
    desc_t d;
    d.size_code = size_code;
    d.count = count;
    d.skip_ctx = model::rnd_range(0, 12);
    d.dc_ctx = model::rnd_range(0, 2);
    model::random_params(d);
    for (int k = 0; k < 8; k++) begin
      d.tx_type[k] = model::rnd_range(0, 15);
      d.type_cost[k] = model::rnd_range(0, 8191);
    end
    return d;
  endfunction

  task automatic random_block(int size_code, int count);
    desc_t d;
    int n;
    int profile;
    d = random_desc(size_code, count);
    n = 4 << model::desc_size(d);
    profile = model::rnd_range(0, 6);
    for (int k = 0; k < count; k++) begin
      if (model::rnd_pct(15)) profile = model::rnd_range(0, 6);
      model::gen_coefs(k, n, profile);
      if (k > 0 && model::rnd_pct(10)) model::copy_candidate(k - 1, k);
    end
    submit_block(d);
  endtask

  // Waits

  task automatic wait_drain(int quiet_limit);
    int quiet;
    int last_beats;
    int last_records;
    quiet = 0;
    last_beats = beats_taken;
    last_records = records_seen;
    while (expect_q.size() > 0 || beat_q.size() > 0) begin
      @(posedge core_clk);
      if (beats_taken != last_beats || records_seen != last_records) begin
        quiet = 0;
        last_beats = beats_taken;
        last_records = records_seen;
      end else begin
        quiet++;
      end
      if (quiet > quiet_limit) begin
        fail($sformatf("no progress for %0d cycles: %0d beats and %0d records still due",
                       quiet_limit, beat_q.size(), expect_q.size()));
        break;
      end
    end
    repeat (16) @(posedge core_clk);
  endtask

  task automatic wait_beats(int count);
    int target;
    int waited;
    if (count > beat_q.size() - 1) count = beat_q.size() - 1;
    if (count < 0) count = 0;
    target = beats_taken + count;
    waited = 0;
    while (beats_taken < target && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (beats_taken < target) fail("bench: beats not taken while waiting");
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // Tables

  localparam int T_RANDOM = 0;
  localparam int T_REALISTIC = 1;
  localparam int T_MAX = 2;
  localparam int T_ZERO = 3;

  function automatic logic [15:0] cost_field(int profile, int low, int high);
    case (profile)
      T_RANDOM: return 16'(model::rnd());
      T_MAX: return 16'hFFFF;
      T_ZERO: return 16'h0000;
      default: return 16'(model::rnd_range(low, high));
    endcase
  endfunction

  function automatic logic [63:0] base_word(int profile);
    return {cost_field(profile, 900, 4800), cost_field(profile, 700, 3600),
            cost_field(profile, 300, 2200), cost_field(profile, 40, 1400)};
  endfunction

  function automatic logic [63:0] range_word(int profile);
    return {cost_field(profile, 500, 2600), cost_field(profile, 700, 2600),
            cost_field(profile, 500, 1800), cost_field(profile, 200, 1200)};
  endfunction

  function automatic logic [31:0] cost_value(int profile, logic [11:0] addr);
    logic [31:0] value;
    case (profile)
      T_RANDOM: value = model::rnd();
      T_MAX: value = 32'hFFFF_FFFF;
      T_ZERO: value = 32'h0;
      default: begin
        if (addr < 12'h140) value = model::rnd_range(300, 4000);
        else if (addr < 12'h180) value = model::rnd_range(100, 3000);
        else if (addr < 12'h1E0) value = model::rnd_range(40, 3500);
        else value = model::rnd_range(300, 700);
      end
    endcase
    return value;
  endfunction

  task automatic load_memory(bit range, int profile);
    logic [63:0] word;
    int words;
    words = range ? 64 : 128;
    reg_write(A_TABLE_PTR, {model::rnd_pct(50) ? 21'(model::rnd()) : 21'h0, 2'(model::rnd()), range, 8'h00});
    for (int w = 0; w < words; w++) begin
      word = range ? range_word(profile) : base_word(profile);
      reg_write(A_TABLE_DATA, word[31:0]);
      reg_write(A_TABLE_DATA, word[63:32]);
    end
  endtask

  task automatic load_cost_registers(int profile);
    for (int a = 12'h100; a <= 12'h1FF; a++)
      if (model::cost_mapped(12'(a))) reg_write(12'(a), cost_value(profile, 12'(a)));
  endtask

  task automatic load_tables(int profile);
    load_memory(1'b0, profile);
    load_memory(1'b1, profile);
    load_cost_registers(profile);
  endtask

  task automatic readback_memory(bit range, int lane);
    int words;
    words = range ? 64 : 128;
    reg_write(A_TABLE_PTR, {21'h0, 2'(lane), range, 8'h00});
    for (int w = 0; w < 2 * words; w++) reg_check(A_TABLE_DATA);
  endtask

  task automatic spot_check_tables(int count);
    int w;
    for (int i = 0; i < count; i++) begin
      w = model::rnd_range(0, 125);
      reg_write(A_TABLE_PTR, {21'h0, 2'(model::rnd()), 1'b0, 7'(w), 1'(model::rnd())});
      reg_check(A_TABLE_DATA);
      w = model::rnd_range(0, 62);
      reg_write(A_TABLE_PTR, {21'h0, 2'(model::rnd()), 1'b1, 1'(model::rnd()), 6'(w), 1'(model::rnd())});
      reg_check(A_TABLE_DATA);
      reg_check(12'h180 + 12'(model::rnd_range(0, 25)));
    end
  endtask

  task automatic enable_engine();
    reg_write(A_CTRL, 32'h1);
  endtask

  // Stops the engine once everything has drained, so that table accesses are allowed.
  task automatic stop_engine();
    wait_drain(6000);
    reg_write(A_CTRL, 32'h0);
    core_cycles(16);
  endtask

  // Bring-up

  task automatic bring_up();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_fall_time = 0.0;
    cfg_fall_time = 0.0;
    #(20.0);
    proto_on = 1'b1;
    #(20.0 + real'(model::rnd() % 8));
    async_nudge();
    if (model::rnd_pct(50)) begin
      cfg_reset_rise();
      async_delay(6.0);
      core_reset_rise();
    end else begin
      core_reset_rise();
      async_delay(6.0);
      cfg_reset_rise();
    end
    #(60.0);
    reg_check(A_ID);
    reg_check(A_PORT_STATUS);
    reg_check(A_CTRL);
    reg_check(A_STATUS);
    reg_check(A_TABLE_PTR);
  endtask

  // Final checks of every run

  task automatic finish_run(string summary);
    wait_drain(8000);
    if (beat_q.size() != 0 || expect_q.size() != 0)
      fail($sformatf("%0d beats and %0d records left at the end", beat_q.size(), expect_q.size()));
    $display("%s: %0d blocks, %0d records, %0d register accesses (%0d refused, longest %0d cfg_clk cycles local and %0d to the core)",
             summary, blocks_submitted, records_seen, access_count, refused_count, longest_local, longest_core);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload

  task automatic test_workload();
    desc_t d;
    int order [16];
    int swap;
    int pick;
    int longest;
    int interval;
    int total;
    int base_amp;
    int measured;
    int longest_at;
    int refusals;

    load_tables(T_REALISTIC);
    enable_engine();
    base_amp = model::rnd_range(300, 1200);
    record_cycles.delete();
    record_refusals.delete();
    refused_offers = 0;
    for (int b = 0; b < 12; b++) begin
      d.size_code = 2;
      d.count = 8;
      d.skip_ctx = model::rnd_range(0, 12);
      d.dc_ctx = model::rnd_range(0, 2);
      model::realistic_params(d);
      for (int t = 0; t < 16; t++) order[t] = t;
      for (int t = 15; t > 0; t--) begin
        pick = model::rnd_range(0, t);
        swap = order[t];
        order[t] = order[pick];
        order[pick] = swap;
      end
      for (int k = 0; k < 8; k++) begin
        d.tx_type[k] = order[k];
        d.type_cost[k] = model::rnd_range(150, 2600);
        model::gen_realistic(k, 16, base_amp * model::rnd_range(60, 140) / 100,
                             model::rnd_range(12, 90), model::rnd_range(10, 40));
      end
      submit_block(d);
    end
    wait_drain(4000);

    // Record intervals once the first record is out
    longest = 0;
    longest_at = 0;
    total = 0;
    measured = 0;
    for (int j = 1; j < record_cycles.size(); j++) begin
      interval = int'(record_cycles[j] - record_cycles[j - 1]);
      total += interval;
      measured++;
      if (interval > longest) begin
        longest = interval;
        longest_at = j;
      end
    end
    $display("FIGURE block_cycles %0d", longest);
    if (longest > BLOCK_LIMIT)
      fail($sformatf("sustained interval %0d cycles between records %0d and %0d, limit %0d for %0d lanes",
                     longest, longest_at - 1, longest_at, BLOCK_LIMIT, LANES));
    if (record_cycles.size() < 12) fail($sformatf("workload: %0d of 12 records", record_cycles.size()));

    // The ingress is faster than the lanes, so coef_ready must fall with both banks full.
    // Refusals between the first and the last record fall inside the measured intervals.
    refusals = record_refusals.size() > 0 ? record_refusals[record_refusals.size() - 1] - record_refusals[0] : 0;
    $display("workload: %0d cycles with a beat offered and coef_ready low, %0d of them between the first and the last record",
             refused_offers, refusals);
    if (LANE_BOUND && refusals == 0)
      fail($sformatf("workload: no coef_ready back-pressure inside the measured intervals with %0d lanes, so the check is empty",
                     LANES));
    reg_check(A_STATUS);
    finish_run($sformatf("workload: twelve blocks of eight 16x16 candidates on %0d lanes, records and handshakes checked, longest interval %0d cycles (limit %0d), mean %0d",
                         LANES, longest, BLOCK_LIMIT, total / (measured > 0 ? measured : 1)));
  endtask

  // ---------------------------------------------------------------------------
  // Mixed sizes and candidate counts, back to back

  task automatic test_mixed();
    int n;
    int bound;
    int least_margin;
    load_tables(T_RANDOM);
    enable_engine();
    for (int b = 0; b < 30; b++) random_block(0, 1 + b % 3);
    for (int b = 0; b < 24; b++) random_block(1, 1 + (b + 1) % 3);
    for (int b = 0; b < 24; b++) random_block(b % 2, 1 + model::rnd_range(0, 2));
    for (int b = 0; b < 24; b++) begin
      if (b % 6 == 5) random_block(2, model::rnd_range(1, 8));
      else random_block(model::rnd_range(0, 1), model::rnd_range(1, 8));
    end
    wait_drain(6000);
    for (int t = 0; t < 16; t++)
      if (type_seen[t] == 0) fail($sformatf("bench: type %0d never used", t));

    // One block at a time: the record follows the last beat within the pass and 21 cycles
    least_margin = 1000;
    for (int size = 0; size < 3; size++) begin
      for (int count = 1; count <= 8; count++) begin
        if (size == 2 && count != 1 && count != 4 && count != 5 && count != 8) continue;
        random_block(size, count);
        wait_drain(6000);
        n = 4 << size;
        bound = ((count + LANES - 1) / LANES) * n * n + 28;
        $display("mixed: %0dx%0d block of %0d candidates alone, record %0d cycles after its last beat, bound %0d",
                 n, n, count, last_latency, bound);
        if (last_latency > bound)
          fail($sformatf("%0dx%0d block of %0d candidates: record %0d cycles after the last beat, bound %0d",
                         n, n, count, last_latency, bound));
        if (bound - last_latency < least_margin) least_margin = bound - last_latency;
      end
    end
    finish_run({"mixed: back-to-back 4x4 and 8x8 blocks of one to three candidates, ",
                "then all sizes and counts, every record checked"});
  endtask

  // ---------------------------------------------------------------------------
  // Sink and source gaps

  task automatic test_stall();
    load_tables(T_RANDOM);
    enable_engine();

    // Stall entered and left at every offset
    valid_gap_pct = 20;
    for (int low = 20; low < 84; low++) begin
      ready_script.push_back(-low);
      ready_script.push_back(1 + (low % 5));
    end
    ready_mode = 2;
    for (int b = 0; b < 150; b++) random_block(0, 1 + b % 3);
    for (int b = 0; b < 12; b++) random_block(1, model::rnd_range(1, 3));
    wait_drain(6000);

    // Long stalls that fill the queue and both banks
    valid_gap_pct = 0;
    for (int rounds = 0; rounds < 4; rounds++) begin
      ready_script.push_back(-(400 + rounds));
      ready_script.push_back(3 + rounds);
      ready_script.push_back(-(37 + rounds));
    end
    for (int b = 0; b < 16; b++) random_block(model::rnd_range(0, 1), model::rnd_range(1, 4));
    random_block(2, 2);
    random_block(0, 1);
    random_block(2, 1);
    wait_drain(6000);

    // Random sink and source
    ready_mode = 1;
    ready_low_pct = 50;
    valid_gap_pct = 50;
    for (int b = 0; b < 30; b++) random_block(model::rnd_range(0, 1), model::rnd_range(1, 8));
    random_block(2, 3);
    wait_drain(6000);

    // Sink toggling every cycle, source bursts
    ready_mode = 2;
    for (int i = 0; i < 600; i++) ready_script.push_back((i % 2 == 0) ? 1 : -1);
    valid_gap_pct = 5;
    for (int b = 0; b < 40; b++) random_block(0, model::rnd_range(1, 3));
    wait_drain(6000);
    ready_mode = 0;
    valid_gap_pct = 0;
    finish_run({"stall: dec_ready held low 20 to 83 and 400 cycles, random and toggling, ",
                "coef_valid gaps, records and record hold checked"});
  endtask

  // ---------------------------------------------------------------------------
  // Registers, table window and disable in mid-block

  // BUSY must stay high between a block's last beat and its pass start. With the engine
  // otherwise empty, only the bank's complete flag covers those few cycles, so we release
  // the last beat at every offset from a STATUS read and alternate the banks.
  task automatic busy_at_completion();
    desc_t d;
    for (int offset = 0; offset < 24; offset++) begin
      for (int bank = 0; bank < 2; bank++) begin
        wait_drain(6000);
        beats_held = 1;
        d = random_desc(2, 1);
        model::gen_coefs(0, 16, model::rnd_range(0, 6));
        submit_block(d);
        wait (beat_q.size() == 1);
        core_cycles(120);
        fork
          reg_check(A_STATUS);
          begin
            @(posedge cfg_clk);
            core_cycles(offset);
            beats_held = 0;
          end
        join
      end
    end
    wait_drain(6000);
  endtask

  // Both banks complete and the record queue full, then ENABLE cleared. The engine still
  // counts as running, so table accesses must be refused until the records are taken.
  task automatic busy_with_full_queue();
    ready_mode = 3;
    for (int b = 0; b < 6; b++) random_block(0, model::rnd_range(1, 3));
    wait (beat_q.size() == 0);
    core_cycles(200);
    reg_write(A_CTRL, 32'h0);
    core_cycles(40);
    reg_check(A_STATUS);
    reg_write(A_TABLE_PTR, {21'h0, 2'(model::rnd()), 1'(model::rnd()), 8'(model::rnd())});
    reg_check(A_TABLE_DATA);
    reg_write(A_TABLE_DATA, model::rnd());
    reg_write(12'h1E0 + 12'(model::rnd_range(0, 5)), model::rnd());
    reg_check(A_TABLE_PTR);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'h2);
    reg_check(A_STATUS);
    ready_mode = 0;
    wait_drain(6000);
    reg_check(A_STATUS);
    reg_check(A_TABLE_DATA);
    reg_check(A_STATUS);
  endtask

  // One full word, then three high halves with no low half between them: after a TABLE_PTR
  // write, into the other table, and after a window read. Each of the four words must read
  // back with the first word's low half in every lane.
  task automatic held_half_reuse();
    logic [31:0] low;
    logic [7:0]  pointer [4];
    bit          range [4];

    pointer = '{8'h62, 8'h4F, 8'h15, 8'h2C};
    range = '{1'b0, 1'b0, 1'b1, 1'b1};
    low = model::rnd();

    reg_write(A_TABLE_PTR, {21'h0, 2'(model::rnd()), range[0], pointer[0]});
    reg_write(A_TABLE_DATA, low);
    // Every high half differs from the held one, so a high-half write that replaced the
    // held half always shows in the next word.
    reg_write(A_TABLE_DATA, low ^ (model::rnd() | 32'h1));
    reg_write(A_TABLE_PTR, {21'h0, 2'(model::rnd()), range[1], pointer[1]});
    reg_write(A_TABLE_DATA, low ^ (model::rnd() | 32'h1));
    reg_write(A_TABLE_PTR, {21'h0, 2'(model::rnd()), range[2], pointer[2]});
    reg_write(A_TABLE_DATA, low ^ (model::rnd() | 32'h1));
    reg_write(A_TABLE_PTR, {21'h0, 2'(model::rnd()), range[3], pointer[3]});
    reg_check(A_TABLE_DATA);
    reg_write(A_TABLE_DATA, low ^ (model::rnd() | 32'h1));
    reg_check(A_TABLE_PTR);

    for (int lane = 0; lane < LANES; lane++) begin
      for (int w = 0; w < 4; w++) begin
        reg_write(A_TABLE_PTR, {21'h0, 2'(lane), range[w], pointer[w][7:1], 1'b0});
        reg_check(A_TABLE_DATA);
        reg_check(A_TABLE_DATA);
      end
    end
    $display("tables: held low half reused by three lone high-half writes, 4 words read back from %0d lanes", LANES);
  endtask

  task automatic test_tables();
    logic [31:0] value;
    logic [10:0] pointer;
    int target;

    // Identity and status
    reg_write(A_ID, model::rnd());
    reg_check(A_ID);
    reg_write(A_PORT_STATUS, 32'hFFFF_FFFF);
    reg_check(A_PORT_STATUS);
    reg_write(A_CTRL, 32'hFFFF_FFFE);
    reg_check(A_CTRL);
    reg_write(A_CTRL, 32'hFFFF_FFFF);
    reg_check(A_CTRL);
    reg_write(A_CTRL, 32'h0);
    reg_check(A_CTRL);
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_check(A_STATUS);
    for (int i = 0; i < 8; i++) begin
      reg_write(A_TABLE_PTR, model::rnd());
      reg_check(A_TABLE_PTR);
    end

    // Load both memories and read them back from every lane
    load_tables(T_RANDOM);
    for (int lane = 0; lane < LANES; lane++) begin
      readback_memory(1'b0, lane);
      readback_memory(1'b1, lane);
      reg_check(A_TABLE_PTR);
    end

    // Lane selects past the last lane read 0
    for (int lane = LANES; lane < 4; lane++) begin
      readback_memory(1'b0, lane);
      readback_memory(1'b1, lane);
      reg_check(A_TABLE_PTR);
      $display("tables: lane select %0d names no lane with %0d lanes, 384 window reads checked for 0", lane, LANES);
    end

    // Pointer wraps inside its eight bits
    reg_write(A_TABLE_PTR, {21'h0, 2'd2, 1'b0, 8'hFE});
    reg_write(A_TABLE_DATA, model::rnd());
    reg_write(A_TABLE_DATA, model::rnd());
    reg_check(A_TABLE_PTR);
    reg_write(A_TABLE_PTR, {21'h0, 2'd1, 1'b1, 8'hFF});
    reg_check(A_TABLE_DATA);
    reg_check(A_TABLE_PTR);

    // The staged half stays when the pointer is moved
    reg_write(A_TABLE_PTR, {21'h0, 2'd0, 1'b0, 8'h10});
    reg_write(A_TABLE_DATA, model::rnd());
    reg_write(A_TABLE_PTR, {21'h0, 2'd3, 1'b0, 8'h2B});
    reg_write(A_TABLE_DATA, model::rnd());
    reg_write(A_TABLE_PTR, {21'h0, 2'(LANES - 1), 1'b0, 8'h2A});
    reg_check(A_TABLE_DATA);
    reg_check(A_TABLE_DATA);
    reg_write(A_TABLE_PTR, {21'h0, 2'd1, 1'b0, 8'h20});
    reg_check(A_TABLE_DATA);
    reg_check(A_TABLE_DATA);

    // Range table ignores pointer bit 7
    reg_write(A_TABLE_PTR, {21'h0, 2'd0, 1'b1, 8'h8A});
    reg_write(A_TABLE_DATA, model::rnd());
    reg_write(A_TABLE_DATA, model::rnd());
    reg_write(A_TABLE_PTR, {21'h0, 2'd2, 1'b1, 8'h0A});
    reg_check(A_TABLE_DATA);
    reg_check(A_TABLE_DATA);
    reg_write(A_TABLE_PTR, {21'h0, 2'(LANES - 1), 1'b1, 8'hCA});
    reg_check(A_TABLE_DATA);
    reg_check(A_TABLE_DATA);
    readback_memory(1'b1, 1);

    // High halves written alone reuse the held low half
    held_half_reuse();

    // Cost registers and unmapped addresses
    for (int a = 12'h100; a <= 12'h1FF; a++) reg_write(12'(a), model::rnd());
    for (int a = 12'h100; a <= 12'h1FF; a++) reg_check(12'(a));
    for (int a = 12'h002; a <= 12'h00F; a++) begin
      reg_write(12'(a), model::rnd());
      reg_check(12'(a));
    end
    for (int i = 0; i < 24; i++) begin
      value = model::rnd_range(12'h014, 12'hFFF);
      if (value[11:0] >= 12'h100 && value[11:0] <= 12'h1FF) value = 32'h200 + value[7:0];
      reg_write(value[11:0], model::rnd());
      reg_check(value[11:0]);
    end
    for (int a = 12'h100; a <= 12'h1FF; a += 3) reg_check(12'(a));
    readback_memory(1'b0, 2);
    reg_check(A_STATUS);

    // Window and cost registers while the engine runs
    enable_engine();
    pointer = {2'd1, 1'b0, 8'h31};
    reg_write(A_TABLE_PTR, {21'h0, pointer});
    reg_check(A_TABLE_DATA);
    reg_check(A_TABLE_PTR);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'h0);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'h2);
    reg_check(A_STATUS);
    reg_write(A_TABLE_DATA, model::rnd());
    reg_check(A_TABLE_PTR);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'h2);
    reg_write(12'h101, model::rnd());
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'h2);
    reg_write(12'h1E3, model::rnd());
    reg_write(12'h1E9, model::rnd());
    reg_check(A_STATUS);
    reg_write(A_TABLE_PTR, {21'h0, 2'd0, 1'b1, 8'h07});
    reg_check(A_TABLE_PTR);
    reg_write(A_TABLE_DATA, model::rnd());
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'h6);

    // Blocks over the loaded tables
    for (int b = 0; b < 16; b++) random_block(model::rnd_range(0, 2), model::rnd_range(1, 8));
    stop_engine();
    reg_check(A_STATUS);
    readback_memory(1'b0, LANES - 1);
    readback_memory(1'b1, 0);
    for (int a = 12'h100; a <= 12'h1FF; a += 5) reg_check(12'(a));

    // Disable in mid-block, at several points of the beat stream
    load_tables(T_RANDOM);
    enable_engine();
    for (int b = 0; b < 10; b++) random_block(model::rnd_range(1, 2), model::rnd_range(1, 8));
    for (int stop = 0; stop < 5; stop++) begin
      if (beat_q.size() < 8) break;
      wait_beats(model::rnd_range(1, beat_q.size() / 3 + 1));
      reg_write(A_CTRL, 32'h0);
      core_cycles(model::rnd_range(1, 400));
      if (block_taken > 0) begin
        reg_check(A_STATUS);
        reg_write(A_TABLE_PTR, {21'h0, 2'(model::rnd()), 1'b0, 8'(model::rnd())});
        reg_check(A_TABLE_DATA);
        reg_write(A_TABLE_DATA, model::rnd());
        reg_check(A_TABLE_PTR);
        reg_write(12'h100 + 12'(model::rnd_range(0, 8)), model::rnd());
        reg_check(A_STATUS);
        reg_write(A_STATUS, 32'h2);
      end
      reg_check(A_CTRL);
      enable_engine();
    end
    wait_drain(6000);

    // Disable exactly between blocks and inside a descriptor
    for (int b = 0; b < 6; b++) random_block(model::rnd_range(0, 1), model::rnd_range(1, 3));
    target = block_len_q[0];
    wait_beats(target);
    reg_write(A_CTRL, 32'h0);
    core_cycles(100);
    reg_check(A_STATUS);
    enable_engine();
    wait_beats(block_len_q[0] + 2);
    reg_write(A_CTRL, 32'h0);
    core_cycles(80);
    reg_check(A_STATUS);
    enable_engine();
    busy_at_completion();
    busy_with_full_queue();
    enable_engine();
    stop_engine();
    reg_check(A_STATUS);
    spot_check_tables(4);
    $display("tables: %0d timed accesses, core accesses served in %0d to %0d cfg_clk cycles (limit %0d), local accesses in at most %0d (limit %0d)",
             timed_accesses, shortest_served, longest_served, CORE_ACCESS_LIMIT, longest_local, LOCAL_ACCESS_LIMIT);
    finish_run({"tables: register readback, window load and readback from every lane, pointer wrap and staging, ",
                "cost registers, unmapped addresses, accesses while running, disable in mid-block, ",
                "BUSY around each block completion and with the record queue full"});
  endtask

  // ---------------------------------------------------------------------------
  // Extreme values

  task automatic extreme_block(int size_code, int count, int kind);
    desc_t d;
    int n;
    d = random_desc(size_code, count);
    n = 4 << model::desc_size(d);
    case (kind)
      // levels clamp at 32767 everywhere, error only from the clamp
      0: begin
        d.quant = 65535;
        d.round = 65535;
        d.dequant = 0;
        d.lambda = 65535;
        for (int k = 0; k < count; k++) model::gen_coefs(k, n, P_EXTREME);
      end
      1: begin
        d.quant = 65535;
        d.round = 0;
        d.dequant = 65535;
        d.lambda = model::rnd_pct(50) ? 65535 : 0;
        for (int k = 0; k < count; k++) model::gen_coefs(k, n, P_EXTREME);
      end
      // nothing quantizes to nonzero: every candidate is a skip
      2: begin
        d.quant = 0;
        d.round = model::rnd_range(0, 65535);
        d.dequant = model::rnd_range(0, 65535);
        for (int k = 0; k < count; k++) model::gen_coefs(k, n, model::rnd_pct(50) ? P_FULL : P_ZERO);
      end
      // zero coefficients quantize to nonzero levels
      3: begin
        d.quant = model::rnd_pct(50) ? 256 : 65535;
        d.round = model::rnd_pct(50) ? 256 : 65535;
        d.dequant = model::rnd_range(0, 3);
        for (int k = 0; k < count; k++) model::gen_coefs(k, n, model::rnd_pct(50) ? P_ZERO : P_SMALL);
      end
      // levels from 15 up to a few thousand: Golomb tails
      4: begin
        d.quant = 65535;
        d.round = model::rnd_range(0, 100);
        d.dequant = model::rnd_range(1, 2);
        for (int k = 0; k < count; k++) begin
          for (int i = 0; i < n * n; i++)
            model::blk_coef[k][i] = model::rnd_pct(40) ? 0 : (model::rnd_pct(50) ? -1 : 1) *
                                    (model::rnd_pct(70) ? model::rnd_range(13, 40) : model::rnd_range(40, 32767));
        end
      end
      // equal candidates: the lowest index must win
      5: begin
        d.quant = model::rnd_range(200, 4000);
        d.round = model::rnd_range(0, 300);
        d.dequant = model::rnd_range(10, 200);
        model::gen_coefs(0, n, P_DENSE);
        for (int k = 1; k < count; k++) begin
          if (model::rnd_pct(60)) model::copy_candidate(0, k);
          else model::gen_coefs(k, n, P_FULL);
          d.tx_type[k] = d.tx_type[0];
          d.type_cost[k] = d.type_cost[0];
        end
        if (count > 2 && model::rnd_pct(50)) begin
          model::gen_coefs(0, n, P_FULL);
          d.type_cost[0] = 8191;
        end
      end
      // all-zero candidates beside coded ones
      6: begin
        model::realistic_params(d);
        for (int k = 0; k < count; k++) model::gen_coefs(k, n, model::rnd_pct(50) ? P_ZERO : P_SPARSE);
      end
      default: begin
        model::random_params(d);
        for (int k = 0; k < count; k++) model::gen_coefs(k, n, model::rnd_range(0, 6));
      end
    endcase
    submit_block(d);
  endtask

  task automatic reserved_block();
    desc_t d;
    int n;
    d = random_desc(model::rnd_range(0, 2), model::rnd_range(1, 4));
    case (model::rnd_range(0, 3))
      0: d.size_code = 3;
      1: d.skip_ctx = model::rnd_range(13, 15);
      2: d.dc_ctx = 3;
      default: begin
        d.size_code = 3;
        d.skip_ctx = model::rnd_range(13, 15);
        d.dc_ctx = 3;
      end
    endcase
    n = 4 << model::desc_size(d);
    for (int k = 0; k < d.count; k++) model::gen_coefs(k, n, model::rnd_range(0, 6));
    submit_block(d);
  endtask

  task automatic test_extremes();
    // Every cost at its maximum
    load_tables(T_MAX);
    enable_engine();
    extreme_block(2, 8, 0);
    extreme_block(2, 8, 4);
    for (int kind = 0; kind < 8; kind++) begin
      extreme_block(0, model::rnd_range(1, 8), kind);
      extreme_block(1, model::rnd_range(1, 8), kind);
    end
    extreme_block(2, 3, 1);
    extreme_block(2, 2, 3);
    stop_engine();
    reg_check(A_STATUS);

    // Every cost zero
    load_tables(T_ZERO);
    enable_engine();
    for (int kind = 0; kind < 8; kind++) begin
      extreme_block(0, model::rnd_range(1, 8), kind);
      extreme_block(1, model::rnd_range(2, 8), kind);
    end
    extreme_block(2, 4, 5);
    stop_engine();

    // Random costs, reserved descriptor codes
    load_tables(T_RANDOM);
    enable_engine();
    for (int i = 0; i < 24; i++) extreme_block(model::rnd_range(0, 1), model::rnd_range(1, 8), model::rnd_range(0, 7));
    extreme_block(2, 8, 5);
    wait_drain(6000);
    reg_check(A_STATUS);
    for (int i = 0; i < 6; i++) begin
      reserved_block();
      random_block(model::rnd_range(0, 1), model::rnd_range(1, 3));
    end
    wait_drain(6000);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'h4);
    reg_check(A_STATUS);
    for (int i = 0; i < 4; i++) random_block(0, model::rnd_range(1, 3));
    wait_drain(6000);
    reg_check(A_STATUS);
    reserved_block();
    wait_drain(6000);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'h0);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'h4);
    reg_check(A_STATUS);
    finish_run($sformatf("extremes: coefficients at -32768 and 32767, parameters at 0 and 65535, Golomb levels, skips, ties, maximal and zero costs, %0d reserved descriptors",
                         reserved_submitted));
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // After a core reset: engine disabled, registers cleared, tables kept, then traffic again.
  task automatic core_recovery(bit offer_first);
    if (offer_first) begin
      random_block(model::rnd_range(0, 1), model::rnd_range(1, 3));
    end
    #(60.0);
    async_nudge();
    reg_check(A_PORT_STATUS);
    reg_write(A_PORT_STATUS, 32'h2);
    reg_check(A_CTRL);
    reg_check(A_TABLE_PTR);
    reg_check(A_STATUS);
    spot_check_tables(2);
    enable_engine();
    random_block(0, model::rnd_range(1, 3));
    random_block(1, model::rnd_range(1, 2));
    wait_drain(6000);
  endtask

  // PORT_STATUS read that takes REFUSED as found, after accesses that a core reset may have refused
  task automatic port_status_adopt(output bit refused);
    access_t res;
    int flag_before;
    int flag_after;
    flag_before = core_flag_expect();
    raw_access(1'b0, A_PORT_STATUS, model::rnd(), res);
    flag_after = core_flag_expect();
    if (res.aborted) fail("bench: PORT_STATUS read cut by a register-port reset");
    if (res.rdata[31:2] !== 30'h0)
      fail($sformatf("PORT_STATUS read %h has bits above 1", res.rdata));
    if (flag_before != 2 && flag_before == flag_after && res.rdata[0] !== flag_after[0])
      fail($sformatf("PORT_STATUS read %h, CORE_RESET expected %0d", res.rdata, flag_after));
    refused = res.rdata[1];
    if (refusal_due && !refused)
      fail("an access still open well into a core reset ended without PORT_STATUS.REFUSED");
    refusal_due = 1'b0;
    sh_refused = refused;
  endtask

  // A core access that a core reset may cut: served or refused, never anything else.
  task automatic unsure_read(logic [11:0] addr, logic [31:0] expected, output bit refused);
    access_t res;
    if (sh_refused) fail("bench: REFUSED set before an unsure access");
    raw_access(1'b0, addr, model::rnd(), res);
    if (res.aborted) fail("bench: unsure read cut by a register-port reset");
    port_status_adopt(refused);
    if (refused) begin
      refused_count++;
      if (res.rdata !== 32'h0) fail($sformatf("refused read of %h returned %h", addr, res.rdata));
    end else if (res.rdata !== expected) begin
      fail($sformatf("read of %h around a core reset returned %h, expected %h", addr, res.rdata, expected));
    end
  endtask

  task automatic clear_refused();
    reg_write(A_PORT_STATUS, 32'h2);
  endtask

  task automatic test_reset_alone();
    logic [12:0] marker;
    logic [11:0] marker_addr;
    bit refused;
    access_t res;
    logic [31:0] value;
    int cut;

    load_tables(T_RANDOM);
    marker_addr = 12'h1E1;
    reg_write(marker_addr, 32'h1ACE);
    marker = 13'h1ACE;
    enable_engine();

    // Core reset in the middle of a beat stream, then a beat in the first cycle after it
    reg_write(A_TABLE_PTR, {21'h0, 11'(model::rnd())});
    reg_check(A_TABLE_DATA);
    reserved_block();
    for (int b = 0; b < 8; b++) random_block(model::rnd_range(0, 2), model::rnd_range(1, 8));
    wait (desc_err_inflight == 0);
    reg_check(A_STATUS);
    wait_beats(model::rnd_range(40, 300));
    async_delay(3.0);
    core_reset_pulse(32.0 + real'(model::rnd() % 20));
    core_recovery(1'b1);

    // Core reset while a record waits for the sink
    ready_mode = 3;
    for (int b = 0; b < 6; b++) random_block(0, model::rnd_range(1, 3));
    wait (dec_valid === 1'b1);
    core_cycles(model::rnd_range(1, 20));
    async_delay(0.9);
    core_reset_pulse(40.0);
    core_cycles(4);
    if (dec_valid) fail("record still offered after the core reset");
    ready_mode = 0;
    core_recovery(1'b0);

    // Core reset in the middle of a register access
    clear_refused();
    for (int b = 0; b < 4; b++) random_block(model::rnd_range(0, 2), model::rnd_range(1, 8));
    cut = model::rnd_range(1, 6);
    fork
      begin
        raw_access(1'b0, marker_addr, model::rnd(), res);
        if (res.aborted) fail("bench: read aborted");
      end
      begin
        cfg_cycles(cut);
        async_delay(3.0);
        core_reset_pulse(36.0);
      end
    join
    wait (core_rst_n === 1'b1);
    #(50.0);
    async_nudge();
    port_status_adopt(refused);
    if (refused && res.rdata !== 32'h0) fail($sformatf("refused read returned %h", res.rdata));
    if (!refused && res.rdata !== {19'h0, marker}) fail($sformatf("read cut by a core reset returned %h", res.rdata));
    $display("reset_alone: core reset %0d cfg cycles into a read, access %0s", cut, refused ? "refused" : "served");
    if (refused) refused_count++;
    clear_refused();
    core_recovery(1'b0);

    // A register access in the first cfg cycle after a core reset
    async_delay(3.0);
    core_reset_pulse(32.0 + real'(model::rnd() % 8));
    unsure_read(marker_addr, {19'h0, marker}, refused);
    $display("reset_alone: access raised in the first cfg cycle after the core reset %0s", refused ? "refused" : "served");
    clear_refused();
    core_recovery(1'b1);

    // Held core reset, so that REFUSED is set before the register-port reset
    async_delay(2.0);
    core_reset_fall();
    #(60.0);
    reg_check(A_CTRL);
    reg_check(A_PORT_STATUS);
    async_nudge();
    core_reset_rise();
    #(60.0);
    async_nudge();
    reg_check(A_PORT_STATUS);
    reg_check(marker_addr);
    enable_engine();

    // Register-port reset in the middle of an access while traffic runs, then an access right after
    for (int b = 0; b < 10; b++) random_block(model::rnd_range(0, 2), model::rnd_range(1, 8));
    wait_beats(model::rnd_range(20, 200));
    value = {21'h0, 11'(model::rnd())};
    fork
      begin
        raw_access(1'b1, A_TABLE_PTR, value, res);
        if (!res.aborted) fail("bench: access finished before the register-port reset");
      end
      begin
        cfg_cycles(model::rnd_range(1, 5));
        async_delay(3.0);
        cfg_reset_pulse(32.0 + real'(model::rnd() % 16));
      end
    join
    raw_access(1'b0, A_TABLE_PTR, model::rnd(), res);
    if (res.rdata !== {21'h0, sh_ptr} && res.rdata !== value)
      fail($sformatf("TABLE_PTR %h after a cut write of %h, old value %h", res.rdata, value, sh_ptr));
    sh_ptr = res.rdata[10:0];
    reg_check(A_PORT_STATUS);
    reg_check(A_CTRL);
    wait_drain(6000);
    reg_check(A_STATUS);
    finish_run({"reset_alone: core reset in a beat stream, a waiting record and a register access, ",
                "register-port reset in an access with traffic running, accesses right after each reset"});
  endtask

  // Register-port resets across an access that goes to the core, and core resets under accesses
  task automatic test_cross_reset();
    access_t res;
    logic [31:0] low_half;
    logic [31:0] high_half;
    logic [63:0] old_word;
    logic [7:0]  pointer;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] low_read;
    int served;
    int refused_total;
    bit refused;
    string outcomes;
    int cut;
    bit reading;
    logic [31:0] cut_read;

    load_tables(T_RANDOM);

    // Register-port reset in each cycle of a window write
    served = 0;
    for (int cut = 0; cut < 56; cut++) begin
      pointer = 8'(2 * model::rnd_range(1, 120) + 1);
      low_half = model::rnd();
      high_half = model::rnd();
      reg_write(A_TABLE_PTR, {21'h0, 2'(model::rnd()), 1'b0, pointer - 8'd1});
      reg_write(A_TABLE_DATA, low_half);
      old_word = model::base_mem[pointer[7:1]];
      fork
        raw_access(1'b1, A_TABLE_DATA, high_half, res);
        begin
          @(posedge cfg_clk);
          #(0.1 + real'(cut) + real'(model::rnd() % 900) / 1000.0 + 0.05);
          async_nudge();
          if (cfg_req) cfg_reset_pulse(32.0);
        end
      join
      raw_access(1'b0, A_TABLE_PTR, model::rnd(), res);
      if (res.rdata[7:0] === pointer + 8'd1) begin
        served++;
        window_write(high_half);
      end else if (res.rdata[7:0] !== pointer) begin
        fail($sformatf("pointer %h after a window write at %h cut in cfg cycle %0d", res.rdata[7:0], pointer, cut));
      end
      sh_ptr = res.rdata[10:0];
      reg_write(A_TABLE_PTR, {21'h0, 2'(model::rnd()), 1'b0, pointer - 8'd1});
      reg_check(A_TABLE_DATA);
      reg_check(A_TABLE_DATA);
      reg_check(A_TABLE_PTR);
      reg_check(A_PORT_STATUS);
    end
    $display("cross_reset: %0d of 56 window writes cut by a register-port reset had landed", served);

    // Held core reset: local registers answer, core accesses are refused
    core_reset_fall();
    #(40.0);
    reg_check(A_ID);
    reg_check(A_PORT_STATUS);
    reg_check(12'h190);
    reg_check(A_PORT_STATUS);
    reg_write(A_PORT_STATUS, 32'h2);
    reg_check(A_PORT_STATUS);
    reg_write(12'h190, model::rnd());
    reg_write(A_TABLE_PTR, 32'h55);
    reg_write(A_CTRL, 32'h1);
    reg_check(A_PORT_STATUS);
    reg_check(A_ID);
    core_reset_rise();
    #(50.0);
    async_nudge();
    reg_check(A_PORT_STATUS);
    reg_check(12'h190);
    reg_check(A_CTRL);
    reg_check(A_TABLE_PTR);
    clear_refused();
    reg_check(A_PORT_STATUS);

    // Core reset in each cycle of an outstanding window write, and of a window read, which
    // keeps the core side busy for longer
    refused_total = 0;
    outcomes = "";
    for (int step = 0; step < 96; step++) begin
      cut = step / 2;
      reading = step % 2 == 1;
      pointer = 8'(2 * model::rnd_range(1, 120) + 1);
      low_half = model::rnd();
      high_half = model::rnd();
      reg_write(A_TABLE_PTR, {21'h0, 2'(model::rnd_range(0, LANES - 1)), 1'b0, pointer - 8'd1});
      reg_write(A_TABLE_DATA, low_half);
      old_word = model::base_mem[pointer[7:1]];
      fork
        raw_access(!reading, A_TABLE_DATA, high_half, res);
        begin
          @(posedge cfg_clk);
          #(0.1 + real'(cut) + real'(model::rnd() % 900) / 1000.0 + 0.05);
          async_nudge();
          core_reset_pulse(32.0);
        end
      join
      if (res.aborted) fail("bench: window access aborted");
      cut_read = res.rdata;
      wait (core_rst_n === 1'b1);
      #(50.0);
      async_nudge();
      port_status_adopt(refused);
      status = {30'h0, refused, 1'b0};
      if (refused) begin
        refused_total++;
        refused_count++;
      end
      outcomes = {outcomes, refused ? "R" : "S"};
      clear_refused();
      if (!reading && cut_read !== 32'h0)
        fail($sformatf("window write cut by a core reset returned %h", cut_read));
      if (reading && refused && cut_read !== 32'h0)
        fail($sformatf("refused window read returned %h", cut_read));
      if (reading && !refused && cut_read !== old_word[63:32])
        fail($sformatf("window read of word %h under a core reset returned %h, expected %h",
                       pointer[7:1], cut_read, old_word[63:32]));
      reg_check(A_TABLE_PTR);
      reg_write(A_TABLE_PTR, {21'h0, 2'(model::rnd_range(0, LANES - 1)), 1'b0, pointer - 8'd1});
      raw_access(1'b0, A_TABLE_DATA, model::rnd(), res);
      low_read = res.rdata;
      raw_access(1'b0, A_TABLE_DATA, model::rnd(), res);
      value = res.rdata;
      sh_ptr[7:0] = sh_ptr[7:0] + 8'd2;
      if (!reading && {value, low_read} === {high_half, low_half}) begin
        model::base_mem[pointer[7:1]] = {high_half, low_half};
      end else if ({value, low_read} !== old_word) begin
        fail($sformatf("word %h reads %h after a cut write of %h, old %h", pointer[7:1], {value, low_read},
                       {high_half, low_half}, old_word));
      end else if (!reading && !status[1]) begin
        fail($sformatf("window write cut %0d ns after the request was acknowledged without REFUSED but did not land", cut));
      end
      reg_write(A_TABLE_PTR, {21'h0, 2'(model::rnd()), 1'b0, pointer - 8'd1});
      reg_check(A_TABLE_DATA);
      reg_check(A_TABLE_DATA);
      reg_write(A_TABLE_PTR, 32'h0);
      reg_check(A_TABLE_DATA);
      reg_check(A_TABLE_DATA);
      reg_check(A_TABLE_PTR);
    end
    $display("cross_reset: window write and read pairs under a core reset 0 to 47 ns after the request, refused (R) or served (S): %0s", outcomes);
    readback_memory(1'b0, 1);

    // Traffic after all of it
    enable_engine();
    for (int b = 0; b < 8; b++) random_block(model::rnd_range(0, 2), model::rnd_range(1, 8));
    finish_run({"cross_reset: register-port reset in each cycle of a window write, ",
                "held core reset with local reads and refused accesses, core reset in each cycle of a window write"});
  endtask

  // ---------------------------------------------------------------------------
  // Minimum-length resets from random states and across transfers

  bit traffic_stop = 1'b0;
  logic [10:0] cut_pointer_value = '0;
  bit cut_pointer_pending = 1'b0;

  // Register traffic that a reset may cut at any point
  task automatic register_traffic();
    access_t res;
    logic [11:0] addr;
    logic [31:0] value;
    while (!traffic_stop) begin
      case (model::rnd_range(0, 5))
        0: addr = A_ID;
        1: addr = A_PORT_STATUS;
        2: addr = A_CTRL;
        3: addr = A_TABLE_PTR;
        4: addr = 12'h00A;
        default: addr = 12'h2F0;
      endcase
      if (model::rnd_pct(25)) begin
        value = {21'h0, 11'(model::rnd())};
        cut_pointer_value = value[10:0];
        cut_pointer_pending = 1'b1;
        raw_access(1'b1, A_TABLE_PTR, value, res);
        if (!res.aborted && !res.any_reset && res.core_state == CORE_UP) begin
          sh_ptr = value[10:0];
          cut_pointer_pending = 1'b0;
        end
      end else begin
        raw_access(1'b0, addr, model::rnd(), res);
        if (!res.aborted && !res.any_reset && res.core_state == CORE_UP) begin
          case (addr)
            A_ID: if (res.rdata !== ID_VALUE) fail($sformatf("ID read %h", res.rdata));
            A_CTRL: if (res.rdata !== {31'h0, sh_enable}) fail($sformatf("CTRL read %h", res.rdata));
            A_TABLE_PTR:
              if (!cut_pointer_pending && res.rdata !== {21'h0, sh_ptr})
                fail($sformatf("TABLE_PTR read %h", res.rdata));
            A_PORT_STATUS: if (res.rdata[31:2] !== 30'h0) fail($sformatf("PORT_STATUS read %h", res.rdata));
            default: if (res.rdata !== 32'h0) fail($sformatf("unmapped read of %h gave %h", addr, res.rdata));
          endcase
        end
      end
      if (!cfg_rst_n) wait (cfg_rst_n === 1'b1);
      cfg_cycles(model::rnd_range(0, 3));
    end
  endtask

  function automatic void random_traffic_settings();
    valid_gap_pct = model::rnd_pct(50) ? 0 : model::rnd_range(5, 50);
    ready_mode = model::rnd_pct(50) ? 0 : 1;
    ready_low_pct = model::rnd_range(10, 70);
  endfunction

  // Which: 0 core, 1 register port, 2 both
  task automatic reset_recovery(int which);
    access_t res;
    bit refused;
    ready_mode = 0;
    valid_gap_pct = 0;
    #(50.0);
    async_nudge();
    port_status_adopt(refused);
    if (which == 1 && refused) fail("REFUSED set after a register-port reset alone");
    if (refused) refused_count++;
    clear_refused();
    if (cut_pointer_pending) begin
      raw_access(1'b0, A_TABLE_PTR, model::rnd(), res);
      if (res.rdata !== {21'h0, sh_ptr} && res.rdata !== {21'h0, cut_pointer_value})
        fail($sformatf("TABLE_PTR %h after a write of %h cut by a reset, old %h",
                       res.rdata, cut_pointer_value, sh_ptr));
      sh_ptr = res.rdata[10:0];
    end
    cut_pointer_pending = 1'b0;
    reg_check(A_TABLE_PTR);
    reg_check(A_CTRL);
    if (which == 1) begin
      wait_drain(6000);
      reg_check(A_STATUS);
    end else begin
      reg_check(A_STATUS);
      if (!sh_enable) enable_engine();
      random_block(0, model::rnd_range(1, 3));
      wait_drain(6000);
    end
  endtask

  task automatic test_reset_min();
    access_t res;
    int which;
    real skew;

    load_tables(T_RANDOM);
    enable_engine();

    // From random states
    for (int round = 0; round < 9; round++) begin
      which = round % 3;
      random_traffic_settings();
      for (int b = 0; b < 6; b++) random_block(model::rnd_range(0, 2), model::rnd_range(1, 8));
      traffic_stop = 1'b0;
      fork
        register_traffic();
        begin
          core_cycles(model::rnd_range(50, 1500));
          async_delay(4.0);
          case (which)
            0: core_reset_pulse(32.0);
            1: cfg_reset_pulse(32.0);
            default: begin
              skew = model::rnd_pct(50) ? 0.0 : real'(model::rnd() % 5000) / 1000.0;
              both_reset_pulse(32.0, skew);
            end
          endcase
          traffic_stop = 1'b1;
        end
      join
      reset_recovery(which);
    end

    // In each cycle of a transfer between the clocks
    for (int kind = 0; kind < 3; kind++) begin
      for (int cut = 0; cut < 48; cut++) begin
        random_block(0, model::rnd_range(1, 2));
        cut_pointer_value = {2'(model::rnd()), 9'(model::rnd())};
        cut_pointer_pending = 1'b1;
        fork
          begin
            raw_access(1'b1, A_TABLE_PTR, {21'h0, cut_pointer_value}, res);
            if (!res.aborted && !res.any_reset && res.core_state == CORE_UP) begin
              sh_ptr = cut_pointer_value;
              cut_pointer_pending = 1'b0;
            end
            if (kind == 0 && !res.aborted && res.rdata !== 32'h0) fail("write under a core reset returned data");
          end
          begin
            @(posedge cfg_clk);
            #(0.1 + real'(cut) + real'(model::rnd() % 900) / 1000.0 + 0.05);
            async_nudge();
            case (kind)
              0: core_reset_pulse(32.0);
              1: cfg_reset_pulse(32.0);
              default: both_reset_pulse(32.0, 0.0);
            endcase
          end
        join
        reset_recovery(kind);
      end
    end
    finish_run({"reset_min: 32 ns resets of the core, the register port and both, ",
                "from random traffic and in each cycle of a register transfer, state and traffic checked after each"});
  endtask

  // ---------------------------------------------------------------------------
  // Test cases of the C model

  logic [43:0]  case_tables [1025];
  logic [63:0]  case_beats [8193];
  logic [127:0] case_records [257];

  function automatic bit file_present(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic test_case();
    string stem;
    int table_count;
    int beat_count;
    int record_count;
    int position;
    int blocks;
    int n;
    int cand_beats;
    desc_t d;
    logic [127:0] model_record;
    logic [63:0] beat;

    stem = {"tests/cases/", case_name};
    foreach (case_tables[i]) case_tables[i] = '1;
    foreach (case_beats[i]) case_beats[i] = '1;
    foreach (case_records[i]) case_records[i] = '1;
    if (!file_present({stem, ".tables"}) || !file_present({stem, ".beats"}) || !file_present({stem, ".records"})) begin
      fail($sformatf("test case %s is missing: %s.tables, .beats and .records are all needed", case_name, stem));
      finish_run("case: not run");
      return;
    end
    $readmemh({stem, ".tables"}, case_tables);
    $readmemh({stem, ".beats"}, case_beats);
    $readmemh({stem, ".records"}, case_records);
    table_count = int'(case_tables[0]);
    beat_count = int'(case_beats[0]);
    record_count = int'(case_records[0]);
    if (table_count < 0 || table_count > 1024 || beat_count < 4 || beat_count > 8192 ||
        record_count < 1 || record_count > 256) begin
      fail($sformatf("test case %s has bad counts: %0d table writes, %0d beats, %0d records",
                     case_name, table_count, beat_count, record_count));
      finish_run("case: not run");
      return;
    end

    // Tables through the register port
    for (int i = 1; i <= table_count; i++)
      reg_write(case_tables[i][43:32], case_tables[i][31:0]);
    if (!sh_enable) enable_engine();

    // Blocks: check the file's records against our own model, then stream them
    position = 1;
    blocks = 0;
    while (position <= beat_count) begin
      if (position + 3 > beat_count) begin
        fail($sformatf("test case %s: descriptor cut short at beat %0d", case_name, position - 1));
        break;
      end
      d = model::desc_decode(case_beats[position], case_beats[position + 1], case_beats[position + 2], case_beats[position + 3]);
      n = 4 << model::desc_size(d);
      cand_beats = n * n / 4;
      if (position + model::block_beats(d) - 1 > beat_count) begin
        fail($sformatf("test case %s: block %0d runs past the last beat", case_name, blocks));
        break;
      end
      for (int k = 0; k < d.count; k++)
        for (int b = 0; b < cand_beats; b++) begin
          beat = case_beats[position + 4 + k * cand_beats + b];
          for (int i = 0; i < 4; i++) model::blk_coef[k][4 * b + i] = int'($signed(beat[16 * i +: 16]));
        end
      model_record = model::block_record(d);
      if (blocks >= record_count) begin
        fail($sformatf("test case %s: more blocks than records", case_name));
        break;
      end
      if (model_record !== case_records[blocks + 1])
        fail($sformatf("test case %s block %0d: the C model and the bench model disagree\n  C model %s\n  bench   %s",
                       case_name, blocks, model::record_text(case_records[blocks + 1]), model::record_text(model_record)));
      for (int b = 0; b < model::block_beats(d); b++) beat_q.push_back(case_beats[position + b]);
      block_len_q.push_back(model::block_beats(d));
      expect_q.push_back(case_records[blocks + 1]);
      expect_reserved_q.push_back(model::desc_reserved(d));
      if (model::desc_reserved(d)) desc_err_inflight++;
      blocks_submitted++;
      position += model::block_beats(d);
      blocks++;
    end
    if (blocks != record_count)
      fail($sformatf("test case %s: %0d blocks in the beats, %0d records", case_name, blocks, record_count));
    wait_drain(8000);
    reg_check(A_STATUS);
    finish_run($sformatf("case %s: %0d table writes, %0d beats, records compared with the C model's and the bench model's",
                         case_name, table_count, beat_count));
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  real watchdog_ns;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    model::rng_seed(seed);
    model::init_scans();
    for (int w = 0; w < 128; w++) base_known[w] = 1'b0;
    for (int w = 0; w < 64; w++) range_known[w] = 1'b0;
    for (int a = 0; a < 256; a++) cost_known[a] = 1'b0;

    // cfg_clk phase against core_clk, off every core edge
    cfg_phase = 0.5 * real'(seed % 8) + 0.06 + 0.38 * real'((seed * 37) % 100) / 100.0;
    watchdog_ns = 400000.0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(cfg_phase);
        forever #(2.0) cfg_clk = ~cfg_clk;
      end
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog: run %s did not finish in %0.0f ns", test_name, watchdog_ns);
        $finish;
      end
    join_none

    $display("run %s, seed %0d, core_clk %0.3f ns, cfg_clk 4.000 ns at phase %0.3f ns",
             test_name, seed, core_period, cfg_phase);
    bring_up();
    case (test_name)
      "workload":    test_workload();
      "mixed":       test_mixed();
      "stall":       test_stall();
      "tables":      test_tables();
      "extremes":    test_extremes();
      "reset_alone": test_reset_alone();
      "cross_reset": test_cross_reset();
      "reset_min":   test_reset_min();
      "case":        test_case();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        $finish;
      end
    endcase
  end

endmodule
