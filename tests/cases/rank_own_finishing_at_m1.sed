s#assign own_finishing = same_flow\[3\];#assign own_finishing = same_flow[2];#
