# Scan netlist from the synthesized one

# The swap is made on the netlist, ahead of ORFS's first database, because
# replacing an instance after the SDC is read leaves the exceptions that
# named it empty.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

source $::env(TXS_FLOW)/common/scan_swap.tcl

# A netlist that is already swapped is left alone, so the stages after it
# are not rebuilt.
if {$swapped > 0} {
  write_verilog $::env(RESULTS_DIR)/1_2_yosys.v
}
