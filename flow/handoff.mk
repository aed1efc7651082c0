# Hand-off views of both levels, from their final databases. The inputs
# can be taken from another build by setting the four folders below.
HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)/work
HANDOFF_LANE ?= $(PNR_BUILD)/mlse_lane
HANDOFF_TOP ?= $(PNR_BUILD)/mlse_top
HANDOFF_LANE_VIEWS ?= $(LANE_VIEWS)
SIGNOFF_OUT ?= build/signoff
STA ?= sta
HANDOFF_STA = $(STA) -no_splash -exit

HANDOFF_TAGS := ss tt ff
corner_of = $(subst ss,slow,$(subst tt,typ,$(subst ff,fast,$(1))))
HANDOFF_DATABASE_mlse_lane = $(HANDOFF_LANE)/final.odb
HANDOFF_DATABASE_mlse_top = $(HANDOFF_TOP)/final.odb
HANDOFF_ENV_mlse_lane :=
HANDOFF_ENV_mlse_top = LANE_VIEWS=$(HANDOFF_LANE_VIEWS)
HANDOFF_STA_ENV_mlse_lane :=
HANDOFF_STA_ENV_mlse_top = LANE_LIBERTY=$(HANDOFF_LANE_VIEWS)/mlse_lane_CORNER.lib
HANDOFF_LANE_LIB_FILES := $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_LANE_VIEWS)/mlse_lane_$(tag).lib)
HANDOFF_INPUTS_mlse_lane :=
HANDOFF_INPUTS_mlse_top = $(HANDOFF_LANE_VIEWS)/mlse_lane.lef $(HANDOFF_LANE_LIB_FILES)

HANDOFF_SDC_FILES := $(foreach level,$(LEVELS),$(foreach mode,$(MODES_$(level)),$(HANDOFF)/sdc/$(level).$(mode).sdc))
HANDOFF_FILES := $(foreach level,$(LEVELS),$(HANDOFF)/gds/$(level).gds $(HANDOFF)/lef/$(level).lef \
    $(HANDOFF)/netlist/$(level).v $(HANDOFF)/netlist/$(level).pg.v \
    $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF)/lib/$(level)_$(tag).lib $(HANDOFF)/spef/$(level)_$(tag).spef)) \
  $(HANDOFF_SDC_FILES) $(HANDOFF)/sdc/readback.txt $(HANDOFF)/upf/mlse_top.upf \
  $(HANDOFF)/timing/summary.txt $(HANDOFF)/power/summary.txt $(HANDOFF)/ir/summary.txt

.PHONY: handoff handoff-views handoff-timing handoff-power handoff-ir
handoff: lane top handoff-views
	@find $(HANDOFF) -path $(HANDOFF_WORK) -prune -o -type f -print | sort

handoff-views: $(HANDOFF_FILES)
handoff-timing: $(HANDOFF)/timing/summary.txt
handoff-power: $(HANDOFF)/power/summary.txt
handoff-ir: $(HANDOFF)/ir/summary.txt

# layout, abstracts and power intent
$(HANDOFF)/gds/mlse_lane.gds: $(HANDOFF_LANE)/final/mlse_lane.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/gds/mlse_top.gds: $(HANDOFF_TOP)/final/mlse_top.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lef/mlse_lane.lef: $(HANDOFF_LANE_VIEWS)/mlse_lane.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lef/mlse_top.lef: $(HANDOFF_DATABASE_mlse_top) flow/handoff/views.tcl flow/common/libraries.tcl $(HANDOFF_INPUTS_mlse_top)
	@mkdir -p $(HANDOFF_WORK)
	VIEW=lef LEVEL=mlse_top OUT=$(@D) DATABASE=$< $(HANDOFF_ENV_mlse_top) \
	  $(call run_router,flow/handoff/views.tcl,$(HANDOFF_WORK)/mlse_top_lef.log)

