# Remove a net that still has pins
remove_net n1
