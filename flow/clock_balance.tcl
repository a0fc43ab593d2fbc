# CLOCK BALANCE, FIRST PASS
# Sourced by the ECO stage with ECO_CLOCK_BALANCE=1, after the routed
# block's parasitics are read. The settings and procedures are in
# clock_balance_procs.tcl.
source $::env(FLOW_DIR)/clock_balance_procs.tcl

# The registers are balanced again after the SRAM pads, which change the
# load on the nets above them.
balance_report "clock before balance"
set register_pads [balance_registers]
set sram_pads [balance_srams]
incr register_pads [balance_registers]
puts "clock balance: $register_pads register pads, $sram_pads SRAM pads"
balance_report "clock after balance"