$(HANDOFF)/upf/mlse_top.upf: constraints/mlse_top.upf
	@mkdir -p $(@D)
	cp $< $@

# Netlists with and without supply pins, and the parasitics of every
# corner, which the platform's single set of extraction rules makes equal.
define handoff_level
$(HANDOFF)/netlist/$(1).v $(HANDOFF)/netlist/$(1).pg.v &: $(HANDOFF_DATABASE_$(1)) flow/handoff/views.tcl flow/common/libraries.tcl $(HANDOFF_INPUTS_$(1))
	@mkdir -p $(HANDOFF_WORK)
	VIEW=netlist LEVEL=$(1) OUT=$(HANDOFF)/netlist DATABASE=$(HANDOFF_DATABASE_$(1)) $(HANDOFF_ENV_$(1)) \
	  $$(call run_router,flow/handoff/views.tcl,$(HANDOFF_WORK)/$(1)_netlist.log)

# ports whose arcs pass through an SRAM, from the slow corner
$(HANDOFF_WORK)/$(1).estimates: $(HANDOFF)/netlist/$(1).v flow/handoff/sram_arcs.tcl $(if $(filter mlse_top,$(1)),$(HANDOFF_WORK)/mlse_lane.estimates $(HANDOFF_LANE_VIEWS)/mlse_lane_ss.lib)
	LEVEL=$(1) NETLIST=$$< RESULT=$$@.part \
	  $(if $(filter mlse_top,$(1)),LANE_LIBERTY=$(HANDOFF_LANE_VIEWS)/mlse_lane_ss.lib LANE_ESTIMATES=$(HANDOFF_WORK)/mlse_lane.estimates) \
	  $(HANDOFF_STA) flow/handoff/sram_arcs.tcl > $(HANDOFF_WORK)/$(1)_estimates.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1)_estimates.log; exit 1; }
	@grep '^ports with arcs' $(HANDOFF_WORK)/$(1)_estimates.log
	@mv $$@.part $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# The lane's parasitics and Liberty are those that the top was built with.
$(foreach tag,$(HANDOFF_TAGS),$(eval $(HANDOFF)/spef/mlse_lane_$(tag).spef: $(HANDOFF_LANE)/views_$(call corner_of,$(tag)).spef ; @mkdir -p $$(@D) && cp $$< $$@))

$(HANDOFF)/spef/mlse_top_%.spef: $(HANDOFF_DATABASE_mlse_top) flow/handoff/views.tcl flow/common/libraries.tcl $(HANDOFF_INPUTS_mlse_top)
	@mkdir -p $(HANDOFF_WORK)
	VIEW=parasitics CORNER=$(call corner_of,$*) LEVEL=mlse_top OUT=$(@D) DATABASE=$< $(HANDOFF_ENV_mlse_top) \
	  $(call run_router,flow/handoff/views.tcl,$(HANDOFF_WORK)/mlse_top_spef_$*.log)

$(HANDOFF)/lib/mlse_lane_%.lib: $(HANDOFF_LANE_VIEWS)/mlse_lane_%.lib $(HANDOFF_WORK)/mlse_lane.estimates flow/handoff/estimates.tcl
	@mkdir -p $(@D)
	$(TCLSH) flow/handoff/estimates.tcl $(HANDOFF_WORK)/mlse_lane.estimates $< $@

# The top's Liberty is timed from its func50 constraints without drivers.
$(HANDOFF_WORK)/mlse_top_%.lib: $(HANDOFF_DATABASE_mlse_top) $(HANDOFF)/spef/mlse_top_%.spef $(HANDOFF_WORK)/sdc/mlse_top.func50.undriven.sdc \
    flow/handoff/views.tcl flow/common/libraries.tcl $(HANDOFF_INPUTS_mlse_top)
	VIEW=liberty CORNER=$(call corner_of,$*) LEVEL=mlse_top OUT=$(@D) DATABASE=$< SPEF=$(HANDOFF)/spef/mlse_top_$*.spef \
	  SDC=$(HANDOFF_WORK)/sdc/mlse_top.func50.undriven.sdc $(HANDOFF_ENV_mlse_top) \
	  $(call run_router,flow/handoff/views.tcl,$(HANDOFF_WORK)/mlse_top_lib_$*.log)

