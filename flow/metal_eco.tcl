source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATCH_BASE_ODB)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set ::patch_nets {}
set ::patch_cells {}

# Moves one pin onto a net, made if new. A spare's input leaves its tie net,
# and a pin of the base leaves the net it had, whose wiring goes with it.
proc patch_connect {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 150 "patch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 151 "patch: $inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set from none
  if {$old ne "NULL"} {
    set from [$old getName]
    if {$old eq $net} {
      utl::error FLW 152 "patch: $inst_name/$pin_name is already on $net_name"
    }
    $old setDoNotTouch 0
    $iterm disconnect
    dict set ::patch_nets $from 1
  }
  $iterm connect $net
  dict set ::patch_nets $net_name 1
  dict set ::patch_cells $inst_name [[$inst getMaster] getName]
  utl::report "patch: $inst_name/$pin_name from $from to $net_name"
}

# a pin of the base that must be on a given net before it moves
proc patch_move {inst_name pin_name old_net net_name} {
  if {[net_of $inst_name $pin_name] ne $old_net} {
    utl::error FLW 156 "patch: $inst_name/$pin_name is on [net_of $inst_name $pin_name], not $old_net"
  }
  patch_connect $inst_name $pin_name $net_name
}

# the net on a pin of the base, looked up before the pin moves
proc net_of {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    utl::error FLW 154 "patch: no pin $inst_name/$pin_name"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 155 "patch: $inst_name/$pin_name has no net"
  }
  return [$net getName]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(PATCH_TABLE)

# every touched net is routed again from scratch
set rerouted 0
dict for {net_name unused} $::patch_nets {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::report "patch: [dict size $::patch_cells] cells changed, $rerouted nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/patch_route_drc.rpt \
  -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/patch_antennas.log
if {![design_is_routed]} {
  utl::error FLW 153 "patch: nets left unrouted"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
