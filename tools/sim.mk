# The project's own simulations in poppy: scan shift through every chain of a
# placed netlist, the four-state runs of the top and the LMS loop latency. Each
# target prints one result line and fails unless the run printed PASS and
# poppy exited with 0. POPPY_OFF=link avoids poppy's known fault 1357 at the
# sample buffer, as in power.mk.
SIM_BUILD ?= build/sims
SIM_THREADS ?= 2
SIM_TIMEOUT ?= 1800
SIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(addprefix $(SIM_KIT)/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v empty.v)
SIM_BENCH_FILES := tb/mlse_top_if.sv tb/mlse_model_pkg.sv tb/mlse_tb_pkg.sv

sim_run = env POPPY_OFF=link $(SIMULATE) -f $(1) --top $(2) --timescale-override 1ns/1ps \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3)

# result word, file list, top, options, log; a run past SIM_TIMEOUT seconds fails
sim_check = status=0; timeout $(SIM_TIMEOUT) $(call sim_run,$(2),$(3),$(4)) > $(5) 2>&1 || status=$$?; \
  grep -h '^$(1) \(PASS\|FAIL\)' $(5) | tail -n 1 | grep . || { tail -n 20 $(5); echo "$(1) FAIL: no result in $(5)"; }; \
  test $$status = 0 && grep -q '^$(1) PASS' $(5)

# Scan shift, on the final netlists unless given others (a level's netlist
# first, then those of its partitions). The netlists are not prerequisites,
# so that a scan run never starts the layout that writes them.
SCAN_NETLISTS_mlse_lane ?= build/mlse_lane/final/mlse_lane.v
SCAN_NETLISTS_mlse_top ?= build/mlse_top/final/mlse_top.v $(firstword $(SCAN_NETLISTS_mlse_lane))
SCAN_DEFINES_mlse_lane :=
SCAN_DEFINES_mlse_top := +define+SCAN_TOP

.PHONY: scan-shift-mlse_lane scan-shift-mlse_top xprop xprop25 lms-latency
scan-shift-mlse_lane: SCAN_LEVEL := mlse_lane
scan-shift-mlse_top: SCAN_LEVEL := mlse_top
scan-shift-mlse_lane scan-shift-mlse_top: tests/scan_chains.py tb/mlse_scan_shift_tb.sv tb/mlse_top_if.sv tb/mlse_top_dut.svh
	@mkdir -p $(SIM_BUILD)/scan_$(SCAN_LEVEL)
	@for netlist in $(SCAN_NETLISTS_$(SCAN_LEVEL)); do \
	  test -f $$netlist || { echo "SCAN FAIL $(SCAN_LEVEL): no netlist $$netlist"; exit 1; }; \
	done
	@python3 tests/scan_chains.py $(SCAN_NETLISTS_$(SCAN_LEVEL)) --top $(SCAN_LEVEL) --models $(SIM_KIT) \
	  --plusargs $(SIM_BUILD)/scan_$(SCAN_LEVEL)/chains.f --aliases $(SIM_BUILD)/scan_$(SCAN_LEVEL)/cells.v \
	  --clamps $(SIM_BUILD)/scan_$(SCAN_LEVEL)/scan_clamps.svh > $(SIM_BUILD)/scan_$(SCAN_LEVEL)/chains.log \
	  || { cat $(SIM_BUILD)/scan_$(SCAN_LEVEL)/chains.log; echo "SCAN FAIL $(SCAN_LEVEL): chains broken in the netlist"; exit 1; }
	@printf '%s\n' $(SCAN_DEFINES_$(SCAN_LEVEL)) $(SIM_CELLS) $(SIM_BUILD)/scan_$(SCAN_LEVEL)/cells.v tb/fakeram_256x64.sv \
	  $(SCAN_NETLISTS_$(SCAN_LEVEL)) tb/mlse_top_if.sv tb/mlse_scan_shift_tb.sv +incdir+$(SIM_BUILD)/scan_$(SCAN_LEVEL) \
	  > $(SIM_BUILD)/scan_$(SCAN_LEVEL)/files.f
	@cat $(SIM_BUILD)/scan_$(SCAN_LEVEL)/chains.f >> $(SIM_BUILD)/scan_$(SCAN_LEVEL)/files.f
	@$(call sim_check,SCAN,$(SIM_BUILD)/scan_$(SCAN_LEVEL)/files.f,mlse_scan_shift_tb,-nospecify,$(SIM_BUILD)/scan_$(SCAN_LEVEL)/shift.log)

# four-state runs of the RTL, with the checks of every always-on register
# written from the elaborated design
XPROP_BUILD := $(SIM_BUILD)/xprop
XPROP_RTL = $(call level_files,mlse_top)

$(XPROP_BUILD)/xprop_checks.svh: design.json $(XPROP_RTL) rtl/mlse_lane.sv tests/xprop_registers.py
	@mkdir -p $(XPROP_BUILD)
	python3 tests/xprop_registers.py --design design.json --models $(SIM_KIT) --macro tb/fakeram_256x64.sv \
	  --partition mlse_lane --switched u_lane_4,u_lane_5,u_lane_6,u_lane_7 --work $(XPROP_BUILD)/elaborate --out $@

$(XPROP_BUILD)/files.f: $(XPROP_BUILD)/xprop_checks.svh
	printf '%s\n' $(SIM_CELLS) tb/fakeram_256x64.sv $(XPROP_RTL) $(SIM_BENCH_FILES) tb/mlse_xprop_tb.sv \
	  +incdir+$(XPROP_BUILD) > $@

xprop: $(XPROP_BUILD)/files.f tb/mlse_xprop_tb.sv
	@$(call sim_check,XPROP,$<,mlse_xprop_tb,+test=control,$(XPROP_BUILD)/control.log)

xprop25: $(XPROP_BUILD)/files.f tb/mlse_xprop_tb.sv
	@$(call sim_check,XPROP,$<,mlse_xprop_tb,+test=power_off,$(XPROP_BUILD)/power_off.log)

# LMS loop latency on every detector of the top's RTL
LMS_BUILD := $(SIM_BUILD)/lms

lms-latency: tb/mlse_lms_latency_tb.sv $(XPROP_RTL)
	@mkdir -p $(LMS_BUILD)
	@printf '%s\n' $(SIM_CELLS) tb/fakeram_256x64.sv $(XPROP_RTL) $(SIM_BENCH_FILES) tb/mlse_lms_latency_tb.sv \
	  > $(LMS_BUILD)/files.f
	@$(call sim_check,LMS,$(LMS_BUILD)/files.f,mlse_lms_latency_tb,,$(LMS_BUILD)/run.log)
