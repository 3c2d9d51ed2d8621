net	reason
out	short with eco_n1 on Metal3
