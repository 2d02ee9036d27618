/^  PIN enq_valid$/,/^  END enq_valid$/ s/RECT +0 ([0-9.]+) 0\.192 ([0-9.]+)/RECT  5 \1 5.192 \2/
