# Name a pin that the master lacks
disconnect u2 B
