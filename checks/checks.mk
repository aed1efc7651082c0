CHECKS_OUT ?= build/checks
CHECK_THREADS ?= 2
SIGNOFF_OUT ?= build/signoff
CHECK_PYTHON ?= python3
TCLSH ?= tclsh

# Netlists and parasitics come from each level's sign-off run as a pair,
# because the back end's own netlist renames the scan output nets and its
# parasitics keep the old names.
CHECK_TOP_NETLIST ?= $(SIGNOFF_OUT)/mlse_top/layout/final.v
CHECK_LANE_NETLIST ?= $(SIGNOFF_OUT)/mlse_lane/layout/final.v
TOP_SPEF_slow ?= $(SIGNOFF_OUT)/mlse_top/parasitics/SS.spef
TOP_SPEF_fast ?= $(SIGNOFF_OUT)/mlse_top/parasitics/FF.spef
TOP_SPEF_typ ?= $(SIGNOFF_OUT)/mlse_top/parasitics/TT.spef
LANE_SPEF_slow ?= $(SIGNOFF_OUT)/mlse_lane/parasitics/SS.spef
LANE_SPEF_fast ?= $(SIGNOFF_OUT)/mlse_lane/parasitics/FF.spef
LANE_SPEF_typ ?= $(SIGNOFF_OUT)/mlse_lane/parasitics/TT.spef
CHECK_LANE_VIEWS ?= build/mlse_lane/views

# Placed netlists have no clock tree, so they are read with CHECK_CLOCK_TREE=0
# and ideal clocks.
CHECK_CLOCK_TREE ?= 1

.PHONY: flat-timing slvt-share idle-power ir-maps project-checks
project-checks: flat-timing slvt-share idle-power ir-maps

# flat timing, against the top timed with the lane's views
FLAT_MODES := func50 func25 shift
FLAT_CORNERS := slow fast

flat-timing:
	@mkdir -p $(CHECKS_OUT)/flat_timing
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do for style in flat views; do \
	  case $$corner in slow) top_spef="$(TOP_SPEF_slow)"; lane_spef="$(LANE_SPEF_slow)";; \
	    *) top_spef="$(TOP_SPEF_fast)"; lane_spef="$(LANE_SPEF_fast)";; esac; \
	  log=$(CHECKS_OUT)/flat_timing/$${style}_$${mode}_$$corner.log; \
	  STYLE=$$style MODE=$$mode CORNER=$$corner TOP=mlse_top LANE=mlse_lane THREADS=$(CHECK_THREADS) \
	    TOP_NETLIST=$(CHECK_TOP_NETLIST) LANE_NETLIST=$(CHECK_LANE_NETLIST) LANE_VIEWS=$(CHECK_LANE_VIEWS) \
	    TOP_SPEF=$$top_spef LANE_SPEF=$$lane_spef CLOCK_TREE=$(CHECK_CLOCK_TREE) SDC=constraints/mlse_top.$$mode.sdc \
	    RESULT=$(CHECKS_OUT)/flat_timing/$${style}_$${mode}_$$corner.txt \
	    $(ROUTER_CHECK) checks/flat_timing.tcl > $$log 2>&1 || { grep -E '^(FAIL|no parasitics)' $$log || tail -n 20 $$log; status=1; }; \
	  grep -E '^(flat timing|setup|hold):' $$log; \
	done; done; done; \
	$(TCLSH) checks/timing_table.tcl $(CHECKS_OUT)/flat_timing "$(FLAT_MODES)" "$(FLAT_CORNERS)" \
	  > $(CHECKS_OUT)/flat_timing/table.txt || status=1; \
	cat $(CHECKS_OUT)/flat_timing/table.txt; exit $$status

# SLVT share over every level, the lane counted once for each instance
SLVT_LIMIT_PCT := 32

slvt-share:
	$(CHECK_PYTHON) checks/slvt_share.py --top mlse_top --block mlse_lane=8 --macro 'fakeram_\w+' --limit $(SLVT_LIMIT_PCT) \
	  $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)

