# laypnr's own settings for the repairs of release 2.0's layout, sourced by
# flow/repair_settings.tcl before the repairs after the clock tree, on global
# routes and on the routed design (REPAIR_SETTINGS_TCL, tools/pnr.mk).
#
# set_opt_config -spend_slack 1: setup repair gives the slack beyond its
# target to area and power. Without it the sizing before detailed routing
# resized 3,510 cells, 3,030 of them up, on paths that met (RSZ-9969), in a
# layout with +0.51 ns of setup slack at global route (runs/r34).
set_opt_config -spend_slack 1
