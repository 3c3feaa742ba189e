library (kit_ss) {
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  nom_voltage : 0.63;
  cell (INV) {
  }
}
