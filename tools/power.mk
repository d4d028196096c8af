# Four-state simulation of the bench with its value dump: $(call power_simulate,FILE LIST,WORK FOLDER,PLUSARGS).
# Netlists run without their specify blocks, as in the netlist simulations.
POWER_SIM_TIMEOUT ?= 1800
power_simulate = timeout $(POWER_SIM_TIMEOUT) poppy sim -f $(1) --top pathein_xbar_tb --top power_dump -nospecify \
    --threads 4 --build-threads 4 --cache $(2) $(3)

# Netlist runs start every flop at a random value, as after power-up, since unknown values held
# in the netlist's muxes fail the bench's checks during reset.
power_simulate_netlist = $(call power_simulate,$(1),$(2),-initreg random:7 $(3))
