library (sensor_case) {
  leakage_power_unit : "1uW";
  cell ("tvsensor") {
    cell_leakage_power : 1500.000;
  }
}
