# Faulty input for the late change's share limit: the ECO settings with a share below what the ECO needs.
# Run 024's trial touched 6.2% of the spine. Run 027's, on the base rebuilt with link 0's port registers held at the
# link end and only link 1's legs rebuilt, touched 4.79%, and run 029's, on the mended RTL's base, 3.83%, so the
# script must stop at 3%.

source eco/l2c_cluster_eco.settings.tcl
set eco_instance_share 0.03
