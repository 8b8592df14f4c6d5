# Clock tree test damage

set block_pin $::env(DAMAGE_PIN)
set weak_master $::env(DAMAGE_MASTER)

read_db $::env(DAMAGE_SOURCE)
set block [ord::get_db_block]

# Find the leaf buffer or clock gate that drives the pin
lassign [split $block_pin /] name pin_name
set inst [$block findInst $name]
if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
  puts "damage: no pin $block_pin"
  exit 1
}
set net [[$inst findITerm $pin_name] getNet]
set leaf NULL
foreach term [$net getITerms] {
  if {[$term isOutputSignal]} {
    set leaf [$term getInst]
  }
}
if {$leaf eq "NULL"} {
  puts "damage: nothing drives $block_pin"
  exit 1
}

# Swap it for a much weaker cell of its kind
set master [[ord::get_db] findMaster $weak_master]
set strong [[$leaf getMaster] getName]
$leaf setDoNotTouch 0
if {$master eq "NULL" || ![$leaf swapMaster $master]} {
  puts "damage: [$leaf getName] ($strong) not swapped for $weak_master"
  exit 1
}
puts "damage: [$leaf getName] driving $block_pin swapped from $strong to $weak_master"
write_db $::env(DAMAGE_OUT)
puts "damage: wrote $::env(DAMAGE_OUT)"
