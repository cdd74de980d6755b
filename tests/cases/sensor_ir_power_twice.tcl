set ::so::watts [list "u_other" "1.0e-06" "u_sensor" "0.0030002"]
