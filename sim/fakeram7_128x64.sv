// Behavioural model of the ASAP7 fakeram7_128x64 macro for simulation only

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] contents [0:127];

  // Plain overwrite, with the old word on rd_out during a write. As in the
  // kit's models, an unknown write enable or address corrupts every word and
  // a cycle with ce_in low leaves rd_out unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx)) begin
      for (int word = 0; word < 128; word++)
        contents[word] <= 'x;
      rd_out <= 'x;
    end
    else if (ce_in === 1'b1) begin
      if (we_in)
        contents[addr_in] <= wd_in;
      rd_out <= contents[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
