# usage: STAGE_INPUT=db.odb DAMAGED=out.odb openroad -no_init -exit tests/floorplan/damage.tcl
# a copy of the database with the power SRAM pushed 20 um west, off its
# corner, for the floorplan check's own failing run

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set inst [$block findInst u_power_ram/u_mem]
if {$inst eq "NULL"} {
  puts "damage: no u_power_ram/u_mem"
  exit 1
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 20 * $dbu}] $y
$inst setPlacementStatus FIRM
write_db $::env(DAMAGED)
puts "damage: u_power_ram moved from $x to [expr {$x - 20 * $dbu}]"
