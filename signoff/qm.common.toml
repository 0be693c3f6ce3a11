[[mode]]
name = "func"
sdc = ["constraints/qm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]
lib = "build/flow/macro_views/fakeram_256x128.lib"

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.v"]
lib = "build/flow/macro_views/fakeram7_256x32.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]
lib = "build/flow/macro_views/fakeregfile_128x64.lib"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch ahead of the reg_clk flops at the end of one scan chain, added by the stitch stage"

[[allow]]
what = "unread_input"
names = ["csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the register port is 32 bits wide, and no writable register has a field above bit 2 (CONTROL bit 0, INJECT bits 2:0)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first", "u_core_reset.reset"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its own two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.first", "u_reg_reset.reset"]
modes = ["func"]
reason = "register-port reset, asserted asynchronously and released through its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request", "u_csr_core.acknowledge", "u_csr_core.ready"]
reason = "the register port's four-phase handshake: request into core_clk, acknowledge and core-ready back into reg_clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_csr.request_write", "u_csr.request_data", "u_csr.request_address"]
to = ["u_csr_core.write", "u_csr_core.data", "u_csr_core.address"]
reason = "held by the register side from before the request rises until the acknowledge is seen, and taken by the core in the cycle its synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_csr_core.response_data", "u_csr_core.response_error"]
to = ["u_csr.csr_rdata", "u_csr.csr_error"]
reason = "loaded by the core with the acknowledge and held until the next request, and taken by the register side when its synchronised acknowledge rises"

[[crossing]]
scheme = "other"
from = ["u_csr.*"]
to = ["scan_out"]
modes = ["func", "shift"]
reason = "the reg_clk flops of the register port end one scan chain, whose scan_out is read only in shift mode, where core_clk and reg_clk come from one source and the shift constraints time them as one clock, and which carries no data in the functional mode"

[[retimed]]
registers = ["u_tail_side.u_allocator.*", "u_head_side.u_head_cache.release_valid*"]
reason = "synthesis simplifies the release queues and the ready-block stacks with their reachable counts (at most 25 queued releases and two ready blocks), so these next states differ only in states that reset never reaches; the equivalence checker proves the routed netlist equal to the RTL from reset (make equiv-final)"

[[extra_bench]]
top = "qm_port_cases_tb"
files = ["tests/qm_port_cases_tb.sv"]
plusargs = ["+case=tail_victim", "+case=head_miss_stream", "+case=deq_cells_status3", "+case=head_miss_pair", "+case=entry_drain",
            "+case=matched_in_step"]
