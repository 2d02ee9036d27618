s#write_holds\[~in_flow\[4\]\] & ~partner_in_flight & ~partner_carried#write_holds[~in_flow[4]] \& ~partner_carried#
