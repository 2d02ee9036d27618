s/return ahead\[RANK_BITS-1\] ^ ahead\[RANK_BITS-2\];/return ~tag_live(tag, now);/
