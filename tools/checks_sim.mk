# SIMULATION CHECKS
# $(1) folder holding files.f, $(2) bench top, $(3) rtl or netlist, $(4) the
# bench's pass word. Both benches start from X, the simulator's default.
# Netlists run without specify blocks, since the project's flop models carry
# no delays and the kit's timing checks would only add notifier noise.
define run_check_sim
$(SIM_TOOL) sim -f $(1)/files.f --top $(2) --threads $(CHECK_THREADS) --seed 1 $(if $(filter netlist,$(3)),-nospecify) \
  > $(1)/sim.log 2>&1; code=$$?; \
grep -E "^(chain|ERROR|$(4))|unknown" $(1)/sim.log | tail -40; \
if [ $$code -eq 0 ] && tail -1 $(1)/sim.log | grep -q "^$(4) PASS"; then exit 0; \
else echo "FAIL $(2) on $(3) (exit $$code, see $(1)/sim.log)"; exit 1; fi
endef

# The timer checks run on the layout tool, which takes OpenROAD's Tcl.
CHECK_TIMER = $(OPENROAD_EXE) -exit
