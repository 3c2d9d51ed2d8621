net	reason
n1	short with eco_n1 on Metal3
