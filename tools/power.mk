POPPY ?= poppy
POWER_SIM_SEED ?= 1
POWER_VERSION ?= 1

# POWER BENCH
# The netlist runs in four states with the kit's cell models, the bench's SRAM models and no
# specify blocks. The bench dumps the netlist's own nets from the start of its window.
# $(call power_simulation,NETLIST,TEST,VCD,LOG,THREADS)
power_simulation = $(POPPY) sim -f tests/gate/power.f $(1) --top power_tb --seed $(POWER_SIM_SEED) -nospecify \
  -DFUNCTIONAL --threads $(5) +lanes=$(POWER_LANES) +version=$(POWER_VERSION) +test=$(2) +vcd=$(3) > $(4) 2>&1
