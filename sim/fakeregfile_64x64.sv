// Behavioural model of the ASAP7 fakeregfile_64x64 macro for simulation only

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  logic [63:0] contents [0:63];

  // Write port, bits with a mask bit of 1 are written
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in === 1'bx) begin
      for (int word = 0; word < 64; word++)
        contents[word] <= 'x;
    end
    else if (wen_in === 1'b1) begin
      contents[waddr_in] <= (wdata_in & wmask_in) | (contents[waddr_in] & ~wmask_in);
    end
    else if (wen_in !== 1'b0) begin
      for (int word = 0; word < 64; word++)
        contents[word] <= 'x;
    end
  end

  // Read port, unknown after a cycle with ren_in low
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= contents[raddr_in];
    else
      rdata_out <= 'x;
  end

endmodule
