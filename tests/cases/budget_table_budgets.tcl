set budget_table {
  func  req_valid  input   400    0
  func  req_data*  input   500  -10
  func  rsp_hit    output  500    0
  shift req_valid  input  3000    0
}
