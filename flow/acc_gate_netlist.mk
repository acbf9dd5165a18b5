# accumulator gates on the routed netlists of both levels
ACC_GATE_LANE_DATABASE ?= build/ddc_lane/final.odb
ACC_GATE_TOP_DATABASE ?= build/fulda_ddc/final.odb
ACC_GATE_NETLIST_BUILD ?= build/acc_gate/netlist
ACC_GATE_NETLIST_JOBS ?= 3

.PHONY: acc-gate-netlist acc-gate-netlist-bad

# The databases belong to the flow, so they are read as they stand and never named as prerequisites.
acc-gate-netlist:
	scripts/acc_gate_netlist.sh --build $(ACC_GATE_NETLIST_BUILD) --jobs $(ACC_GATE_NETLIST_JOBS) \
		$(ACC_GATE_LANE_DATABASE) $(ACC_GATE_TOP_DATABASE)

# passes only when the test fails on a copy of the top netlist with lane 2's ctl_acc_run a cycle late
acc-gate-netlist-bad:
	scripts/acc_gate_netlist.sh --bad --build $(ACC_GATE_NETLIST_BUILD)_bad --jobs $(ACC_GATE_NETLIST_JOBS) \
		$(ACC_GATE_LANE_DATABASE) $(ACC_GATE_TOP_DATABASE)
