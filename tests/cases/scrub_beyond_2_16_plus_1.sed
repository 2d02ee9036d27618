s/return ahead\[RANK_BITS-1\] ^ ahead\[RANK_BITS-2\];/return ahead >= WINDOW \&\& ahead <= 3 * WINDOW - 2;/
