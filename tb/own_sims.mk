# SCAN SHIFT AND RESET SIMULATIONS
# Gate-level Icarus runs of both levels with the kit's cell models. The scan shift runs on the placed netlists
# (7_final.v once the levels are routed), the reset run on the synthesized ones. Each target prints one PASS or
# FAIL line a level and fails when any level fails. A missing netlist fails, it is never built from here.
SCAN_NETLIST ?= 4_place.v
RESET_X_NETLIST ?= 1_synth.v
OWN_SIM_LEVELS := dce_slice dce_top

# $(call own_sim,SCRIPT,NETLIST,MODE) runs SCRIPT for every level.
define own_sim
	@failed=0; \
	for level in $(OWN_SIM_LEVELS); do \
		bash $(1) $$level $(2) $(3) || failed=1; \
	done; \
	exit $$failed
endef

scan-shift:
	$(call own_sim,tb/scan/run_scan.sh,$(SCAN_NETLIST))

# Chain 1 of the slice and chain 10 of the top each lose one flop, and the shift must fail.
scan-shift-fault:
	$(call own_sim,tb/scan/run_scan.sh,$(SCAN_NETLIST),fault)

reset-x:
	$(call own_sim,tb/reset_x/run_reset_x.sh,$(RESET_X_NETLIST))

# The flop behind ctl_idle in the slice and behind ring_out_valid in the top takes an unknown D, and the run must
# fail.
reset-x-fault:
	$(call own_sim,tb/reset_x/run_reset_x.sh,$(RESET_X_NETLIST),fault)

.PHONY: scan-shift scan-shift-fault reset-x reset-x-fault
