# The abort mark in place of a malformed second pair is put off to the next pair
s/^      write_abort = start_abort;$/      write_abort = 1'b0;/
