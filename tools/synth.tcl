set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# threads
set_thread_count 8

# slow corner cells, RVT first
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# macros
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# cells the layout flow bars, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}

# flops stay on RVT, as the clock tree does
set_dont_use {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}

# registers keep their names and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# wrapper cells stay as instantiated, the clock gates enabled or not
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICGx1_ASAP7_75t_* || ref_name =~ DFFASRHQNx1_ASAP7_75t_* || ref_name =~ DFFHQNx1_ASAP7_75t_* || ref_name =~ AO22x1_ASAP7_75t_* || ref_name =~ INVx1_ASAP7_75t_*}]

if {$::env(SYNTH_STAGES) ne ""} {
  synthesize -stages $::env(SYNTH_STAGES)
} else {
  synthesize
}

# reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt

# threshold mix of the standard cells
set counts {RVT 0 LVT 0 SLVT 0}
foreach cell [get_cells *] {
  switch -glob [get_property $cell ref_name] {
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
  }
}
set total [expr [join [dict values $counts] +]]
set report [open $out_dir/vt.txt w]
dict for {vt count} $counts {
  puts $report [format "%-5s %7d %6.2f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-5s %7d" total $total]
close $report

write_netlist $out_dir/synth.v
