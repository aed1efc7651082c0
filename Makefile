# equivalence is proved on the placed netlist, with its scan chains
EQUIV_NETLIST_mlse_lane = build/mlse_lane/place.v
EQUIV_NETLIST_mlse_top = build/mlse_top/place.v

include tools/tools.mk
include tools/pnr.mk
include tools/sim.mk

OPENROAD ?= openroad
PYTHON_EXE ?= python3
PNR_BUILD ?= build
LEVELS := mlse_lane mlse_top

# layout stages of each level, in order
STAGES_mlse_lane := floorplan place cts route eco final
STAGES_mlse_top := floorplan place cts route eco final

.PHONY: all lane top views check pictures handoff
all: handoff

# inputs of each level
NETLIST_mlse_lane ?= build/mlse_lane/synth/mlse_lane.v
NETLIST_mlse_top ?= build/mlse_top/synth/mlse_top.v
SDC_mlse_lane := constraints/mlse_lane.func.sdc
SDC_mlse_top := constraints/mlse_top.func50.sdc
SDC_FILES_mlse_lane := constraints/mlse_lane.func.sdc constraints/mlse_lane.common.sdc
SDC_FILES_mlse_top := constraints/mlse_top.func50.sdc constraints/mlse_top.common.sdc
LANE_VIEWS := $(PNR_BUILD)/mlse_lane/views
LANE_VIEW_FILES := $(LANE_VIEWS)/mlse_lane.lef $(foreach corner,ss tt ff,$(LANE_VIEWS)/mlse_lane_$(corner).lib)
LANE_GDS ?= $(patsubst %/views,%,$(LANE_VIEWS))/final/mlse_lane.gds
VIEWS_mlse_lane :=
VIEWS_mlse_top := $(LANE_VIEW_FILES)
ENV_mlse_lane := SDC=$(SDC_mlse_lane)
ENV_mlse_top := SDC=$(SDC_mlse_top) LANE_VIEWS=$(LANE_VIEWS)

# shared scripts that each stage reads, and the level's own beside its stage script
SCRIPTS_floorplan := flow/common/libraries.tcl flow/common/timing.tcl flow/common/netlist_trace.tcl
SCRIPTS_place := $(SCRIPTS_floorplan) flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/common/place_report.tcl flow/common/keep_port_buffers.tcl
SCRIPTS_cts := flow/common/libraries.tcl flow/common/timing.tcl flow/common/netlist_trace.tcl flow/common/place_report.tcl
SCRIPTS_route := $(SCRIPTS_cts) flow/common/route_report.tcl flow/common/router_violations.tcl
SCRIPTS_eco := $(SCRIPTS_route) flow/common/eco.tcl
SCRIPTS_final := flow/common/libraries.tcl
LEVEL_SCRIPTS_floorplan := pdn.tcl

# Each stage reruns when the hash of its inputs changes, and a stage that
# writes the same database again leaves the later ones alone.
define stage_pnr
$(PNR_BUILD)/$(1)/$(2).sha256: $(3) $(VIEWS_$(1)) tools_always
	$$(call stamp,$$@,$(ROUTER_VERSION); sha256sum $(3) $(VIEWS_$(1)) $(SDC_FILES_$(1)) $(SCRIPTS_$(2)) $(addprefix flow/$(1)/,settings.tcl $(2).tcl $(LEVEL_SCRIPTS_$(2))))

$(PNR_BUILD)/$(1)/$(2).odb: $(PNR_BUILD)/$(1)/$(2).sha256
	NETLIST=$(NETLIST_$(1)) OUT=$(PNR_BUILD)/$(1) $(ENV_$(1)) $$(call run_router,flow/$(1)/$(2).tcl,$(PNR_BUILD)/$(1)/$(2).log)
	@test ! -f $(PNR_BUILD)/$(1)/$(2).rpt || sed -n '/^Design area/,/^tns/p; /^overflow/p; /^router violations/p' $(PNR_BUILD)/$(1)/$(2).rpt

$(PNR_BUILD)/$(1)/$(2).def $(PNR_BUILD)/$(1)/$(2).v: $(PNR_BUILD)/$(1)/$(2).odb

.PHONY: $(2)-$(1)
$(2)-$(1): $(PNR_BUILD)/$(1)/$(2).odb
endef

