# H0's first bit from the 16-bit row index, which wraps at row 65,536
s/^      burst_header <= {HEADER_CODE, send_first, start_last, start_aborted, 3'b000, start_rows};$/      burst_header <= {HEADER_CODE, (send_index == 16'd0), start_last, start_aborted, 3'b000, start_rows};/
