s#write_holds\[~in_flow\[4\]\] & ~partner_in_flight#write_holds[in_flow[4]] \& ~partner_in_flight#
