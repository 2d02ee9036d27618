s/passed <= {past\[1\], past\[0\], 1'b0};/passed <= {past[1], 1'b0, 1'b0};/
