# Hand-off inliner case, helper procedure
proc clock_period {mode} {
    expr {$mode eq "shift" ? 10000 : 1250}
}
