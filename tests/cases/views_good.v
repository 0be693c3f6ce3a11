module qm (deq0_valid,
    enq0_valid,
    evt0_valid,
    rsp0_valid,
    csr_addr);
 input deq0_valid;
 input enq0_valid;
 output evt0_valid;
 output rsp0_valid;
 input [1:0] csr_addr;

 wire _000001_;

 BUFx4_ASAP7_75t_L input1 (.A(enq0_valid),
    .Y(_000001_));
endmodule
