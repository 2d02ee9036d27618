s#assign partner_carried = |(same_flow & {m2_owe, m1_owe, operand_owe, table_owe\[0\]});#assign partner_carried = |(same_flow[2:0] \& {m1_owe, operand_owe, table_owe[0]});#