# each stage reads the database of the one before it, the first the netlist
define level_stages
$(eval $(call stage_pnr,$(1),$(firstword $(2)),$(3)))
$(if $(word 2,$(2)),$(call level_stages,$(1),$(wordlist 2,$(words $(2)),$(2)),$(PNR_BUILD)/$(1)/$(firstword $(2)).odb))
endef

$(foreach level,$(LEVELS),$(call level_stages,$(level),$(STAGES_$(level)),$(NETLIST_$(level))))

# the placement targets, checked on the floorplan and on the named stages
check_stages = @status=0; for stage in $(2); do \
	  STAGE=$$$$stage LEVEL=$(1) OUT=$(PNR_BUILD)/$(1) $(ROUTER_CHECK) flow/check_targets.tcl \
	    > $(PNR_BUILD)/$(1)/check_$$$$stage.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|check)' $(PNR_BUILD)/$(1)/check_$$$$stage.log || tail -n 5 $(PNR_BUILD)/$(1)/check_$$$$stage.log; \
	done; exit $$$$status

define level_pnr
$(PNR_BUILD)/$(1)/%.png: $(PNR_BUILD)/$(1)/%.def flow/common/picture.tcl $(if $(VIEWS_$(1)),$(LANE_VIEWS)/mlse_lane.lef)
	QT_QPA_PLATFORM=offscreen DEF=$$< PNG=$$@ $(if $(VIEWS_$(1)),LANE_VIEWS=$(LANE_VIEWS)) \
	  $(OPENROAD) -exit -no_splash -no_init flow/common/picture.tcl > $(PNR_BUILD)/$(1)/picture.log 2>&1 \
	  || { tail -n 20 $(PNR_BUILD)/$(1)/picture.log; exit 1; }

# the floorplan and each stage are read in sessions of their own
.PHONY: check-$(1) check-final-$(1)
check-$(1): $(PNR_BUILD)/$(1)/place.odb
	$(call check_stages,$(1),floorplan place)

check-final-$(1): $(PNR_BUILD)/$(1)/final.odb
	$(call check_stages,$(1),final)

# the GDS streams the routed DEF with the cells' layouts, and the lanes' at the top
$(PNR_BUILD)/$(1)/final/$(1).gds: $(PNR_BUILD)/$(1)/final.odb flow/common/stream_gds.py $(if $(VIEWS_$(1)),$(LANE_VIEWS)/mlse_lane.lef $(LANE_GDS))
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(PNR_BUILD)/$(1)/final/$(1).def --top $(1) --out $$@ \
	  $(if $(VIEWS_$(1)),--lef $(LANE_VIEWS)/mlse_lane.lef --gds $(LANE_GDS)) > $(PNR_BUILD)/$(1)/stream.log 2>&1 \
	  || { tail -n 20 $(PNR_BUILD)/$(1)/stream.log; exit 1; }
	@tail -n 3 $(PNR_BUILD)/$(1)/stream.log
endef

$(foreach level,$(LEVELS),$(eval $(call level_pnr,$(level))))

# Lane views for the top, each corner in a session of its own. The rules
# stand only where the views belong to this build, so that a top built
# elsewhere takes the given views as they are.
LANE_VIEW_STAGE ?= final

ifeq ($(LANE_VIEWS),$(PNR_BUILD)/mlse_lane/views)
$(PNR_BUILD)/mlse_lane/views.sha256: $(PNR_BUILD)/mlse_lane/$(LANE_VIEW_STAGE).odb tools_always
	$(call stamp,$@,$(ROUTER_VERSION); echo $(LANE_VIEW_STAGE); sha256sum $< $(SDC_FILES_mlse_lane) flow/common/libraries.tcl flow/mlse_lane/views.tcl)

$(LANE_VIEWS)/mlse_lane.lef: $(PNR_BUILD)/mlse_lane/views.sha256
	VIEW=lef STAGE=$(LANE_VIEW_STAGE) OUT=$(PNR_BUILD)/mlse_lane $(ENV_mlse_lane) \
	  $(call run_router,flow/mlse_lane/views.tcl,$(PNR_BUILD)/mlse_lane/views_lef.log)

