read_db $::env(POWER_DB)

# Taps, fill and decaps have no function and no model, so they stay out of the netlist.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(POWER_NETLIST)
