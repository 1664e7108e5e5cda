# The bridge with no local answer for the MBIST status words, as before ECO 1
s/assign local_word = status_word | fail_word;/assign local_word = 1'b0;/
