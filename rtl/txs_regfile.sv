// Core register file.
//
// Holds CTRL, STATUS and TABLE_PTR, runs the cost-memory window and routes
// cost-register accesses to the decision unit. A window read waits for the
// selected lane's read data, which is valid from the fourth cycle after the
// read strobe. Table and cost-register writes, and window reads, are refused
// with TABLE_ERR while the engine is running. A register read is decoded in
// the access's first cycle and its value taken in the next one.

module txs_regfile #(
  parameter int LANES = 3
) (
  input  logic                   core_clk,
  input  logic                   reset,

  // bridge
  input  logic                   access_start,
  input  logic                   access_write,
  input  logic [11:0]            access_address,
  input  logic [31:0]            access_write_data,
  output logic                   access_done,
  output logic [31:0]            access_read_data,

  // engine
  output logic                   enable,
  input  logic                   busy,
  input  logic                   desc_error,

  // cost memories, written in every lane
  output logic                   tbl_we,
  output logic                   tbl_re,
  output logic                   tbl_sel,
  output logic                   tbl_half,
  output logic [6:0]             tbl_addr,
  output logic [31:0]            tbl_wdata,
  input  logic [LANES-1:0][31:0] tbl_rdata,

  // decision cost registers
  output logic                   cost_write,
  output logic [7:0]             cost_address,
  output logic [12:0]            cost_write_data,
  input  logic                   cost_mapped,
  input  logic [12:0]            cost_read_data
);

  localparam logic [11:0] ADDR_CTRL       = 12'h010;
  localparam logic [11:0] ADDR_STATUS     = 12'h011;
  localparam logic [11:0] ADDR_TABLE_PTR  = 12'h012;
  localparam logic [11:0] ADDR_TABLE_DATA = 12'h013;

  // Registers

  logic        enable_q;
  logic        table_error_q;
  logic        desc_error_q;
  logic [7:0]  pointer_q;
  logic        table_q;
  logic [1:0]  lane_q;

  // Decode

  logic is_ctrl;
  logic is_status;
  logic is_table_ptr;
  logic is_window;
  logic is_cost;
  logic running;
  logic refused;

  assign is_ctrl      = (access_address == ADDR_CTRL);
  assign is_status    = (access_address == ADDR_STATUS);
  assign is_table_ptr = (access_address == ADDR_TABLE_PTR);
  assign is_window    = (access_address == ADDR_TABLE_DATA);
  assign is_cost      = (access_address[11:8] == 4'h1) & cost_mapped;
  assign running      = enable_q | busy;
  assign refused      = running & (is_window | (is_cost & access_write));

  assign cost_address    = access_address[7:0];
  assign cost_write_data = access_write_data[12:0];

  // Register writes

  logic        window_access;
  logic        window_read;

  assign window_access = access_start & is_window & ~refused;
  assign window_read   = window_access & ~access_write;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      enable_q      <= 1'b0;
      table_error_q <= 1'b0;
      desc_error_q  <= 1'b0;
      pointer_q     <= 8'd0;
      table_q       <= 1'b0;
      lane_q        <= 2'd0;
    end
    else begin
      if (access_start && access_write && is_ctrl)
        enable_q <= access_write_data[0];

      if (access_start && refused)
        table_error_q <= 1'b1;
      else if (access_start && access_write && is_status && access_write_data[1])
        table_error_q <= 1'b0;

      if (desc_error)
        desc_error_q <= 1'b1;
      else if (access_start && access_write && is_status && access_write_data[2])
        desc_error_q <= 1'b0;

      if (access_start && access_write && is_table_ptr) begin
        pointer_q <= access_write_data[7:0];
        table_q   <= access_write_data[8];
        lane_q    <= access_write_data[10:9];
      end
      else if (window_access) begin
        pointer_q <= pointer_q + 8'd1;
      end
    end
  end

  assign enable = enable_q;

  // Table strobes

  logic        tbl_we_q;
  logic        tbl_re_q;
  logic        tbl_sel_q;
  logic [6:0]  tbl_addr_q;
  logic        tbl_half_q;
  logic [31:0] tbl_wdata_q;
  logic [1:0]  read_lane_q;
  logic        cost_write_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      tbl_we_q     <= 1'b0;
      tbl_re_q     <= 1'b0;
      cost_write_q <= 1'b0;
    end
    else begin
      tbl_we_q     <= window_access & access_write;
      tbl_re_q     <= window_read;
      cost_write_q <= access_start & access_write & is_cost & ~refused;
    end
  end

  // The range table has 64 words, so the top pointer bit is dropped for it
  always_ff @(posedge core_clk) begin
    if (window_access) begin
      tbl_sel_q   <= table_q;
      tbl_addr_q  <= {pointer_q[7] & ~table_q, pointer_q[6:1]};
      tbl_half_q  <= pointer_q[0];
      tbl_wdata_q <= access_write_data;
      read_lane_q <= lane_q;
    end
  end

  assign tbl_we     = tbl_we_q;
  assign tbl_re     = tbl_re_q;
  assign tbl_sel    = tbl_sel_q;
  assign tbl_half   = tbl_half_q;
  assign tbl_addr   = tbl_addr_q;
  assign tbl_wdata  = tbl_wdata_q;
  assign cost_write = cost_write_q;

  // Read select, registered at the access start

  logic        select_ctrl_q;
  logic        select_status_q;
  logic        select_pointer_q;
  logic        select_cost_q;
  logic [12:0] cost_value_q;

  always_ff @(posedge core_clk) begin
    if (access_start) begin
      select_ctrl_q    <= ~access_write & is_ctrl;
      select_status_q  <= ~access_write & is_status;
      select_pointer_q <= ~access_write & is_table_ptr;
      select_cost_q    <= ~access_write & is_cost;
      cost_value_q     <= cost_read_data;
    end
  end

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (select_ctrl_q)
      read_value = {31'd0, enable_q};
    else if (select_status_q)
      read_value = {29'd0, desc_error_q, table_error_q, busy};
    else if (select_pointer_q)
      read_value = {21'd0, lane_q, table_q, pointer_q};
    else if (select_cost_q)
      read_value = {19'd0, cost_value_q};
  end

  // Window read data from the selected lane

  logic [31:0] lane_word;

  always_comb begin
    lane_word = 32'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_lane_q == 2'(lane))
        lane_word = tbl_rdata[lane];
    end
  end

  // Completion

  logic        active_q;
  logic [2:0]  wait_q;
  logic        window_wait_q;
  logic        first_q;
  logic        done_q;
  logic [31:0] read_data_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      active_q      <= 1'b0;
      wait_q        <= 3'd0;
      window_wait_q <= 1'b0;
      first_q       <= 1'b0;
      done_q        <= 1'b0;
    end
    else begin
      done_q  <= active_q & (wait_q == 3'd1);
      first_q <= access_start;
      if (access_start) begin
        active_q      <= 1'b1;
        wait_q        <= window_read ? 3'd5 : 3'd2;
        window_wait_q <= window_read;
      end
      else if (active_q) begin
        wait_q <= wait_q - 3'd1;
        if (wait_q == 3'd1)
          active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (first_q && !window_wait_q)
      read_data_q <= read_value;
    else if (active_q && window_wait_q && wait_q == 3'd1)
      read_data_q <= lane_word;
  end

  assign access_done      = done_q;
  assign access_read_data = read_data_q;

endmodule
