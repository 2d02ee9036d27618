s#assign debt_match = same_place & ~same_flow & {m2_owe, m1_owe, operand_owe, table_owe\[0\]};#assign debt_match = ~same_flow \& {m2_owe, m1_owe, operand_owe, table_owe[0]};#
