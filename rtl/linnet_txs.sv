// Linnet-TXS top level

module linnet_txs #(
  parameter int LANES = 3
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // coefficient port
  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [63:0]  coef_data,

  // decision port
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [127:0] dec_data,

  // register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_ack,

  // scan, stitched by the flow
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Resets

  logic core_reset;
  logic core_reset_early;
  logic cfg_reset;
  logic cfg_reset_early;

  txs_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_pin (core_rst_n),
    .reset       (core_reset),
    .reset_early (core_reset_early)
  );

  txs_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_n_pin (cfg_rst_n),
    .reset       (cfg_reset),
    .reset_early (cfg_reset_early)
  );

  // Register port and bridge

  logic        request_level;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_write_data;
  logic        ack_level;
  logic [31:0] ack_read_data;

  txs_regport u_regport (
    .cfg_clk         (cfg_clk),
    .reset           (cfg_reset),
    .reset_early     (cfg_reset_early),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .cfg_ack         (cfg_ack),
    .core_reset      (core_reset),
    .request_level   (request_level),
    .held_write      (held_write),
    .held_address    (held_address),
    .held_write_data (held_write_data),
    .ack_level       (ack_level),
    .ack_read_data   (ack_read_data)
  );

  logic        access_start;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  txs_bridge_core u_bridge_core (
    .core_clk          (core_clk),
    .reset             (core_reset),
    .request_level     (request_level),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_write_data   (held_write_data),
    .ack_level         (ack_level),
    .ack_read_data     (ack_read_data),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  // Register file

  logic                   enable;
  logic                   busy;
  logic                   desc_error;
  logic                   tbl_we;
  logic                   tbl_re;
  logic                   tbl_sel;
  logic                   tbl_half;
  logic [6:0]             tbl_addr;
  logic [31:0]            tbl_wdata;
  logic [LANES-1:0][31:0] tbl_rdata;
  logic                   cost_write;
  logic [7:0]             cost_address;
  logic [12:0]            cost_write_data;
  logic                   cost_mapped;
  logic [12:0]            cost_read_data;

  txs_regfile #(.LANES(LANES)) u_regfile (
    .core_clk          (core_clk),
    .reset             (core_reset),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .enable            (enable),
    .busy              (busy),
    .desc_error        (desc_error),
    .tbl_we            (tbl_we),
    .tbl_re            (tbl_re),
    .tbl_sel           (tbl_sel),
    .tbl_half          (tbl_half),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_rdata         (tbl_rdata),
    .cost_write        (cost_write),
    .cost_address      (cost_address),
    .cost_write_data   (cost_write_data),
    .cost_mapped       (cost_mapped),
    .cost_read_data    (cost_read_data)
  );

  // Ingress

  logic                  partial_block;
  logic [1:0]            block_complete;
  logic [1:0]            pass_take;
  logic [1:0]            bank_reading;
  logic                  pass_busy;
  logic [1:0]            bank_write;
  logic [7:0]            bank_write_address;
  logic [127:0]          bank_write_data;
  logic [1:0][1:0]       desc_size;
  logic [1:0][2:0]       desc_count;
  logic [1:0][3:0]       desc_skip_ctx;
  logic [1:0][1:0]       desc_dc_ctx;
  logic [1:0][15:0]      desc_quant;
  logic [1:0][15:0]      desc_round;
  logic [1:0][15:0]      desc_dequant;
  logic [1:0][15:0]      desc_lambda;
  logic [1:0][31:0]      desc_types;
  logic [1:0][7:0][12:0] desc_type_cost;

  txs_ingress u_ingress (
    .core_clk           (core_clk),
    .reset              (core_reset),
    .reset_early        (core_reset_early),
    .scan_en            (scan_en),
    .coef_valid         (coef_valid),
    .coef_ready         (coef_ready),
    .coef_data          (coef_data),
    .enable             (enable),
    .partial_block      (partial_block),
    .desc_error         (desc_error),
    .block_complete     (block_complete),
    .pass_take          (pass_take),
    .bank_reading       (bank_reading),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .desc_size          (desc_size),
    .desc_count         (desc_count),
    .desc_skip_ctx      (desc_skip_ctx),
    .desc_dc_ctx        (desc_dc_ctx),
    .desc_quant         (desc_quant),
    .desc_round         (desc_round),
    .desc_dequant       (desc_dequant),
    .desc_lambda        (desc_lambda),
    .desc_types         (desc_types),
    .desc_type_cost     (desc_type_cost)
  );

  assign busy = partial_block | (|block_complete) | pass_busy;

  // Coefficient banks

  logic [1:0]        bank_chip_enable;
  logic [1:0]        bank_write_enable;
  logic [1:0][7:0]   bank_address;
  logic [127:0]      bank_data_in;
  logic [1:0][127:0] bank_data_out;

  txs_sram_256x128 u_bank_0 (
    .clk          (core_clk),
    .chip_enable  (bank_chip_enable[0]),
    .write_enable (bank_write_enable[0]),
    .address      (bank_address[0]),
    .write_data   (bank_data_in),
    .read_data    (bank_data_out[0])
  );

  txs_sram_256x128 u_bank_1 (
    .clk          (core_clk),
    .chip_enable  (bank_chip_enable[1]),
    .write_enable (bank_write_enable[1]),
    .address      (bank_address[1]),
    .write_data   (bank_data_in),
    .read_data    (bank_data_out[1])
  );

  // Read sequencer and crossbar

  logic                   param_push;
  logic [1:0]             param_size;
  logic [2:0]             param_count;
  logic [3:0]             param_skip_ctx;
  logic [1:0]             param_dc_ctx;
  logic [15:0]            param_lambda;
  logic [31:0]            param_types;
  logic [7:0][12:0]       param_type_cost;
  logic                   record_taken;
  logic [63:0]            rd_data;
  logic [LANES-1:0]       rd_valid;
  logic [LANES-1:0]       rd_first;
  logic [LANES-1:0]       rd_last;
  logic [LANES-1:0][1:0]  rd_class;
  logic [LANES-1:0]       pass_start;
  logic [LANES-1:0][1:0]  prm_size;
  logic [LANES-1:0][15:0] prm_quant;
  logic [LANES-1:0][15:0] prm_round;
  logic [LANES-1:0][15:0] prm_dequant;

  txs_read_seq #(.LANES(LANES)) u_read_seq (
    .core_clk           (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .block_complete     (block_complete),
    .pass_take          (pass_take),
    .bank_reading       (bank_reading),
    .pass_busy          (pass_busy),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .desc_size          (desc_size),
    .desc_count         (desc_count),
    .desc_skip_ctx      (desc_skip_ctx),
    .desc_dc_ctx        (desc_dc_ctx),
    .desc_quant         (desc_quant),
    .desc_round         (desc_round),
    .desc_dequant       (desc_dequant),
    .desc_lambda        (desc_lambda),
    .desc_types         (desc_types),
    .desc_type_cost     (desc_type_cost),
    .param_push         (param_push),
    .param_size         (param_size),
    .param_count        (param_count),
    .param_skip_ctx     (param_skip_ctx),
    .param_dc_ctx       (param_dc_ctx),
    .param_lambda       (param_lambda),
    .param_types        (param_types),
    .param_type_cost    (param_type_cost),
    .record_taken       (record_taken),
    .bank_chip_enable   (bank_chip_enable),
    .bank_write_enable  (bank_write_enable),
    .bank_address       (bank_address),
    .bank_data_in       (bank_data_in),
    .bank_data_out      (bank_data_out),
    .rd_data            (rd_data),
    .rd_valid           (rd_valid),
    .rd_first           (rd_first),
    .rd_last            (rd_last),
    .rd_class           (rd_class),
    .pass_start         (pass_start),
    .prm_size           (prm_size),
    .prm_quant          (prm_quant),
    .prm_round          (prm_round),
    .prm_dequant        (prm_dequant)
  );

  // Lanes. Their scan inputs stay tied off until the flow stitches the chains.

  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0][23:0] res_rate;
  logic [LANES-1:0][38:0] res_dist;
  logic [LANES-1:0][8:0]  res_eob;
  logic [LANES-1:0][1:0]  res_eob_level;
  logic [LANES-1:0]       res_dc_nz;
  logic [LANES-1:0]       res_dc_sign;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][1:0]  lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    txs_lane u_lane (
      .core_clk      (core_clk),
      .lane_rst      (core_reset),
      .scan_en       (scan_en),
      .scan_in       (2'b00),
      .scan_out      (lane_scan_out[lane]),
      .rd_valid      (rd_valid[lane]),
      .rd_data       (rd_data),
      .rd_first      (rd_first[lane]),
      .rd_last       (rd_last[lane]),
      .rd_class      (rd_class[lane]),
      .pass_start    (pass_start[lane]),
      .prm_size      (prm_size[lane]),
      .prm_quant     (prm_quant[lane]),
      .prm_round     (prm_round[lane]),
      .prm_dequant   (prm_dequant[lane]),
      .tbl_we        (tbl_we),
      .tbl_re        (tbl_re),
      .tbl_sel       (tbl_sel),
      .tbl_half      (tbl_half),
      .tbl_addr      (tbl_addr),
      .tbl_wdata     (tbl_wdata),
      .tbl_rdata     (tbl_rdata[lane]),
      .res_valid     (res_valid[lane]),
      .res_rate      (res_rate[lane]),
      .res_dist      (res_dist[lane]),
      .res_eob       (res_eob[lane]),
      .res_eob_level (res_eob_level[lane]),
      .res_dc_nz     (res_dc_nz[lane]),
      .res_dc_sign   (res_dc_sign[lane])
    );
  end

  // Decision unit

  txs_decision #(.LANES(LANES)) u_decision (
    .core_clk        (core_clk),
    .reset           (core_reset),
    .reset_early     (core_reset_early),
    .scan_en         (scan_en),
    .param_push      (param_push),
    .param_size      (param_size),
    .param_count     (param_count),
    .param_skip_ctx  (param_skip_ctx),
    .param_dc_ctx    (param_dc_ctx),
    .param_lambda    (param_lambda),
    .param_types     (param_types),
    .param_type_cost (param_type_cost),
    .res_valid       (res_valid),
    .res_rate        (res_rate),
    .res_dist        (res_dist),
    .res_eob         (res_eob),
    .res_eob_level   (res_eob_level),
    .res_dc_nz       (res_dc_nz),
    .res_dc_sign     (res_dc_sign),
    .cost_write      (cost_write),
    .cost_address    (cost_address),
    .cost_write_data (cost_write_data),
    .cost_mapped     (cost_mapped),
    .cost_read_data  (cost_read_data),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .record_taken    (record_taken)
  );

  assign scan_out = 8'd0;

endmodule
