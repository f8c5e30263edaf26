# Gate-level simulation of the netlist benches: poppy in four states with the
# kit's cell models and no timing (tools/netlist_sim.py)
NETLIST_SIM = $(PYTHON) tools/netlist_sim.py