$(LANE_VIEWS)/mlse_lane_%.lib: $(PNR_BUILD)/mlse_lane/views.sha256
	VIEW=$(subst ss,slow,$(subst tt,typ,$(subst ff,fast,$*))) STAGE=$(LANE_VIEW_STAGE) OUT=$(PNR_BUILD)/mlse_lane $(ENV_mlse_lane) \
	  $(call run_router,flow/mlse_lane/views.tcl,$(PNR_BUILD)/mlse_lane/views_$*.log)

$(LANE_VIEWS)/mlse_lane.v: $(PNR_BUILD)/mlse_lane/final.odb
	@mkdir -p $(LANE_VIEWS)
	cp $(PNR_BUILD)/mlse_lane/final/mlse_lane.v $@
endif

# the lane from synthesis to GDS and views, with its placement targets
lane: synth-mlse_lane $(LANE_GDS) views $(LANE_VIEWS)/mlse_lane.v check-final-mlse_lane
top: $(PNR_BUILD)/mlse_top/final/mlse_top.gds check-final-mlse_top
views: $(LANE_VIEW_FILES)
check: check-mlse_lane check-mlse_top
pictures: $(foreach level,$(LEVELS),$(PNR_BUILD)/$(level)/floorplan.png $(PNR_BUILD)/$(level)/place.png)

# The routed lane's picture for the run records shows M4 to M6 alone,
# since the lower layers cover the cells and swell the file.
runs/pictures/lane-%.png: $(PNR_BUILD)/mlse_lane/%.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ PICTURE_HIDE="Layers/M1 Layers/M2 Layers/M3" PICTURE_WIDTH=400 \
	  $(OPENROAD) -exit -no_splash -no_init flow/common/picture.tcl > $(PNR_BUILD)/mlse_lane/picture.log 2>&1 \
	  || { tail -n 20 $(PNR_BUILD)/mlse_lane/picture.log; exit 1; }

# the routed top's picture, with the lanes' abstracts
runs/pictures/top-%.png: $(PNR_BUILD)/mlse_top/%.def flow/common/picture.tcl $(LANE_VIEWS)/mlse_lane.lef
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ LANE_VIEWS=$(LANE_VIEWS) PICTURE_WIDTH=640 \
	  $(OPENROAD) -exit -no_splash -no_init flow/common/picture.tcl > $(PNR_BUILD)/mlse_top/picture.log 2>&1 \
	  || { tail -n 20 $(PNR_BUILD)/mlse_top/picture.log; exit 1; }

# each mode's constraints as written, on the placed level: no unconstrained
# endpoint, no empty query, legal macros, every supply pin connected
MODES_mlse_lane := func shift
MODES_mlse_top := func50 func25 shift

define level_constraints
.PHONY: constraints-$(1)
constraints-$(1): $(PNR_BUILD)/$(1)/place.odb $(VIEWS_$(1))
	@status=0; for mode in $(MODES_$(1)); do \
	  STAGE=place OUT=$(PNR_BUILD)/$(1) SDC=constraints/$(1).$$$$mode.sdc $(if $(VIEWS_$(1)),LANE_VIEWS=$(LANE_VIEWS)) \
	    $(ROUTER_CHECK) flow/common/constraint_check.tcl > $(PNR_BUILD)/$(1)/constraints_$$$$mode.log 2>&1 || status=1; \
	  echo "mode $$$$mode:"; grep -E '^(pass|FAIL|matches nothing|unconstrained|illegal|overlapping|unconnected)' $(PNR_BUILD)/$(1)/constraints_$$$$mode.log \
	    || tail -n 5 $(PNR_BUILD)/$(1)/constraints_$$$$mode.log; \
	done; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call level_constraints,$(level))))

# the sign-off command's checks that continuous integration runs
SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: ci function-mlse_lane function-mlse_top early-mlse_lane early-mlse_top bench
# an explicit rule for each level, since make searches no pattern for a phony target
# The parts of ci run side by side (make -j), each at a fixed core count: the
# top's mutants take about 11 GB a core, so that check gets two.
CI_JOBS_mlse_lane := 4
CI_JOBS_mlse_top := 2
$(foreach level,$(LEVELS),$(eval function-$(level): ; $$(SIGNOFF) run signoff/$(level).toml -j $(CI_JOBS_$(level)) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$(level).function))

