# A short between two nets away from the notch, added to a clean report.
1i\
violation type: Short\
	srcs: net:enq_valid net:enq_ready\
	bbox = (0.5000, 40.0000) - (0.5200, 40.0240) on Layer M4
