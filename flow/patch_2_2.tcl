# Release 2.2: the first settings transfer after a core reset waits for four
# sensor clock edges. Both tops hold the release 2.0 netlist, so the base
# cells and nets are found by their pins, and the spares come from the
# island beside the sensor logic, spare_sensor.
set level $::env(DESIGN_NICKNAME)
set guard {u_sensor_core.guard[%d]$_SDFFE_PP0P_}

# The toggle's clock is the ungated sensor leaf of the synchronizer and
# handshake registers. The settings and sample gates stop after a reset,
# and the branch to the sensor's CLK pin has about 20 ps of hold at FF.
set sensor_leaf [dict get {
  usedom_acl {clknet_leaf_2_clk_sensor clkbuf_leaf_2_clk_sensor}
  usedom_acl_2x2 {clknet_leaf_6_clk_sensor clkbuf_leaf_6_clk_sensor}
} $level]
set leaf_net [lindex $sensor_leaf 0]
set leaf_driver [lindex $sensor_leaf 1]
if {[net_of u_sensor_side.u_settings_request_sync.u_stage1 CLK] ne $leaf_net
    || [net_of $leaf_driver Y] ne $leaf_net} {
  utl::error FLW 157 "patch: $leaf_net from $leaf_driver is not the handshake leaf of $level"
}
foreach iterm [[[ord::get_db_block] findNet $leaf_net] getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match ICG* $master] || $master eq "tvsensor"} {
    utl::error FLW 158 "patch: $leaf_net reaches $master"
  }
}

# base nets: guard bits (QN, so inverted), guard[2] from its inverter, the
# core domain reset at the counter, the sensor domain reset
foreach bit {0 1 2 3 4} {
  set guard_n($bit) [net_of [format $guard $bit] QN]
}
set guard_2 [net_of _09799_ Y]
set core_reset_n [net_of _14010_ A2]
set sensor_reset_n [net_of u_reset_sensor.u_bypass Y]
set guard_full_n [net_of _09805_ Y]

# toggle, tick_n = NOT toggle, cleared by the sensor domain reset
patch_connect spare_sensor_dff_0 CLK $leaf_net
patch_connect spare_sensor_dff_0 QN u_sensor_side.tick_n
patch_connect spare_sensor_nand2_0 A u_sensor_side.tick_n
patch_connect spare_sensor_nand2_0 B $sensor_reset_n
patch_connect spare_sensor_nand2_0 Y patch_tick_hold_n
patch_connect spare_sensor_inv_0 A patch_tick_hold_n
patch_connect spare_sensor_inv_0 Y u_sensor_side.tick_next
patch_connect spare_sensor_dff_0 D u_sensor_side.tick_next

# two synchronizer stages, each inverting, and the edge detector
patch_connect spare_sensor_dff_1 D u_sensor_side.tick_n
patch_connect spare_sensor_dff_1 QN u_sensor_core.u_tick_sync.first_n
patch_connect spare_sensor_dff_2 D u_sensor_core.u_tick_sync.first_n
patch_connect spare_sensor_dff_2 QN u_sensor_core.tick_sync_n
patch_connect spare_sensor_dff_3 D u_sensor_core.tick_sync_n
patch_connect spare_sensor_dff_3 QN u_sensor_core.tick_seen

# no_edge = tick_sync_n XOR tick_seen
patch_connect spare_sensor_nor2_0 A u_sensor_core.tick_sync_n
patch_connect spare_sensor_nor2_0 B u_sensor_core.tick_seen
patch_connect spare_sensor_nor2_0 Y patch_tick_low
patch_connect spare_sensor_aoi21_0 A1 u_sensor_core.tick_sync_n
patch_connect spare_sensor_aoi21_0 A2 u_sensor_core.tick_seen
patch_connect spare_sensor_aoi21_0 B patch_tick_low
patch_connect spare_sensor_aoi21_0 Y u_sensor_core.no_edge

# Increment enable. The carries of bits 1 to 4 and the all-ones term read
# guard[0] AND edge in place of guard[0], and bit 0 takes guard[0] XOR
# edge: the counter holds without an edge and counts as before with one.
patch_connect spare_sensor_nor2_1 A $guard_n(0)
patch_connect spare_sensor_nor2_1 B u_sensor_core.no_edge
patch_connect spare_sensor_nor2_1 Y patch_guard_carry
patch_connect spare_sensor_inv_1 A patch_guard_carry
patch_connect spare_sensor_inv_1 Y patch_guard_carry_n
patch_connect spare_sensor_aoi21_1 A1 $guard_n(0)
patch_connect spare_sensor_aoi21_1 A2 u_sensor_core.no_edge
patch_connect spare_sensor_aoi21_1 B patch_guard_carry
patch_connect spare_sensor_aoi21_1 Y patch_guard_toggle
patch_move _09798_ A $guard_n(0) patch_guard_carry_n
patch_move _14011_ B1 $guard_n(0) patch_guard_carry_n
patch_move _14010_ A1 $guard_n(0) patch_guard_toggle

# start's guard term, NOT (core_reset_n AND guard >= 4), in place of
# NOT (core_reset_n AND guard all ones)
patch_connect spare_sensor_nand2_1 A $guard_n(3)
patch_connect spare_sensor_nand2_1 B $guard_n(4)
patch_connect spare_sensor_nand2_1 Y patch_guard_high
patch_connect spare_sensor_oai21_0 A1 $guard_2
patch_connect spare_sensor_oai21_0 A2 patch_guard_high
patch_connect spare_sensor_oai21_0 B $core_reset_n
patch_connect spare_sensor_oai21_0 Y patch_start_guard_n
patch_move _09806_ A $guard_full_n patch_start_guard_n

utl::report "patch: sensor clock leaf $leaf_net from $leaf_driver"
