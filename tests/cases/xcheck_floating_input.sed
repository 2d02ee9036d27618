/u_enqueue\.enq_ready_q/,/;/s/\.D([^)]*)/.D()/
