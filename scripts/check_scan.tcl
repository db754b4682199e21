# Run as: openroad -threads 4 -exit -no_init -no_splash scripts/check_scan.tcl
# with ODB and NETLIST in the environment.
if {[catch {read_db $::env(ODB)} message]} {
  puts "read_db failed: $message"
  exit 1
}
if {[ord::get_db_block] eq "NULL"} {
  puts "$::env(ODB) holds no block"
  exit 1
}
write_verilog $::env(NETLIST)
