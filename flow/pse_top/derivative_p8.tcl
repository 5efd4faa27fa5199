# derivative at 8 paths
