addition	kind	net	layer	xlo_um	ylo_um	xhi_um	yhi_um	reason
pdnaug_9	signal_strap	VSS	Metal5	1.000	2.000	40.000	4.000	keep-out: critical path reach of clk at (1 2 3 4)
