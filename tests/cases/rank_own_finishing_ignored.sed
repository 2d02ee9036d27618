s#write_holds\[in_flow\[4\]\] & ~own_finishing#write_holds[in_flow[4]]#
