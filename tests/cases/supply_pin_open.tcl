read_db $::env(START_DB)

# one inverter's VDD pin taken off the supply
set block [ord::get_db_block]
foreach instance [$block getInsts] {
  if {[string match INVx1_* [[$instance getMaster] getName]]} break
}
[$instance findITerm VDD] disconnect
puts "opened [$instance getName]/VDD"

write_db $::env(CASE_DB)
