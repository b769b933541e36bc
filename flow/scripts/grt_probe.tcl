# Global route of a placed or tree-built database, to judge a floorplan or
# placement change before the clock tree and detailed routing. Uses the
# platform's layers and adjustment, a few congestion passes, and keeps going
# past congestion so that the report shows where the overflow lies.
read_db $::env(SGR_ODB)
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(SGR_ROOT)/flow/scripts/grt_layers.tcl
global_route -congestion_iterations 5 -congestion_report_file $::env(SGR_REPORT) -allow_congestion -verbose