$(HANDOFF)/lib/mlse_top_%.lib: $(HANDOFF_WORK)/mlse_top_%.lib $(HANDOFF_WORK)/mlse_top.estimates flow/handoff/estimates.tcl
	@mkdir -p $(@D)
	$(TCLSH) flow/handoff/estimates.tcl $(HANDOFF_WORK)/mlse_top.estimates $< $@

# Each mode's constraints, resolved on the final netlist and read back in
# a session of their own. The worst slack of each clock at both corners
# must equal that of the source constraints.
define handoff_sdc
$(HANDOFF)/sdc/$(1).$(2).sdc $(HANDOFF_WORK)/sdc/$(1).$(2).undriven.sdc $(HANDOFF_WORK)/sdc/$(1).$(2).source &: \
    constraints/$(1).$(2).sdc constraints/$(1).common.sdc $(HANDOFF)/netlist/$(1).v $(HANDOFF)/spef/$(1)_ss.spef \
    flow/handoff/sdc.tcl flow/handoff/design.tcl $(HANDOFF_INPUTS_$(1))
	@mkdir -p $(HANDOFF)/sdc $(HANDOFF_WORK)/sdc
	LEVEL=$(1) NETLIST=$(HANDOFF)/netlist/$(1).v SPEF=$(HANDOFF)/spef/$(1)_ss.spef SDC=constraints/$(1).$(2).sdc $(HANDOFF_STA_ENV_$(1)) \
	  RESULT=$(HANDOFF)/sdc/$(1).$(2).sdc UNDRIVEN=$(HANDOFF_WORK)/sdc/$(1).$(2).undriven.sdc SLACKS=$(HANDOFF_WORK)/sdc/$(1).$(2).source \
	  $(HANDOFF_STA) flow/handoff/sdc.tcl > $(HANDOFF_WORK)/sdc/$(1).$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/sdc/$(1).$(2).log; exit 1; }
	@grep -E '^(wrote|FAIL)' $(HANDOFF_WORK)/sdc/$(1).$(2).log

$(HANDOFF_WORK)/sdc/$(1).$(2).readback: $(HANDOFF)/sdc/$(1).$(2).sdc $(HANDOFF_WORK)/sdc/$(1).$(2).source flow/handoff/sdc_check.tcl
	LEVEL=$(1) NETLIST=$(HANDOFF)/netlist/$(1).v SPEF=$(HANDOFF)/spef/$(1)_ss.spef SDC=$$< $(HANDOFF_STA_ENV_$(1)) \
	  RESULT=$(HANDOFF_WORK)/sdc/$(1).$(2).written $(HANDOFF_STA) flow/handoff/sdc_check.tcl > $(HANDOFF_WORK)/sdc/$(1).$(2).readback.log 2>&1 \
	  || { grep FAIL $(HANDOFF_WORK)/sdc/$(1).$(2).readback.log || tail -n 20 $(HANDOFF_WORK)/sdc/$(1).$(2).readback.log; exit 1; }
	$$(TCLSH) flow/handoff/sdc_compare.tcl $(1).$(2) $(HANDOFF_WORK)/sdc/$(1).$(2).source $(HANDOFF_WORK)/sdc/$(1).$(2).written > $$@.part \
	  || { cat $$@.part; exit 1; }
	@mv $$@.part $$@
endef

$(foreach level,$(LEVELS),$(foreach mode,$(MODES_$(level)),$(eval $(call handoff_sdc,$(level),$(mode)))))

HANDOFF_READBACK := $(foreach level,$(LEVELS),$(foreach mode,$(MODES_$(level)),$(HANDOFF_WORK)/sdc/$(level).$(mode).readback))