early-mlse_lane: $(PNR_BUILD)/mlse_lane/place.def
	$(SIGNOFF) run signoff/mlse_lane.toml -j 2 --early $(PNR_BUILD)/mlse_lane/place.def --out $(CI_OUT)/mlse_lane.early

early-mlse_top: build/mlse_top/synth/mlse_top.v
	$(SIGNOFF) run signoff/mlse_top.toml -j 2 --early build/mlse_top/synth/mlse_top.v --out $(CI_OUT)/mlse_top.early

ci: function-mlse_lane function-mlse_top random-start place-mlse_lane check-mlse_lane constraints-mlse_lane equiv-mlse_lane early-mlse_lane early-mlse_top upf-check-synth

.PHONY: upf-check-synth
upf-check-synth: build/mlse_top/synth/mlse_top.v
	$(MAKE) --no-print-directory upf-check UPF_NETLIST=$<

bench:
	tests/bench.sh

# Legal maps in the reference model: 300 random and 300 stress maps a mode
# and the map cases, none of which may lose a window with either merge.
# About a minute.
.PHONY: map-condition
map-condition:
	MAP_CONDITION_BUILD=build/map_condition tests/map_condition.sh

# Miters of the top's surviving mutants against the design without them,
# from the mutant folder of the top's whole run, with the list of proofs of
# that draw (proofs-01; release 1.1's list is
# checks/mutant_proofs/release-1.1/proofs.txt, proofs-03). It fails until
# every listed survivor is proved and every listed caught mutant shows a
# difference. Each proof takes up to 5 GB.
MUTANT_FOLDER ?= build/signoff/mlse_top/mutants
MUTANT_PROOFS ?= checks/mutant_proofs/proofs.txt
.PHONY: mutant-proofs
mutant-proofs:
	checks/mutant_proofs/run.sh $(MUTANT_FOLDER) 1 $(MUTANT_PROOFS)

# the lane resources in the reference model (maps-03, maps-08), about 6 minutes
.PHONY: study
study:
	STUDY_BUILD=build/study STUDY_JOBS=3 tests/study.sh

# the reset and crossing runs from a random initial state, five seeds
.PHONY: random-start
random-start:
	BENCH_BUILD=build/random_start BENCH_JOBS=2 tests/random_start.sh

# The whole sign-off of each level, every mode, the lane first, since the
# top's run reads the lane's verdict from build/signoff.
.PHONY: signoff signoff-mlse_lane signoff-mlse_top project-scripts
# The top's run holds about 17 GB, and its synthesis sessions up to 16 GB
# each. With 28 slots a lane it was stopped for want of memory twice at four
# cores, the second time with only small runs beside it, when its mutant
# bench builds, gate-level runs and timing came together (47 GB), so it
# takes three.
# SIGNOFF_FLAGS=--release makes both release runs, and
# SIGNOFF_FLAGS_mlse_lane=--release the lane's alone.
SIGNOFF_JOBS_mlse_lane ?= 8
SIGNOFF_JOBS_mlse_top ?= 3
SIGNOFF_FLAGS ?=
SIGNOFF_FLAGS_mlse_lane ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_mlse_top ?= $(SIGNOFF_FLAGS)
# a release run compares its figures with the record, so it writes none
SIGNOFF_WHOLE = $(SIGNOFF) run $(if $(findstring --release,$(1)),,--record) $(1)

signoff-mlse_lane: lane
	$(call SIGNOFF_WHOLE,$(SIGNOFF_FLAGS_mlse_lane)) -j $(SIGNOFF_JOBS_mlse_lane) signoff/mlse_lane.toml --out build/signoff/mlse_lane

signoff-mlse_top: top signoff-mlse_lane
	$(call SIGNOFF_WHOLE,$(SIGNOFF_FLAGS_mlse_top)) -j $(SIGNOFF_JOBS_mlse_top) signoff/mlse_top.toml --out build/signoff/mlse_top

# the project's own scripts, on the signed-off netlists and parasitics
PROJECT_SCRIPTS := check-final-mlse_lane check-final-mlse_top scan-shift-mlse_lane scan-shift-mlse_top \
  xprop xprop25 lms-latency flat-timing slvt-share idle-power ir-maps upf-check

