# The netlist of a database, for the claim ECO's analysis: DB_FILE to NETLIST_FILE
source flow/common/read_kit.tcl
read_db $::env(DB_FILE)
write_verilog $::env(NETLIST_FILE)
