s#assign partner_in_flight = |(same_place & ~same_flow);#assign partner_in_flight = |(same_place[3:1] \& ~same_flow[3:1]);#
