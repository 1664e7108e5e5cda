# Ground pin kept, but as a signal on M6 only
/^  PIN VSS$/,/^  END VSS$/{
s/USE GROUND/USE SIGNAL/
s/LAYER M9/LAYER M6/
}
