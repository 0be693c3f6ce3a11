read_db $::env(START_DB)

# the vias from the M8 straps of VDD up to its M9 pins removed
set net [[ord::get_db_block] findNet VDD]
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via8_9_* [[$box getBlockVia] getName]]} {
      odb::dbSBox_destroy $box
    }
  }
}

write_db $::env(CASE_DB)
