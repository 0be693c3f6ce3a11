module qm_csr_counter #(
  parameter bit SATURATE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic clear,
  input  logic [1:0] increment,
  output logic [31:0] value
);

  logic enable;
  logic gated_clock;
  logic [32:0] sum;

  assign enable = reset || clear || increment != 2'd0;

  qm_clock_gate u_gate (
    .clock(clk),
    .enable(enable),
    .scan_enable(scan_en),
    .gated_clock(gated_clock)
  );

  // a clear keeps the events of its own cycle
  assign sum = {1'b0, clear ? 32'd0 : value} + {31'd0, increment};

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      value <= '0;
    end else if (SATURATE && sum[32]) begin
      value <= '1;
    end else begin
      value <= sum[31:0];
    end
  end

endmodule
