# Simulation with delays

# One annotated run of a final netlist, see tools/gls_sim.py --help
# Two threads a run, so that four runs side by side take eight
GLS_THREADS ?= 2
GLS_SIM = python3 tools/gls_sim.py --simulator $(SIM) --threads $(GLS_THREADS)
