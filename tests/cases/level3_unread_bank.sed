s/assign read_word   = bank_word\[op_bank\];/assign read_word   = bank_word[op_bank + 1'b1];/
