# expect: PASS macros: 2 inside the core, on grid, apart and as planned
source tests/cases/flow_macros.tcl
check_macros $planned
