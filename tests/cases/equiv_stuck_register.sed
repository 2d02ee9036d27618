/u_arbiter\.occupancy\[0\]/,/;/s/\.D([^)]*)/.D(1'b0)/
