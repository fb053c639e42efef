# Damaged copy of the routed 2.0 layout for the ECO's routing check: a spare input moved onto a routed
# net without wires to it, and a gate of that net shifted off its wires by one site. Reads DAMAGE_ODB.

read_db $::env(DAMAGE_ODB)
set block [ord::get_db_block]

# Move a spare input onto a routed net
set spare [$block findInst spare_ringn3_NAND2x1_0]
set tie [[$spare findITerm A] getNet]
set target [[[[$block findInst {u_ring.update_reg\[16\]$_DFF_P_}] findITerm SI] getNet] getName]
foreach object [list $spare $tie] { $object setDoNotTouch 0 }
[$spare findITerm A] disconnect
[$spare findITerm A] connect [$block findNet $target]

# Shift a gate of the ring by one site
set gate [$block findInst _40310_]
lassign [$gate getLocation] x y
$gate setLocation [expr {$x + 54}] $y
puts "damage: spare_ringn3_NAND2x1_0/A on $target, _40310_ shifted by one site"

source $::env(ECO_CHECK_TCL)
puts "damage: the check counts $route_faults faults"
exit [expr {$route_faults ? 1 : 0}]
