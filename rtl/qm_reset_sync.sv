module qm_reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic reset
);

  logic first;

  // asynchronous assert, synchronous release
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first <= 1'b1;
      reset <= 1'b1;
    end else begin
      first <= 1'b0;
      reset <= first;
    end
  end

endmodule
