set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

# plain flops to scan flops of the same drive and Vt, under the same name
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} continue

  # SDFH holds the complement of D on QN exactly as DFFHQN does, so with SE low nothing changes
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$instance getName]
  set data [[$instance findITerm D] getNet]
  set clock [[$instance findITerm CLK] getNet]
  set output [[$instance findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_unread]
  }

  odb::dbInst_destroy $instance
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable

  # SI reads the flop's own QN until the chains are stitched after global placement
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

puts "scan swap: $swapped flops"

# clock gates that synthesis inferred have SE tied low, and would stop their flops during shift
set gates 0
foreach instance [$block getInsts] {
  if {![string match ICG* [[$instance getMaster] getName]]} continue
  set test_enable [$instance findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}

puts "scan enable: $gates clock gates"
