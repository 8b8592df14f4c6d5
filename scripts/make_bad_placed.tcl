# Damaged placed databases for the check's own test

read_db $::env(DATABASE)
set block [ord::get_db_block]
set out $::env(OUT_DIR)

# Overlap the first macro with the second
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set first [lindex $macros 0]
set second [lindex $macros 1]
set saved [$first getLocation]
$first setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
$first setPlacementStatus FIRM
write_db $out/overlap.odb
$first setPlacementStatus PLACED
$first setLocation {*}$saved
$first setPlacementStatus FIRM

# Cut one cell's ground pin from its net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set term [$inst findITerm VSS]
  if {$term ne "NULL"} {
    $term disconnect
    break
  }
}
write_db $out/unpowered.odb
