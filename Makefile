# equivalence is proved on the placed netlist, with its scan chains
EQUIV_NETLIST_mlse_lane = build/mlse_lane/place.v
EQUIV_NETLIST_mlse_top = build/mlse_top/place.v

include tools/tools.mk
include tools/pnr.mk

OPENROAD ?= openroad
PNR_BUILD ?= build
LEVELS := mlse_lane mlse_top
STAGES := floorplan place

.PHONY: all lane top views check pictures
all: check pictures

# inputs of each level
NETLIST_mlse_lane ?= build/mlse_lane/synth/mlse_lane.v
NETLIST_mlse_top ?= build/mlse_top/synth/mlse_top.v
SDC_mlse_lane := constraints/mlse_lane.func.sdc
SDC_mlse_top := constraints/mlse_top.func50.sdc
SDC_FILES_mlse_lane := constraints/mlse_lane.func.sdc constraints/mlse_lane.common.sdc
SDC_FILES_mlse_top := constraints/mlse_top.func50.sdc constraints/mlse_top.common.sdc
LANE_VIEWS := $(PNR_BUILD)/mlse_lane/views
LANE_VIEW_FILES := $(LANE_VIEWS)/mlse_lane.lef $(foreach corner,ss tt ff,$(LANE_VIEWS)/mlse_lane_$(corner).lib)
VIEWS_mlse_lane :=
VIEWS_mlse_top := $(LANE_VIEW_FILES)
ENV_mlse_lane := SDC=$(SDC_mlse_lane)
ENV_mlse_top := SDC=$(SDC_mlse_top) LANE_VIEWS=$(LANE_VIEWS)

FLOORPLAN_SCRIPTS := flow/common/libraries.tcl flow/common/timing.tcl flow/common/netlist_trace.tcl
PLACE_SCRIPTS := $(FLOORPLAN_SCRIPTS) flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/common/place_report.tcl

# Each stage reruns when the hash of its inputs changes, and a stage that
# writes the same database again leaves the later ones alone.
define level_pnr
$(PNR_BUILD)/$(1)/floorplan.sha256: $(NETLIST_$(1)) $(VIEWS_$(1)) tools_always
	$$(call stamp,$$@,$(ROUTER_VERSION); sha256sum $(NETLIST_$(1)) $(VIEWS_$(1)) $(SDC_FILES_$(1)) $(FLOORPLAN_SCRIPTS) flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl)

$(PNR_BUILD)/$(1)/floorplan.odb: $(PNR_BUILD)/$(1)/floorplan.sha256
	NETLIST=$(NETLIST_$(1)) OUT=$(PNR_BUILD)/$(1) $(ENV_$(1)) $$(call run_router,flow/$(1)/floorplan.tcl,$(PNR_BUILD)/$(1)/floorplan.log)

$(PNR_BUILD)/$(1)/place.sha256: $(PNR_BUILD)/$(1)/floorplan.odb tools_always
	$$(call stamp,$$@,$(ROUTER_VERSION); sha256sum $(PNR_BUILD)/$(1)/floorplan.odb $(VIEWS_$(1)) $(SDC_FILES_$(1)) $(PLACE_SCRIPTS) flow/$(1)/settings.tcl flow/$(1)/place.tcl)

$(PNR_BUILD)/$(1)/place.odb: $(PNR_BUILD)/$(1)/place.sha256
	OUT=$(PNR_BUILD)/$(1) $(ENV_$(1)) $$(call run_router,flow/$(1)/place.tcl,$(PNR_BUILD)/$(1)/place.log)
	@sed -n '/^Design area/,/^tns/p' $(PNR_BUILD)/$(1)/place.rpt

$(PNR_BUILD)/$(1)/floorplan.def: $(PNR_BUILD)/$(1)/floorplan.odb
$(PNR_BUILD)/$(1)/place.def $(PNR_BUILD)/$(1)/place.v: $(PNR_BUILD)/$(1)/place.odb

$(PNR_BUILD)/$(1)/%.png: $(PNR_BUILD)/$(1)/%.def flow/common/picture.tcl $(if $(VIEWS_$(1)),$(LANE_VIEWS)/mlse_lane.lef)
	QT_QPA_PLATFORM=offscreen DEF=$$< PNG=$$@ $(if $(VIEWS_$(1)),LANE_VIEWS=$(LANE_VIEWS)) \
	  $(OPENROAD) -exit -no_splash -no_init flow/common/picture.tcl > $(PNR_BUILD)/$(1)/picture.log 2>&1 \
	  || { tail -n 20 $(PNR_BUILD)/$(1)/picture.log; exit 1; }

# the floorplan and the placed design are read in sessions of their own
.PHONY: floorplan-$(1) place-$(1) check-$(1)
floorplan-$(1): $(PNR_BUILD)/$(1)/floorplan.odb
place-$(1): $(PNR_BUILD)/$(1)/place.odb
check-$(1): $(PNR_BUILD)/$(1)/place.odb
	@status=0; for stage in $(STAGES); do \
	  STAGE=$$$$stage LEVEL=$(1) OUT=$(PNR_BUILD)/$(1) $(ROUTER_CHECK) flow/check_targets.tcl \
	    > $(PNR_BUILD)/$(1)/check_$$$$stage.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|check)' $(PNR_BUILD)/$(1)/check_$$$$stage.log || tail -n 5 $(PNR_BUILD)/$(1)/check_$$$$stage.log; \
	done; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call level_pnr,$(level))))

# lane views for the top, each corner in a session of its own
$(PNR_BUILD)/mlse_lane/views.sha256: $(PNR_BUILD)/mlse_lane/place.odb tools_always
	$(call stamp,$@,$(ROUTER_VERSION); sha256sum $(PNR_BUILD)/mlse_lane/place.odb $(SDC_FILES_mlse_lane) flow/common/libraries.tcl flow/mlse_lane/views.tcl)

$(LANE_VIEWS)/mlse_lane.lef: $(PNR_BUILD)/mlse_lane/views.sha256
	VIEW=lef OUT=$(PNR_BUILD)/mlse_lane $(ENV_mlse_lane) $(call run_router,flow/mlse_lane/views.tcl,$(PNR_BUILD)/mlse_lane/views_lef.log)

$(LANE_VIEWS)/mlse_lane_%.lib: $(PNR_BUILD)/mlse_lane/views.sha256
	VIEW=$(subst ss,slow,$(subst tt,typ,$(subst ff,fast,$*))) OUT=$(PNR_BUILD)/mlse_lane $(ENV_mlse_lane) \
	  $(call run_router,flow/mlse_lane/views.tcl,$(PNR_BUILD)/mlse_lane/views_$*.log)

lane: place-mlse_lane views
top: place-mlse_top
views: $(LANE_VIEW_FILES)
check: check-mlse_lane check-mlse_top
pictures: $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(PNR_BUILD)/$(level)/$(stage).png))
