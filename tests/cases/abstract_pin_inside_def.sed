/^    - enq_valid \+ NET enq_valid/,/;/ s/\+ FIXED \( [0-9]+ ([0-9]+) \) N ;/+ FIXED ( 5096 \1 ) N ;/
