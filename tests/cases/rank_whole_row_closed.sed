s#write_enable\[b\] & ~(write_cut & (in_flow\[3:0\] == 4'(b)))#write_enable[b] \& ~write_cut#
