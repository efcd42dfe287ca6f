// fakeregfile_32x46 model, broken copy

module fakeregfile_32x46 (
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

  output reg [45:0] rdata_out;
  input      [4:0]  raddr_in;
  input             ren_in;
  input      [45:0] wdata_in;
  input      [4:0]  waddr_in;
  input             wen_in;
  input      [45:0] wmask_in;
  input             rclk;
  input             wclk;

  reg [45:0] memory [0:31];

  // OR the data into the word and ignore the mask, which is the defect of this copy
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= wdata_in | memory[waddr_in];
    end
  end

  // Register the read word, hold it when no read is requested
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
