# Power grid
source flow/open.tcl
read_db $build/2_floorplan.odb

source flow/$::env(LEVEL)/pdn.tcl
pdngen
hook pdn_post

check_supplies $build/reports/3_pdn_grid

write_db $build/3_pdn.odb
