# expect: FAIL u_left at 0.5 2.016 reaches outside the core
source tests/cases/flow_macros.tcl
set macro [$block findInst u_left]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setLocation 500 $y
$macro setPlacementStatus FIRM
check_macros $planned
