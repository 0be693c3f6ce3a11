module fakeram7_256x32 (
  output reg [31:0]  rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [31:0]  wd_in,
  input              clk,
  input              ce_in
);

  reg [31:0] mem [0:255];

  // The kit's model ORs each write into the old word, so this one writes plainly and
  // otherwise follows it: a write also reads the old word, and an idle cycle leaves the
  // output unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
