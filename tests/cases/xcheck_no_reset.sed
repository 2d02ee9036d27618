s/enq_ready_q <= 1'b0;/enq_ready_q <= enq_ready_q;/
