HANDOFF_THREADS ?= 4

# the hand-off constraints: written on the routed database, then read back on the netlist
handoff_router = laypnr -threads $(HANDOFF_THREADS) -exit -log $(1) $(2)
handoff_run = $(call handoff_router,$(1),$(2)) > /dev/null || { grep -E '^FAIL|ERROR|Error' $(1) | tail -n 5; exit 1; }
