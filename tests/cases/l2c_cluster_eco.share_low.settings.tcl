# Faulty input for the late change's share limit: the ECO settings with a share below what the ECO needs.
# Run 024's trial touched 6.2% of the spine, so the script must stop at 5%.

source eco/l2c_cluster_eco.settings.tcl
set eco_instance_share 0.05
