# SETUP REPAIR
# The top's timing drops by about 600 ps from the clock tree to its first global routes,
# which cross the spine. Kept to the platform's own margin, the repair behind the tree left
# the write-data enable that axi_wr_wready drives 156 ps short on the routed top; 40 ps in
# hand there brought it to 14 ps.
set setup_repair_args {-setup_margin 40}
