# Connect a pin that is still on its net
connect u2 A out
