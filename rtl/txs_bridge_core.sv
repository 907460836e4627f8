// Core side of the register bridge.
//
// The request level from the register port is synchronized, the held
// address and data are copied once the request is seen, and the access runs
// in the register file. The read data is held before the acknowledge level
// rises and stays until the next access, so the port can sample it freely.

module txs_bridge_core (
  input  logic        core_clk,
  input  logic        reset,

  // from the cfg_clk side
  input  logic        request_level,
  input  logic        held_write,
  input  logic [11:0] held_address,
  input  logic [31:0] held_write_data,

  // to the cfg_clk side
  output logic        ack_level,
  output logic [31:0] ack_read_data,

  // register file access
  output logic        access_start,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  logic request_seen;

  txs_sync u_request_sync (
    .clk      (core_clk),
    .reset    (reset),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // Handshake

  logic ack_q;
  logic active_q;
  logic start_q;
  logic start;

  assign start = request_seen & ~ack_q & ~active_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ack_q    <= 1'b0;
      active_q <= 1'b0;
      start_q  <= 1'b0;
    end
    else begin
      start_q <= start;
      if (start)
        active_q <= 1'b1;
      else if (access_done)
        active_q <= 1'b0;
      if (access_done)
        ack_q <= 1'b1;
      else if (!request_seen)
        ack_q <= 1'b0;
    end
  end

  // Held access and read data

  logic        write_q;
  logic [11:0] address_q;
  logic [31:0] write_data_q;
  logic [31:0] read_data_q;

  always_ff @(posedge core_clk) begin
    if (start) begin
      write_q      <= held_write;
      address_q    <= held_address;
      write_data_q <= held_write_data;
    end
    if (access_done)
      read_data_q <= access_read_data;
  end

  assign access_start      = start_q;
  assign access_write      = write_q;
  assign access_address    = address_q;
  assign access_write_data = write_data_q;
  assign ack_level         = ack_q;
  assign ack_read_data     = read_data_q;

endmodule
