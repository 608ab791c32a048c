# how the layout stages call the router, and where its own Tcl hooks are
PNR ?= $(LAYPNR) -no_splash -threads $(TOOL_THREADS) -exit
FLOW_HOOKS ?= tools/hooks
