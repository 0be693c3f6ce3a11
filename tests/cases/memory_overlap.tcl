read_db $::env(START_DB)

# the lower descriptor memory of bank pair 0 moved 10 um up into the upper one
set block [ord::get_db_block]
set memory [$block findInst {u_bank\[1\].u_desc_ram.u_macro}]
lassign [$memory getLocation] x y
$memory setPlacementStatus PLACED
$memory setLocation $x [expr {$y + 10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
$memory setPlacementStatus FIRM

write_db $::env(CASE_DB)
