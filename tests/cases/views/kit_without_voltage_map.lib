library (kit_ss) {
  nom_voltage : 0.63;
  cell (INV) {
  }
}
