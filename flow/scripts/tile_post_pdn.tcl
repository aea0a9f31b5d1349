# registers beside their pins are placed once the grid is built, because pdngen cuts its rails around
# cells that are fixed when it runs, which left 1,648 of them off the grid (PSM-0069); then the grid check
source $::env(PROJECT_DIR)/flow/scripts/tile_port_registers.tcl
source $::env(PROJECT_DIR)/flow/scripts/check_grid.tcl
