s/^module recip_pq$/module recip_pq_mutant/
s/^      stage_vld <= '0;/      stage_vld <= 4'b0001;/
