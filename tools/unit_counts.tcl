lassign $argv build sdc banned_list
set rtl [lrange $argv 3 end]
set cells $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 8

# same libraries and rules as the synthesis script
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $cells/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty $cells/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $cells/$macro.lib
}
set handle [open $banned_list]
set banned [split [string trim [read $handle]] \n]
close $handle
set_dont_use {DFFHQx4_* SDF* *x1p*_ASAP7* HB*}
set_dont_use -quiet $banned
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units kept apart only to count them; the flow's netlist stays flat
set_keep_hierarchy qm_head_cache qm_dequeue qm_events qm_tail_cache qm_enqueue qm_allocator \
  qm_bank qm_crossbar qm_queue_state qm_csr qm_csr_core

read_rtl -top qm $rtl
read_sdc -read_dir /opt/signoff $sdc
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8
synthesize
report_cell_usage > $build/unit_counts.txt
write_netlist $build/unit_counts.v
