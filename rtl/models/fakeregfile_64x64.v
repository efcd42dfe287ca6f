// fakeregfile_64x64 simulation model

module fakeregfile_64x64 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output reg [63:0] rdata_out;
  input      [5:0]  raddr_in;
  input             ren_in;
  input      [63:0] wdata_in;
  input      [5:0]  waddr_in;
  input             wen_in;
  input      [63:0] wmask_in;
  input             rclk;
  input             wclk;

  reg [63:0] memory [0:63];

  // Write only the bits whose mask bit is set
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // Register the read word, hold it when no read is requested
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
