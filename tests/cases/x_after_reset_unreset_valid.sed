# The stream adapter's head entry loses its reset, so mem_tx0_valid and mem_tx1_valid stay unknown
/head_valid <= 1'b0;/d
