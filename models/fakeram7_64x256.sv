// Simulation model of the 64 x 256 single-port memory macro.
module fakeram7_64x256 (
  output logic [255:0]   rd_out,
  input  logic [5:0]     addr_in,
  input  logic           we_in,
  input  logic [255:0]   wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [255:0] memory [64];

  // A write also returns the old word, as the macro does.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
