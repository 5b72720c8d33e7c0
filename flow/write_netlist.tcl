# Netlist from a layout database

read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)
