# Cell delays of the slave's netlist at the slow corner, without wires:
# LIBERTY=... NETLIST=... TOP=... SDF=... sta -no_init -exit scripts/bridge_race_sdf.tcl
read_liberty $env(LIBERTY)
read_verilog $env(NETLIST)
link_design $env(TOP)

# Ideal clock and input edges, so that every delay comes from the cells
write_sdf -no_timestamp -digits 4 $env(SDF)
