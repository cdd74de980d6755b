# a few pins of a strip, in its order along each edge
place_pin -pin_name {clk_axi} -layer M4 -location {0.042 4.140} -pin_size {0.084 0.024}
place_pin -pin_name {clk_core} -layer M4 -location {0.042 4.044} -pin_size {0.084 0.024}
place_pin -pin_name {clk_sensor} -layer M4 -location {881.238 199.788} -pin_size {0.084 0.024}
place_pin -pin_name {key_data[0]} -layer M5 -location {429.804 0.042} -pin_size {0.024 0.084}
place_pin -pin_name {key_data[1]} -layer M5 -location {431.148 0.042} -pin_size {0.024 0.084}
place_pin -pin_name {res_valid} -layer M5 -location {440.124 220.278} -pin_size {0.024 0.084}
