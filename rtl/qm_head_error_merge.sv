module qm_head_error_merge (
  input  logic clk,
  input  logic reset,
  input  logic [1:0] pulse,
  output logic error
);

  // two errors in one cycle leave over two cycles, and the backlog saturates at three
  logic [1:0] backlog;
  logic [2:0] total;

  assign total = {1'b0, backlog} + {2'd0, pulse[0]} + {2'd0, pulse[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      backlog <= '0;
      error <= 1'b0;
    end else begin
      error <= total != 3'd0;
      if (total == 3'd0) begin
        backlog <= '0;
      end else if (total > 3'd3) begin
        backlog <= 2'd3;
      end else begin
        backlog <= 2'(total - 3'd1);
      end
    end
  end

endmodule
