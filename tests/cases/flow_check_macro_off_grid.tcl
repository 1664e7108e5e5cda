# expect: FAIL u_right has 100 pins off their routing tracks
source tests/cases/flow_macros.tcl
set macro [$block findInst u_right]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setLocation $x [expr {$y + 1}]
$macro setPlacementStatus FIRM
check_macros $planned
