s#assign partner_in_flight = |(same_place & ~same_flow);#assign partner_in_flight = |same_flow;#