project-scripts: signoff-mlse_top
	@status=0; for target in $(PROJECT_SCRIPTS); do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; status=1; }; \
	done; exit $$status

signoff: signoff-mlse_lane signoff-mlse_top project-scripts

# The bump feed points of the top's sign-off configuration, written from the
# final DEF. The block is committed, so this runs by hand after a floorplan
# or grid change.
.PHONY: power-sources
power-sources: $(PNR_BUILD)/mlse_top/final.odb
	$(PYTHON_EXE) flow/mlse_top/bumps.py --def $(PNR_BUILD)/mlse_top/final/mlse_top.def --config signoff/mlse_top.toml \
	  --lef $(LANE_VIEWS)/mlse_lane.lef

# hand-off views: GDS, LEF, Liberty, netlists, parasitics, constraints, UPF,
# drop maps, timing and power
include flow/handoff.mk

# power of the placed lane, from lane 0's activity in the workload run
include tools/power.mk

POWER_BUILD := $(PNR_BUILD)/work_power
POWER_SCOPE := mlse_top_tb.dut.u_lane_0
POWER_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_FILES := $(POWER_KIT)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(POWER_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  tb/fakeram_256x64.sv $(sort $(wildcard rtl/*.sv)) tb/mlse_top_if.sv tb/mlse_model_pkg.sv tb/mlse_tb_pkg.sv tb/mlse_top_tb.sv

# The activity is counted from the workload's frame sync, which follows the
# 50G start sequence, to the last word of its last burst.
define POWER_WINDOW
module lane_power_window;
  always @(posedge mlse_top_tb.clk) begin
    if (mlse_top_tb.bus.mac_frame_sync)
      $$display("WINDOW frame %0t", $$realtime);
    if (mlse_top_tb.bus.mac_dec_valid && mlse_top_tb.bus.mac_dec_last)
      $$display("WINDOW last %0t", $$realtime);
  end
endmodule
endef

$(POWER_BUILD):
	mkdir -p $@

# The bench's result is shown but not required, since the activity is the
# workload's whether or not every check passes.
$(POWER_BUILD)/lane_0.saif: $(POWER_FILES) | $(POWER_BUILD)
	@rm -f $@
	$(file >$(POWER_BUILD)/lane_power_window.sv,$(POWER_WINDOW))
	printf '%s\n' $(POWER_FILES) $(POWER_BUILD)/lane_power_window.sv > $(POWER_BUILD)/files.f
	$(call simulate_run,$(POWER_BUILD)/files.f,mlse_top_tb lane_power_window,+test=workload) > $(POWER_BUILD)/window.log 2>&1 || true
	@grep -E '^(BENCH|FIGURE)' $(POWER_BUILD)/window.log || true
	@start=$$(awk '$$1 == "WINDOW" && $$2 == "frame" { print $$3; exit }' $(POWER_BUILD)/window.log); \
	end=$$(awk '$$1 == "WINDOW" && $$2 == "last" { time = $$3 } END { print time }' $(POWER_BUILD)/window.log); \
	if [ -z "$$start" ] || [ -z "$$end" ]; then tail -n 20 $(POWER_BUILD)/window.log; echo "no traffic window in the workload run"; exit 1; fi; \
	echo "activity window: $$start to $$end ps"; \
	$(call simulate_activity,$(POWER_BUILD)/files.f,mlse_top_tb lane_power_window,+test=workload,$@,$(POWER_SCOPE),$$start,$$end) \
	  > $(POWER_BUILD)/activity.log 2>&1 || true; \
	test -s $@ || { tail -n 20 $(POWER_BUILD)/activity.log; exit 1; }

.PHONY: lane-power
lane-power: $(POWER_BUILD)/lane_0.saif $(PNR_BUILD)/mlse_lane/place.odb
	DATABASE=$(PNR_BUILD)/mlse_lane/place.odb OUT=$(POWER_BUILD) ACTIVITY=$< ACTIVITY_SCOPE=$(POWER_SCOPE) $(ENV_mlse_lane) \
	  $(call run_router,flow/common/lane_power.tcl,$(POWER_BUILD)/lane_power.log)
	@grep -E '^(activity|registers|not matched|clock gates|macro|annotated|power at|drop on)' $(POWER_BUILD)/lane_power.log

include checks/checks.mk
