// fakeregfile_128x64 model with a stuck-at cell that the BIST fault runs can plant
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // Fault selection, taken again whenever the bench moves the fault
  bit selected = 1'b0;

  initial begin
    forever begin
      selected = bist_fault_pkg::ends_with(bist_fault_pkg::plain_path($sformatf("%m")), bist_fault_pkg::target);
      @(bist_fault_pkg::moved);
    end
  end

  function automatic [63:0] stuck(input [6:0] address, input [63:0] word);
    stuck = word;
    if (selected && address == bist_fault_pkg::address) begin
      stuck[bist_fault_pkg::bit_index] = bist_fault_pkg::value;
    end
  endfunction

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= stuck(raddr_in, mem[raddr_in]);
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
