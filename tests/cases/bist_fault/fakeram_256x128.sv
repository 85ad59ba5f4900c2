// fakeram_256x128 model with a stuck-at cell that the BIST fault runs can plant
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // Fault selection, taken again whenever the bench moves the fault
  bit selected = 1'b0;

  initial begin
    forever begin
      selected = bist_fault_pkg::ends_with(bist_fault_pkg::plain_path($sformatf("%m")), bist_fault_pkg::target);
      @(bist_fault_pkg::moved);
    end
  end

  function automatic [127:0] stuck(input [7:0] address, input [127:0] word);
    stuck = word;
    if (selected && address == bist_fault_pkg::address) begin
      stuck[bist_fault_pkg::bit_index] = bist_fault_pkg::value;
    end
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= stuck(addr_in, mem[addr_in]);
    end
  end

endmodule
