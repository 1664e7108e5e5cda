# expect: FAIL u_right overlaps u_left
source tests/cases/flow_macros.tcl
set macro [$block findInst u_right]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setLocation 6000 $y
$macro setPlacementStatus FIRM
check_macros $planned
