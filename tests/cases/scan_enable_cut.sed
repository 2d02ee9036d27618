/u_arbiter\.occupancy\[0\]/,/;/s/\.SE([^)]*)/.SE(1'b0)/
