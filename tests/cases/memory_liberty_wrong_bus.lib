/* Bad input for scripts/memory_liberty.py (make memory-liberty-fails): the
   limit of 6.4e-14 stands on a bus other than A_DOUT, so the script must
   refuse to write a copy. Written by the project; not a kit file. */
library (memory_liberty_wrong_bus) {
  capacitive_load_unit (1,pf) ;
  cell (memory_stub) {
    bus (B_DOUT) {
      direction : output ;
      max_capacitance  : "6.4e-14" ;
    }
    bus (A_DOUT) {
      direction : output ;
      max_capacitance  : 0.064 ;
    }
  }
}
