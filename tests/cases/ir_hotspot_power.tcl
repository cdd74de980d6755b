set ::so::watts [list "u_far\[0\]" "2.0e-05" "u_near" "1.0e-06" "u_quiet" "0.0"]
