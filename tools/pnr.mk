# The router runs each flow script in a session of its own. The flow's Tcl
# sets the thread count itself, so that results repeat.
ROUTER ?= laypnr
ROUTER_VERSION = $(ROUTER) --version
ROUTER_CHECK = $(ROUTER) -exit -no_splash -no_init
run_router = $(ROUTER_CHECK) $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
