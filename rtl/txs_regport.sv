// Register port on cfg_clk.
//
// ID and PORT_STATUS answer locally. Every other address is passed to the
// core over a four-phase level handshake, or refused at once while the core
// is in reset. An access that is outstanding when the core enters reset is
// ended as refused. A request is served only after cfg_req has been seen low
// since the last access, or since the start of a cfg_clk reset.

module txs_regport (
  input  logic        cfg_clk,
  input  logic        reset,
  input  logic        reset_early,

  // register port pins
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  // core state
  input  logic        core_reset,

  // bridge
  output logic        request_level,
  output logic        held_write,
  output logic [11:0] held_address,
  output logic [31:0] held_write_data,
  input  logic        ack_level,
  input  logic [31:0] ack_read_data
);

  localparam logic [31:0] IDENTITY = 32'h5458_5301;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_DROP
  } state_t;

  // Synchronizers. Both start in the state that makes the port wait: the
  // core counts as in reset and the acknowledge as high until seen low.

  logic core_in_reset;
  logic ack_seen;

  txs_sync #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk      (cfg_clk),
    .reset    (reset),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  txs_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk      (cfg_clk),
    .reset    (reset),
    .data_in  (ack_level),
    .data_out (ack_seen)
  );

  // Request seen low

  logic seen_low_q;
  logic accept;

  always_ff @(posedge cfg_clk) begin
    if (reset_early && !reset)
      seen_low_q <= ~cfg_req;
    else if (!cfg_req)
      seen_low_q <= 1'b1;
    else if (accept)
      seen_low_q <= 1'b0;
  end

  // Access control

  state_t      state_q;
  logic        request_q;
  logic        refused_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        local_access;
  logic [31:0] local_read_data;

  assign accept       = (state_q == IDLE) & cfg_req & seen_low_q;
  assign local_access = (cfg_addr[11:1] == 11'd0);

  always_comb begin
    if (cfg_addr[0])
      local_read_data = {30'd0, refused_q, core_in_reset};
    else
      local_read_data = IDENTITY;
  end

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      state_q   <= WAIT_DROP;
      request_q <= 1'b0;
      refused_q <= 1'b0;
      rdata_q   <= 32'd0;
    end
    else begin
      rdata_q <= 32'd0;
      case (state_q)
        IDLE: begin
          if (accept) begin
            if (local_access) begin
              if (!cfg_we)
                rdata_q <= local_read_data;
              else if (cfg_addr[0] && cfg_wdata[1])
                refused_q <= 1'b0;
            end
            else if (core_in_reset) begin
              refused_q <= 1'b1;
            end
            else begin
              request_q <= 1'b1;
              state_q   <= WAIT_ACK;
            end
          end
        end
        WAIT_ACK: begin
          if (ack_seen) begin
            if (!held_write)
              rdata_q <= ack_read_data;
            request_q <= 1'b0;
            state_q   <= WAIT_DROP;
          end
          else if (core_in_reset) begin
            refused_q <= 1'b1;
            request_q <= 1'b0;
            state_q   <= WAIT_DROP;
          end
        end
        default: begin
          if (!ack_seen)
            state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (reset || reset_early)
      ack_q <= 1'b0;
    else
      ack_q <= (accept & (local_access | core_in_reset)) | ((state_q == WAIT_ACK) & (ack_seen | core_in_reset));
  end

  // Held access

  logic        write_q;
  logic [11:0] address_q;
  logic [31:0] write_data_q;

  always_ff @(posedge cfg_clk) begin
    if (accept && !local_access && !core_in_reset) begin
      write_q      <= cfg_we;
      address_q    <= cfg_addr;
      write_data_q <= cfg_wdata;
    end
  end

  assign request_level   = request_q;
  assign held_write      = write_q;
  assign held_address    = address_q;
  assign held_write_data = write_data_q;
  assign cfg_ack         = ack_q;
  assign cfg_rdata       = rdata_q;

endmodule
