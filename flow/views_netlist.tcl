# Netlists of the final layout, with and without supply pins
read_db $::env(VIEWS_DB)
write_verilog $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST_SUPPLY)
