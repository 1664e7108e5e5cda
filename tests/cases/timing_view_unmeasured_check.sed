# The measurements leave out the setup checks of data[0]
/^check\sdata\[0\]\sclk\ssetup_rising\s/d
