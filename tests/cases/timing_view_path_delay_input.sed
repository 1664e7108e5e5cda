# The setup checks of data[0] are left out, and data[0] is an input under a path delay exception
/^check\sdata\[0\]\sclk\ssetup_rising\s/d
1i unchecked\tdata[0]
