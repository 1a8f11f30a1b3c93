s/^module recip_pq$/module recip_pq_mutant/
s/^      stage_vld <= {stage_vld\[2:0\], snapshot};/      stage_vld <= {stage_vld[2:0], 1'b0};/
