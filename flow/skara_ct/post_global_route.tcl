# routing congestion of the final global route, as a table for the picture
# (scripts/congestion_map.py); the heat map is written, not drawn, since
# drawing it needs a display
if {[catch {gui::dump_heatmap Routing $::env(REPORTS_DIR)/congestion_grt.csv} message]} {
  puts "post global route: WARNING no congestion table: $message"
} else {
  puts "post global route: congestion table in $::env(REPORTS_DIR)/congestion_grt.csv"
}
