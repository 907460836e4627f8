// Behavioural model of the ASAP7 fakeram_256x64 macro for simulation only

module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0]  contents [0:255];

  // Plain overwrite, because the kit's model ORs new data into the old word
  // and would corrupt a bank on its second fill. An unknown write enable or
  // address corrupts every word and a cycle with ce_in low leaves rd_out
  // unknown, as in the kit's models.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx)) begin
      for (int word = 0; word < 256; word++)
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
