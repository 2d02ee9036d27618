s#assign partner_in_flight = |(same_place & ~same_flow);#assign partner_in_flight = |(same_place[2:0] \& ~same_flow[2:0]);#
