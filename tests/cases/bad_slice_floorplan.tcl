set ::floorplan(entries) {8}
set ::floorplan(entry_columns) {4 4}
set ::floorplan(entry_orientation_0) {MY}
set ::floorplan(entry_orientation_1) {R0}
set ::floorplan(rule_macros) {3}
set ::floorplan(rule_orientation) {R0}