$(HANDOFF)/sdc/readback.txt: $(HANDOFF_READBACK)
	cat $^ > $@

# Timing of every mode: the lane alone, the top with the lanes' views, and
# flat. Setup is taken at SS and hold at FF; the sessions run one at a time.
HANDOFF_TIMING := $(HANDOFF)/timing
HANDOFF_TIMING_RUNS := $(foreach mode,$(MODES_mlse_lane),lane_$(mode)) \
  $(foreach mode,$(MODES_mlse_top),views_$(mode) flat_$(mode))
HANDOFF_NETLISTS := $(HANDOFF)/netlist/mlse_lane.v $(HANDOFF)/netlist/mlse_top.v
HANDOFF_SPEFS := $(foreach level,$(LEVELS),$(foreach tag,$(HANDOFF_TAGS),$(HANDOFF)/spef/$(level)_$(tag).spef))

$(HANDOFF)/timing/summary.txt: $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) $(HANDOFF_INPUTS_mlse_top) flow/handoff/timing.tcl flow/handoff/timing_summary.tcl \
    checks/flat_timing.tcl checks/timing_table.tcl checks/common.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(HANDOFF_TIMING)
	@rm -f $(HANDOFF_TIMING)/*.slacks
	@for run in $(HANDOFF_TIMING_RUNS); do for corner in slow fast; do \
	  style=$${run%%_*}; mode=$${run#*_}; tag=$$(echo $$corner | sed 's/slow/ss/; s/fast/ff/'); name=$${run}_$$corner; \
	  level=mlse_top; [ $$style = lane ] && level=mlse_lane; \
	  STYLE=$$style LEVEL=$$level MODE=$$mode CORNER=$$corner TOP=mlse_top LANE=mlse_lane THREADS=$(CHECK_THREADS) \
	    TOP_NETLIST=$(HANDOFF)/netlist/mlse_top.v LANE_NETLIST=$(HANDOFF)/netlist/mlse_lane.v LANE_VIEWS=$(HANDOFF_LANE_VIEWS) \
	    TOP_SPEF=$(HANDOFF)/spef/mlse_top_$$tag.spef LANE_SPEF=$(HANDOFF)/spef/mlse_lane_$$tag.spef CLOCK_TREE=1 \
	    SDC=constraints/$$level.$$mode.sdc RESULT=$(HANDOFF_TIMING)/$$name.txt REPORT=$(HANDOFF_TIMING)/$$name.paths \
	    SLACKS=$(HANDOFF_TIMING)/$$name.slacks \
	    $(call run_router,flow/handoff/timing.tcl,$(HANDOFF_TIMING)/$$name.log); \
	  grep -E '^(flat timing|setup|hold):' $(HANDOFF_TIMING)/$$name.log || true; \
	done; done
	$(TCLSH) checks/timing_table.tcl $(HANDOFF_TIMING) "$(MODES_mlse_top)" "slow fast" > $(HANDOFF_TIMING)/flat_against_views.txt \
	  || { cat $(HANDOFF_TIMING)/flat_against_views.txt; exit 1; }
	$(TCLSH) flow/handoff/timing_summary.tcl $(HANDOFF_TIMING) "$(HANDOFF_TIMING_RUNS)" > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@
	@cat $@ $(HANDOFF_TIMING)/flat_against_views.txt

# power at the workload and at idle, by the project's idle power check
$(HANDOFF)/power/summary.txt: $(HANDOFF_NETLISTS) $(HANDOFF)/spef/mlse_top_tt.spef $(HANDOFF)/spef/mlse_lane_tt.spef checks/idle_power.tcl
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory idle-power CHECKS_OUT=$(HANDOFF_WORK)/checks CHECK_POWER_CORNER=typ \
	  CHECK_TOP_NETLIST=$(HANDOFF)/netlist/mlse_top.v CHECK_LANE_NETLIST=$(HANDOFF)/netlist/mlse_lane.v \
	  TOP_SPEF_typ=$(HANDOFF)/spef/mlse_top_tt.spef LANE_SPEF_typ=$(HANDOFF)/spef/mlse_lane_tt.spef > $(HANDOFF_WORK)/power.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/power.log; exit 1; }
	cp $(HANDOFF_WORK)/checks/idle_power/workload.txt $(HANDOFF_WORK)/checks/idle_power/idle.txt $(@D)/
	grep -E '^(power of|run |workload |idle |pass|FAIL)' $(HANDOFF_WORK)/power.log > $@

# Drop maps of every rail at the workload, from the whole sign-off run of
# each level, and at 1.25 times the peak, scaled from it. A level without
# such a run gets one first, the lane before the top.
HANDOFF_IR := $(HANDOFF)/ir

$(SIGNOFF_OUT)/mlse_lane/ir/VDD.voltage.csv:
	$(MAKE) --no-print-directory signoff-mlse_lane

$(SIGNOFF_OUT)/mlse_top/ir/VDD.voltage.csv: | $(SIGNOFF_OUT)/mlse_lane/ir/VDD.voltage.csv
	$(MAKE) --no-print-directory top
	$(SIGNOFF_WHOLE) -j $(SIGNOFF_JOBS_mlse_top) signoff/mlse_top.toml --out $(SIGNOFF_OUT)/mlse_top

$(HANDOFF_IR)/summary.txt: $(foreach level,$(LEVELS),$(SIGNOFF_OUT)/$(level)/ir/VDD.voltage.csv) checks/ir_maps.py flow/handoff/ir_peak.py
	@mkdir -p $(HANDOFF_IR)
	$(MAKE) --no-print-directory ir-maps IR_RUN_mlse_lane=$(SIGNOFF_OUT)/mlse_lane/ir IR_RUN_mlse_top=$(SIGNOFF_OUT)/mlse_top/ir \
	  IR_OUT_mlse_lane=$(HANDOFF_IR)/workload/mlse_lane IR_OUT_mlse_top=$(HANDOFF_IR)/workload/mlse_top
	@for level in $(LEVELS); do \
	  case $$level in mlse_lane) nets="$(IR_NETS_mlse_lane)"; inner=;; \
	    *) nets="$(IR_NETS_mlse_top)"; inner="--inner $(HANDOFF_IR)/peak/mlse_lane/summary.txt --peak 1 --whole $(IR_WHOLE_PCT)";; esac; \
	  for net in $$nets; do cp $(SIGNOFF_OUT)/$$level/ir/$${net%%=*}.voltage.csv $(HANDOFF_IR)/workload/$$level/ || exit 1; done; \
	  $(PYTHON_EXE) flow/handoff/ir_peak.py --ir $(SIGNOFF_OUT)/$$level/ir --out $(HANDOFF_IR)/peak/$$level --scale $(IR_PEAK) \
	    --limits signoff/$$level.limits.toml $$(for net in $$nets; do echo --net $$net; done) || exit 1; \
	  $(PYTHON_EXE) checks/ir_maps.py --level $$level --ir $(HANDOFF_IR)/peak/$$level --out $(HANDOFF_IR)/peak/$$level \
	    --supply $(IR_SUPPLY) --limits $(HANDOFF_IR)/peak/$$level/limits.toml $$inner \
	    $$(for net in $$nets; do echo --net $$net; done) || exit 1; \
	done
	{ echo "at the workload"; cat $(HANDOFF_IR)/workload/mlse_lane/summary.txt $(HANDOFF_IR)/workload/mlse_top/summary.txt; \
	  echo; echo "at $(IR_PEAK) times the peak"; cat $(HANDOFF_IR)/peak/mlse_lane/summary.txt $(HANDOFF_IR)/peak/mlse_top/summary.txt; } > $@
