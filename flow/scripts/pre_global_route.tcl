# the saved constraints hold the port budgets as computed before repair, so they are read again against the tree
set ::clock_tree_built 1
read_sdc $::env(PCS_SDC)
