# expect: FAIL u_right is MY, planned R0
source tests/cases/flow_macros.tcl
set macro [$block findInst u_right]
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setPlacementStatus FIRM
check_macros $planned
