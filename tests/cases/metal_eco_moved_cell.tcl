set block [ord::get_db_block]
set inverter [$block findInst spare_3_inverter_1]

# BAD PATCH
# Moving a spare is no metal-only change, and the stage must refuse it.
lassign [$inverter getLocation] x y
$inverter setLocation [expr {$x + 480}] $y
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect [$block findNet spare_3_tiehi_net]
