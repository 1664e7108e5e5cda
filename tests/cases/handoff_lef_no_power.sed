# Abstract written without its supply pins
/^  PIN VDD$/,/^  END VSS$/d