# activity of the workload and of the idle port, from the RTL
IDLE_OUT := $(CHECKS_OUT)/idle_power
CHECK_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_SIM_FILES := $(CHECK_KIT_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(CHECK_KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  tb/fakeram_256x64.sv $(sort $(wildcard rtl/*.sv)) tb/mlse_top_if.sv tb/mlse_model_pkg.sv tb/mlse_tb_pkg.sv tb/mlse_top_tb.sv \
  checks/activity_window.sv
CHECK_ACTIVITY_SCOPE := mlse_top_tb.dut

# The workload counts from its frame sync to its last word at the MAC, and
# the idle run from its first frame sync to its last, three whole frames.
WINDOW_END_workload := last
WINDOW_END_idle := frame

$(IDLE_OUT)/%.saif: TOOL_THREADS = $(CHECK_THREADS)
$(IDLE_OUT)/%.saif: $(CHECK_SIM_FILES)
	@mkdir -p $(IDLE_OUT)
	@rm -f $@
	@printf '%s\n' $(CHECK_SIM_FILES) > $(IDLE_OUT)/files.f
	$(call simulate_run,$(IDLE_OUT)/files.f,mlse_top_tb activity_window,+test=$*) > $(IDLE_OUT)/$*_window.log 2>&1 || true
	@start=$$(awk '$$1 == "WINDOW" && $$2 == "frame" { print $$3; exit }' $(IDLE_OUT)/$*_window.log); \
	end=$$(awk '$$1 == "WINDOW" && $$2 == "$(WINDOW_END_$*)" { time = $$3 } END { print time }' $(IDLE_OUT)/$*_window.log); \
	if [ -z "$$start" ] || [ -z "$$end" ] || [ "$$end" -le "$$start" ]; then echo "FAIL idle power: no window in run $*"; exit 1; fi; \
	echo "run $*: activity from $$start to $$end ps"; \
	$(call simulate_activity,$(IDLE_OUT)/files.f,mlse_top_tb activity_window,+test=$*,$@.part,$(CHECK_ACTIVITY_SCOPE),$$start,$$end) \
	  > $(IDLE_OUT)/$*_activity.log 2>&1 || true; \
	test -s $@.part || { tail -n 20 $(IDLE_OUT)/$*_activity.log; echo "FAIL idle power: no activity from run $*"; exit 1; }
	@mv $@.part $@

# standard-cell power of both runs on the final netlists
IDLE_LIMIT_PCT := 15
CHECK_POWER_CORNER ?= typ

idle-power: $(IDLE_OUT)/workload.saif $(IDLE_OUT)/idle.saif
	@status=0; for run in workload idle; do \
	  compare=; [ $$run = idle ] && compare="WORKLOAD_RESULT=$(IDLE_OUT)/workload.txt LIMIT_PCT=$(IDLE_LIMIT_PCT)"; \
	  env $$compare TOP=mlse_top LANE=mlse_lane RUN=$$run THREADS=$(CHECK_THREADS) CORNER=$(CHECK_POWER_CORNER) MACROS='fakeram_*' \
	    TOP_NETLIST=$(CHECK_TOP_NETLIST) LANE_NETLIST=$(CHECK_LANE_NETLIST) TOP_SPEF=$(TOP_SPEF_$(CHECK_POWER_CORNER)) LANE_SPEF=$(LANE_SPEF_$(CHECK_POWER_CORNER)) \
	    CLOCK_TREE=$(CHECK_CLOCK_TREE) SDC=constraints/mlse_top.func50.sdc ACTIVITY=$(IDLE_OUT)/$$run.saif ACTIVITY_SCOPE=$(CHECK_ACTIVITY_SCOPE) \
	    RESULT=$(IDLE_OUT)/$$run.txt \
	    $(ROUTER_CHECK) checks/idle_power.tcl > $(IDLE_OUT)/$$run.log 2>&1 || status=1; \
	  grep -E '^(activity|registers|clock gates|macros|not matched|no parasitics|parasitics on|power of|run |workload |idle |pass|FAIL)' $(IDLE_OUT)/$$run.log \
	    || tail -n 20 $(IDLE_OUT)/$$run.log; \
	  [ $$status -eq 0 ] || break; \
	done; \
	for run in workload idle; do \
	  grep -q '^BENCH PASS' $(IDLE_OUT)/$${run}_window.log || { echo "FAIL idle power: the $$run run of the testbench did not pass"; status=1; }; \
	done; exit $$status

# Drop maps of each rail from a sign-off run, as hand-off views. Sign-off
# analyses the drop at the typical corner, whose supply is 0.7 V, and at the
# workload's power. The top's rails add to the lane's, and the specification
# bounds their sum at 1.25 times the peak by 3%.
IR_SUPPLY := 0.7
IR_PEAK := 1.25
IR_WHOLE_PCT := 3
IR_NETS_mlse_lane := VDD=0.7 VSS=0
IR_NETS_mlse_top := VDD=0.7:VDD VDD_SW=0.7:VDD VSS=0:VSS
IR_RUN_mlse_lane ?= $(SIGNOFF_OUT)/mlse_lane/ir
IR_RUN_mlse_top ?= $(SIGNOFF_OUT)/mlse_top/ir
IR_OUT_mlse_lane ?= build/mlse_lane/ir
IR_OUT_mlse_top ?= build/mlse_top/ir
IR_INNER_mlse_top := --inner $(IR_OUT_mlse_lane)/summary.txt --peak $(IR_PEAK) --whole $(IR_WHOLE_PCT)
IR_LEVELS ?= mlse_lane mlse_top

ir-maps:
	@status=0; for level in $(IR_LEVELS); do \
	  case $$level in \
	    mlse_lane) ir=$(IR_RUN_mlse_lane); out=$(IR_OUT_mlse_lane); nets="$(IR_NETS_mlse_lane)"; inner=;; \
	    mlse_top) ir=$(IR_RUN_mlse_top); out=$(IR_OUT_mlse_top); nets="$(IR_NETS_mlse_top)"; inner="$(IR_INNER_mlse_top)";; \
	    *) echo "FAIL ir maps: no level $$level"; exit 1;; esac; \
	  $(CHECK_PYTHON) checks/ir_maps.py --level $$level --ir $$ir --out $$out --supply $(IR_SUPPLY) $$inner \
	    --limits signoff/$$level.limits.toml $$(for net in $$nets; do echo --net $$net; done) || status=1; \
	done; exit $$status

# The ECO stage on a bad layout (tests/eco_gate.tcl) must stop on the
# violations that its detailed route leaves.
ECO_PROBE := build/eco_probe
.PHONY: eco-gate-probe
eco-gate-probe: $(PNR_BUILD)/mlse_lane/route.odb
	@mkdir -p $(ECO_PROBE)
	cp $(PNR_BUILD)/mlse_lane/route.odb $(PNR_BUILD)/mlse_lane/route_drc.rpt $(ECO_PROBE)/
	@if OUT=$(ECO_PROBE) $(ENV_mlse_lane) $(ROUTER_CHECK) tests/eco_gate.tcl > $(ECO_PROBE)/eco.log 2>&1; then \
	  echo "FAIL eco gate: the stage passed a bad layout"; exit 1; fi
	@grep -E '^eco: ' $(ECO_PROBE)/eco.log
	@grep -q 'eco: the detailed route left [1-9][0-9]* violations' $(ECO_PROBE)/eco.log \
	  || { tail -n 20 $(ECO_PROBE)/eco.log; echo "FAIL eco gate: the stage failed, but not on the router's violations"; exit 1; }
	@echo "pass eco gate: the stage stopped on the router's violations"

# The lane's sign-off draws no drc window over the SRAMs, so the flow's deck
# runs here on strips along both pin edges, pins counted as metal.
SRAM_EDGES_OUT := $(CHECKS_OUT)/sram_edges
.PHONY: sram-edges
sram-edges: $(LANE_GDS)
	$(PYTHON_EXE) checks/sram_edges.py --gds $(LANE_GDS) --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc \
	  --out $(SRAM_EDGES_OUT) --rule M4.S.2

# The power intent's isolation strategies against the clamps of the top's
# netlist: each names the enable register that drives its gates and the gate
# of each output bit, every gate named is in the netlist, and every output
# of a switched lane that something reads passes one clamp. Continuous
# integration reads the synthesized netlist.
UPF_NETLIST ?= $(CHECK_TOP_NETLIST)
.PHONY: upf-check
upf-check:
	$(CHECK_PYTHON) checks/upf_check.py --upf constraints/mlse_top.upf --netlist $(UPF_NETLIST) \
	  --switched u_lane_4 u_lane_5 u_lane_6 u_lane_7
