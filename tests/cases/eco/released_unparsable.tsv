net	reason
out
