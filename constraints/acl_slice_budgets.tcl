# Port budgets of acl_slice in ps, against the clock arrival at the slice
# register nearest the mean of all its registers (read late for setup and
# early for hold): for an input its latest and earliest arrival at the pin,
# for an output the time that the top needs after it (set_input_delay and
# set_output_delay, -max and -min). The slice's SDCs and the slice budgets
# report both read this table.
#
# Each budget is set from flat timing of the top (the worst of the four
# slice copies, SS for -max and FF for -min) with a margin of 80 ps in func
# and 500 ps in shift for setup, and 30 ps for hold. An output keeps its
# -max where the top's setup margin is larger than that. An input's minimum
# is the same in both modes, since its earliest arrival does not depend on
# the period, and it is positive where the top delivers late enough, so the
# slice is not padded for hold that the flat design does not need.
set acl_slice_budgets {
  func  rst_core_n  input   580  120
  func  req_valid   input   430   10
  func  req_write   input   430   20
  func  req_half    input   450   20
  func  req_macro*  input   510   10
  func  req_group*  input   520   30
  func  req_data*   input   540   10
  func  scan_in*    input   350  -10
  func  rsp_hit     output  490  -70
  func  rsp_index*  output  430  -90
  func  scan_out*   output  400    0

  shift rst_core_n  input  4600  120
  shift req_valid   input  3000   10
  shift req_write   input  3000   20
  shift req_half    input  3000   20
  shift req_macro*  input  3000   10
  shift req_group*  input  3000   30
  shift req_data*   input  3000   10
  shift scan_en     input  5200    0
  shift scan_in*    input  4500  -10
  shift rsp_hit     output 3000  -70
  shift rsp_index*  output 3000  -90
  shift scan_out*   output 4500    0

  flow  scan_en     input   350    0
}

proc apply_slice_budgets {mode outside} {
  foreach {row_mode ports direction late early} $::acl_slice_budgets {
    if {$row_mode ne $mode} {
      continue
    }
    if {$direction eq "input"} {
      set_input_delay {*}$outside -max $late [get_ports $ports]
      set_input_delay {*}$outside -min $early [get_ports $ports]
    } else {
      set_output_delay {*}$outside -max $late [get_ports $ports]
      set_output_delay {*}$outside -min $early [get_ports $ports]
    }
  }
}
