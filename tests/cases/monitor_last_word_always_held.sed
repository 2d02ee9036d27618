s/marks_remain \& (scrub_read_row == 7'd127)/(scrub_read_row == 7'd127)/
