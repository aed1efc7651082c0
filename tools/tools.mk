GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
SIMULATE ?= $(POPPY) sim
TOOL_THREADS ?= 3

# design files of a level, from its design description, else every RTL file
level_json = $(if $(filter mlse_top,$(1)),design.json,designs/$(1).json)
level_files = $(or $(shell test -f $(call level_json,$(1)) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call level_json,$(1))),$(sort $(wildcard rtl/*.sv)))

# synthesis, in the main mode of each level
SYNTH_SDC_mlse_lane := constraints/mlse_lane.func.sdc
SYNTH_SDC_mlse_top := constraints/mlse_top.func50.sdc
SYNTH_OPTIONS_mlse_top := -blackbox mlse_lane

# equivalence of the placed netlist with scan, against the RTL
EQUIV_NETLIST_mlse_lane ?= build/mlse_lane/place.v
EQUIV_NETLIST_mlse_top ?= build/mlse_top/place.v
EQUIV_CLOCKS_mlse_lane := clk
EQUIV_CLOCKS_mlse_top := clk hclk
EQUIV_RESETS_mlse_top := rst_n hresetn
EQUIV_REF_OPTIONS_mlse_top := --blackbox mlse_lane

# A stamp holds the hash of a step's inputs and is rewritten only when that changes,
# so a step reruns on new content and never on new dates alone.
define stamp
@mkdir -p $(dir $(1))
@{ $(2); } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define level_rules
build/$(1)/synth/inputs.sha256: tools_always
	$$(call stamp,$$@,$(GATESYN) --version 2>/dev/null; echo $(SYNTH_SDC_$(1)) $(SYNTH_OPTIONS_$(1)); sha256sum $(call level_files,$(1)) $(SYNTH_SDC_$(1)) constraints/$(1).common.sdc tools/synth.tcl tools/libraries.tcl)

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha256
	printf '%s\n' $(call level_files,$(1)) > build/$(1)/synth/files.f
	SYNTH_THREADS=$(TOOL_THREADS) $(GATESYN) tools/synth.tcl $(1) build/$(1)/synth build/$(1)/synth/files.f \
	  $(SYNTH_SDC_$(1)) $(SYNTH_OPTIONS_$(1)) > build/$(1)/synth/synth.log 2>&1 || { tail -n 20 build/$(1)/synth/synth.log; exit 1; }
	@grep -h 'FLOW-040' build/$(1)/synth/synth.log
	@cat build/$(1)/synth/counts.txt

build/$(1)/equiv/inputs.sha256: build/$(1)/synth/$(1).v $(EQUIV_NETLIST_$(1)) tools_always
	$$(call stamp,$$@,$(EQCHECK) --version 2>/dev/null; sha256sum $(EQUIV_NETLIST_$(1)) build/$(1)/synth/inputs.sha256 tools/equiv.tcl tools/libraries.tcl)

build/$(1)/equiv/passed: build/$(1)/equiv/inputs.sha256
	@rm -f $$@
	GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" tclsh tools/equiv.tcl $(1) $(EQUIV_NETLIST_$(1)) build/$(1)/synth build/$(1)/equiv \
	  "$(EQUIV_CLOCKS_$(1))" "$(EQUIV_RESETS_$(1))" $(EQUIV_REF_OPTIONS_$(1))
	@touch $$@

.PHONY: synth-$(1) equiv-$(1)
synth-$(1): build/$(1)/synth/$(1).v
equiv-$(1): build/$(1)/equiv/passed
endef

$(foreach level,mlse_lane mlse_top,$(eval $(call level_rules,$(level))))

.PHONY: tools_always
tools_always:
