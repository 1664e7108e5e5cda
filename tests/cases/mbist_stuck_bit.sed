# Bit 10 of every 32x46 macro reads as zero
s/rd_out <= mem\[addr_in\];/rd_out <= mem[addr_in] \& ~46'h400;/
