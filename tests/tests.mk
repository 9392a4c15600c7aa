# Netlist simulations
