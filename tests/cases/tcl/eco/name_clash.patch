# Give a new net the name of an instance
add_net u1
