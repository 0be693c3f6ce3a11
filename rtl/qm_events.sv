module qm_events
  import qm_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic event_enable,
  input  logic event_valid [2],
  input  queue_t event_queue [2],
  output logic evt_valid [2],
  output queue_t evt_queue [2]
);

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (reset) begin
        evt_valid[p] <= 1'b0;
      end else begin
        evt_valid[p] <= event_valid[p] && event_enable;
      end
      evt_queue[p] <= event_queue[p];
    end
  end

endmodule
