port,edge,order,layer,x_um,y_um
csr_wdata[10],south,1,M5,2.028,0.042
csr_wdata[11],south,2,M5,2.124,0.042
csr_wdata[12],south,3,M5,2.220,0.042
csr_wdata[13],south,4,M5,2.316,0.042
csr_wdata[14],south,5,M5,2.412,0.042
csr_wdata[15],south,6,M5,2.508,0.042
csr_wdata[16],south,7,M5,2.604,0.042
csr_wdata[17],south,8,M5,2.700,0.042
csr_wdata[18],south,9,M5,2.796,0.042
csr_wdata[19],south,10,M5,2.892,0.042
csr_wdata[20],south,11,M5,2.988,0.042
csr_wdata[21],south,12,M5,3.084,0.042
csr_wdata[22],south,13,M5,3.180,0.042
csr_wdata[23],south,14,M5,3.276,0.042
csr_wdata[24],south,15,M5,3.372,0.042
csr_wdata[25],south,16,M5,3.468,0.042
csr_wdata[26],south,17,M5,3.564,0.042
csr_wdata[27],south,18,M5,3.660,0.042
csr_wdata[28],south,19,M5,3.756,0.042
csr_wdata[29],south,20,M5,3.852,0.042
csr_wdata[30],south,21,M5,3.948,0.042
csr_wdata[31],south,22,M5,4.044,0.042
csr_wdata[3],south,23,M5,4.140,0.042
csr_wdata[4],south,24,M5,4.236,0.042
csr_wdata[5],south,25,M5,4.332,0.042
csr_wdata[6],south,26,M5,4.428,0.042
csr_wdata[7],south,27,M5,4.524,0.042
csr_wdata[8],south,28,M5,4.620,0.042
csr_wdata[9],south,29,M5,4.716,0.042
core_rst_n,south,30,M5,85.452,0.042
scan_en,south,31,M5,110.028,0.042
reg_rst_n,south,32,M5,136.620,0.042
csr_req,south,33,M5,137.388,0.042
csr_ack,south,34,M5,138.540,0.042
csr_addr[4],south,35,M5,139.980,0.042
csr_wdata[1],south,36,M5,140.076,0.042
csr_wdata[2],south,37,M5,140.172,0.042
csr_addr[7],south,38,M5,140.268,0.042
csr_addr[6],south,39,M5,140.364,0.042
csr_wdata[0],south,40,M5,140.652,0.042
csr_addr[5],south,41,M5,141.132,0.042
csr_error,south,42,M5,141.324,0.042
csr_addr[0],south,43,M5,141.420,0.042
csr_addr[9],south,44,M5,141.516,0.042
csr_addr[3],south,45,M5,141.804,0.042
csr_addr[1],south,46,M5,141.900,0.042
csr_addr[8],south,47,M5,141.996,0.042
csr_addr[2],south,48,M5,142.092,0.042
csr_write,south,49,M5,142.188,0.042
csr_rdata[2],south,50,M5,142.956,0.042
csr_rdata[1],south,51,M5,143.148,0.042
csr_rdata[0],south,52,M5,143.724,0.042
csr_rdata[4],south,53,M5,144.204,0.042
csr_rdata[3],south,54,M5,144.492,0.042
csr_rdata[6],south,55,M5,144.972,0.042
reg_clk,south,56,M5,145.644,0.042
csr_rdata[5],south,57,M5,145.740,0.042
csr_rdata[7],south,58,M5,145.932,0.042
csr_rdata[8],south,59,M5,146.988,0.042
csr_rdata[9],south,60,M5,148.140,0.042
csr_rdata[10],south,61,M5,149.004,0.042
csr_rdata[11],south,62,M5,149.580,0.042
csr_rdata[30],south,63,M5,150.252,0.042
csr_rdata[28],south,64,M5,150.732,0.042
csr_rdata[12],south,65,M5,151.788,0.042
csr_rdata[31],south,66,M5,152.556,0.042
csr_rdata[29],south,67,M5,153.420,0.042
csr_rdata[13],south,68,M5,154.092,0.042
csr_rdata[27],south,69,M5,154.764,0.042
csr_rdata[14],south,70,M5,154.860,0.042
csr_rdata[26],south,71,M5,155.628,0.042
csr_rdata[24],south,72,M5,155.820,0.042
csr_rdata[25],south,73,M5,156.300,0.042
csr_rdata[16],south,74,M5,156.876,0.042
csr_rdata[15],south,75,M5,156.972,0.042
csr_rdata[19],south,76,M5,157.068,0.042
csr_rdata[22],south,77,M5,157.644,0.042
csr_rdata[23],south,78,M5,158.316,0.042
csr_rdata[17],south,79,M5,158.412,0.042
csr_rdata[20],south,80,M5,158.508,0.042
csr_rdata[21],south,81,M5,158.604,0.042
csr_rdata[18],south,82,M5,158.700,0.042
core_clk,south,83,M5,180.348,0.042
scan_out[4],south,84,M5,203.436,0.042
scan_out[6],south,85,M5,206.604,0.042
scan_out[1],south,86,M5,207.852,0.042
scan_out[2],south,87,M5,208.428,0.042
scan_out[5],south,88,M5,210.828,0.042
scan_out[7],south,89,M5,211.116,0.042
scan_out[0],south,90,M5,211.212,0.042
scan_out[3],south,91,M5,211.308,0.042
scan_in[0],south,92,M5,357.996,0.042
scan_in[1],south,93,M5,358.092,0.042
scan_in[2],south,94,M5,358.188,0.042
scan_in[3],south,95,M5,358.284,0.042
scan_in[4],south,96,M5,358.380,0.042
scan_in[5],south,97,M5,358.476,0.042
scan_in[6],south,98,M5,358.572,0.042
scan_in[7],south,99,M5,358.668,0.042
rsp0_cell[10],east,1,M4,360.678,2.028
rsp0_cell[11],east,2,M4,360.678,2.124
rsp0_cell[12],east,3,M4,360.678,2.220
rsp0_cell[3],east,4,M4,360.678,2.316
rsp0_cell[4],east,5,M4,360.678,2.412
rsp0_cell[6],east,6,M4,360.678,2.508
rsp0_cell[7],east,7,M4,360.678,2.604
rsp0_cell[9],east,8,M4,360.678,2.700
rsp0_status[0],east,9,M4,360.678,2.796
rsp0_status[1],east,10,M4,360.678,2.892
rsp0_valid,east,11,M4,360.678,2.988
rsp1_cell[0],east,12,M4,360.678,3.084
rsp1_cell[10],east,13,M4,360.678,3.180
rsp1_cell[11],east,14,M4,360.678,3.276
rsp1_cell[12],east,15,M4,360.678,3.372
rsp1_cell[13],east,16,M4,360.678,3.468
rsp1_cell[4],east,17,M4,360.678,3.564
rsp1_cell[5],east,18,M4,360.678,3.660
rsp1_cell[8],east,19,M4,360.678,3.756
rsp1_cell[9],east,20,M4,360.678,3.852
rsp1_status[0],east,21,M4,360.678,3.948
rsp1_status[1],east,22,M4,360.678,4.044
rsp1_valid,east,23,M4,360.678,4.140
rsp0_cell[5],east,24,M4,360.678,26.220
rsp1_cell[7],east,25,M4,360.678,60.588
rsp0_queue[5],east,26,M4,360.678,68.844
rsp0_queue[6],east,27,M4,360.678,70.188
rsp1_cell[6],east,28,M4,360.678,76.332
rsp0_queue[4],east,29,M4,360.678,79.212
rsp1_queue[4],east,30,M4,360.678,80.364
rsp1_queue[6],east,31,M4,360.678,81.612
rsp1_queue[0],east,32,M4,360.678,82.956
rsp1_sop,east,33,M4,360.678,83.820
rsp0_queue[2],east,34,M4,360.678,83.916
rsp1_queue[7],east,35,M4,360.678,84.012
rsp1_queue[5],east,36,M4,360.678,84.108
rsp1_queue[3],east,37,M4,360.678,84.204
rsp1_queue[2],east,38,M4,360.678,84.300
rsp1_queue[1],east,39,M4,360.678,84.396
rsp1_length[7],east,40,M4,360.678,84.492
rsp1_length[6],east,41,M4,360.678,84.588
rsp1_length[5],east,42,M4,360.678,84.684
rsp1_length[4],east,43,M4,360.678,84.780
rsp1_length[3],east,44,M4,360.678,84.876
rsp1_flags[3],east,45,M4,360.678,84.972
rsp1_flags[2],east,46,M4,360.678,85.068
rsp1_flags[1],east,47,M4,360.678,85.164
rsp0_cell[2],east,48,M4,360.678,85.260
rsp1_cell[3],east,49,M4,360.678,85.356
rsp0_length[5],east,50,M4,360.678,85.452
rsp0_length[3],east,51,M4,360.678,85.548
rsp0_cell[13],east,52,M4,360.678,85.644
rsp0_length[7],east,53,M4,360.678,85.740
rsp0_length[0],east,54,M4,360.678,85.836
rsp0_cell[1],east,55,M4,360.678,85.932
rsp0_flags[1],east,56,M4,360.678,86.028
rsp0_length[4],east,57,M4,360.678,86.124
rsp0_cell[0],east,58,M4,360.678,86.220
rsp1_cell[1],east,59,M4,360.678,86.316
rsp0_cell[8],east,60,M4,360.678,86.412
rsp0_flags[3],east,61,M4,360.678,86.508
rsp0_eop,east,62,M4,360.678,86.604
rsp0_length[1],east,63,M4,360.678,86.700
rsp0_length[6],east,64,M4,360.678,86.796
rsp1_length[2],east,65,M4,360.678,86.892
rsp1_length[1],east,66,M4,360.678,86.988
rsp1_flags[0],east,67,M4,360.678,87.084
rsp0_sop,east,68,M4,360.678,87.180
rsp0_length[2],east,69,M4,360.678,87.276
rsp1_eop,east,70,M4,360.678,87.372
rsp0_flags[0],east,71,M4,360.678,87.468
rsp1_length[0],east,72,M4,360.678,87.564
rsp0_queue[7],east,73,M4,360.678,87.660
rsp1_cell[2],east,74,M4,360.678,87.756
rsp0_flags[2],east,75,M4,360.678,87.852
rsp0_queue[3],east,76,M4,360.678,87.948
rsp0_queue[1],east,77,M4,360.678,88.044
rsp0_queue[0],east,78,M4,360.678,88.140
evt1_queue[0],notch south,1,M5,190.524,89.980
evt1_queue[1],notch south,2,M5,190.044,89.980
evt1_queue[2],notch south,3,M5,189.564,89.980
evt1_queue[3],notch south,4,M5,189.084,89.980
evt1_queue[4],notch south,5,M5,188.604,89.980
evt1_queue[5],notch south,6,M5,188.124,89.980
evt1_queue[6],notch south,7,M5,187.644,89.980
evt1_queue[7],notch south,8,M5,187.164,89.980
evt1_valid,notch south,9,M5,186.684,89.980
evt0_queue[0],notch south,10,M5,186.204,89.980
evt0_queue[1],notch south,11,M5,185.724,89.980
evt0_queue[2],notch south,12,M5,185.244,89.980
evt0_queue[3],notch south,13,M5,184.764,89.980
evt0_queue[4],notch south,14,M5,184.284,89.980
evt0_queue[5],notch south,15,M5,183.804,89.980
evt0_queue[6],notch south,16,M5,183.324,89.980
evt0_queue[7],notch south,17,M5,182.844,89.980
evt0_valid,notch south,18,M5,182.364,89.980
deq0_ready,notch west,1,M4,180.160,92.172
deq0_valid,notch west,2,M4,180.160,92.652
deq0_queue[7],notch west,3,M4,180.160,93.132
deq0_queue[6],notch west,4,M4,180.160,93.612
deq0_queue[5],notch west,5,M4,180.160,94.092
deq0_queue[4],notch west,6,M4,180.160,94.572
deq0_queue[3],notch west,7,M4,180.160,95.052
deq0_queue[2],notch west,8,M4,180.160,95.532
deq0_queue[1],notch west,9,M4,180.160,96.012
deq0_queue[0],notch west,10,M4,180.160,96.492
deq1_ready,notch west,11,M4,180.160,96.972
deq1_valid,notch west,12,M4,180.160,97.452
deq1_queue[7],notch west,13,M4,180.160,97.932
deq1_queue[6],notch west,14,M4,180.160,98.412
deq1_queue[5],notch west,15,M4,180.160,98.892
deq1_queue[4],notch west,16,M4,180.160,99.372
deq1_queue[3],notch west,17,M4,180.160,99.852
deq1_queue[2],notch west,18,M4,180.160,100.332
deq1_queue[1],notch west,19,M4,180.160,100.812
deq1_queue[0],notch west,20,M4,180.160,101.292
enq1_flags[3],west,1,M4,0.042,97.068
enq1_queue[7],west,2,M4,0.042,96.876
enq1_queue[5],west,3,M4,0.042,96.780
enq1_flags[2],west,4,M4,0.042,96.684
enq1_length[5],west,5,M4,0.042,96.588
enq1_length[0],west,6,M4,0.042,96.396
enq1_length[1],west,7,M4,0.042,96.300
enq1_length[6],west,8,M4,0.042,96.204
enq1_flags[1],west,9,M4,0.042,96.108
enq1_length[7],west,10,M4,0.042,95.916
enq1_sop,west,11,M4,0.042,95.820
enq1_length[3],west,12,M4,0.042,95.724
enq1_queue[0],west,13,M4,0.042,95.628
enq1_length[2],west,14,M4,0.042,95.436
enq1_length[4],west,15,M4,0.042,95.340
enq0_length[2],west,16,M4,0.042,95.244
enq1_flags[0],west,17,M4,0.042,95.148
enq0_length[5],west,18,M4,0.042,94.956
enq0_flags[2],west,19,M4,0.042,94.860
enq0_sop,west,20,M4,0.042,94.764
enq1_eop,west,21,M4,0.042,94.668
enq0_eop,west,22,M4,0.042,94.476
enq1_queue[2],west,23,M4,0.042,94.380
enq0_queue[5],west,24,M4,0.042,94.284
enq0_queue[6],west,25,M4,0.042,94.188
enq1_queue[6],west,26,M4,0.042,93.996
enq0_queue[7],west,27,M4,0.042,93.900
enq1_queue[4],west,28,M4,0.042,93.708
enq0_length[6],west,29,M4,0.042,93.516
enq1_queue[1],west,30,M4,0.042,93.420
enq0_length[7],west,31,M4,0.042,93.324
enq1_queue[3],west,32,M4,0.042,93.228
enq0_flags[1],west,33,M4,0.042,93.036
enq0_flags[3],west,34,M4,0.042,92.748
enq0_flags[0],west,35,M4,0.042,92.556
enq0_queue[4],west,36,M4,0.042,92.364
enq0_length[0],west,37,M4,0.042,92.268
enq1_valid,west,38,M4,0.042,91.788
enq0_queue[3],west,39,M4,0.042,91.692
enq0_length[3],west,40,M4,0.042,91.500
enq0_length[4],west,41,M4,0.042,91.404
enq0_valid,west,42,M4,0.042,91.308
enq0_queue[2],west,43,M4,0.042,91.212
enq0_length[1],west,44,M4,0.042,91.116
enq0_queue[1],west,45,M4,0.042,91.020
enq0_queue[0],west,46,M4,0.042,90.924
enq0_ready,west,47,M4,0.042,90.252
enq1_ready,west,48,M4,0.042,90.060
enq0_cell[2],west,49,M4,0.042,59.820
enq0_cell[1],west,50,M4,0.042,57.996
enq0_cell[0],west,51,M4,0.042,57.132
enq1_cell[0],west,52,M4,0.042,50.796
enq1_cell[1],west,53,M4,0.042,49.932
enq1_cell[2],west,54,M4,0.042,49.164
enq1_cell[11],west,55,M4,0.042,47.148
enq0_cell[11],west,56,M4,0.042,46.476
enq1_cell[13],west,57,M4,0.042,45.804
enq1_cell[12],west,58,M4,0.042,45.708
enq1_cell[3],west,59,M4,0.042,45.612
enq0_cell[13],west,60,M4,0.042,44.844
enq0_cell[3],west,61,M4,0.042,44.748
enq0_cell[12],west,62,M4,0.042,44.652
enq1_cell[9],west,63,M4,0.042,43.884
enq1_cell[7],west,64,M4,0.042,43.500
enq1_cell[6],west,65,M4,0.042,43.404
enq1_cell[4],west,66,M4,0.042,43.308
enq1_cell[8],west,67,M4,0.042,43.212
enq1_cell[10],west,68,M4,0.042,43.116
enq1_cell[5],west,69,M4,0.042,43.020
enq0_cell[4],west,70,M4,0.042,42.252
enq0_cell[10],west,71,M4,0.042,41.868
enq0_cell[8],west,72,M4,0.042,41.772
enq0_cell[7],west,73,M4,0.042,41.676
enq0_cell[9],west,74,M4,0.042,41.580
enq0_cell[5],west,75,M4,0.042,41.484
enq0_cell[6],west,76,M4,0.042,41.388
enq0_cell_valid,west,77,M4,0.042,11.244
enq1_cell_valid,west,78,M4,0.042,8.556
