# A testbench run in poppy: file list, tops and plusargs. POPPY_OFF=link
# avoids poppy's known fault 1357 at the sample buffer, whose values could
# otherwise differ from run to run. The kit's cell models set 1ns/10ps, which
# carries into the files after them and rounds the 964.5 ps clock to 960 ps,
# so the time precision is set to 1 ps everywhere.
simulate_run = POPPY_OFF=link $(SIMULATE) -f $(1) $(addprefix --top ,$(2)) --timescale-override 1ns/1ps \
  --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) $(3)

# The same run, writing the SAIF activity of one instance, unpacked arrays
# included, from one time to another in ticks of 1 ps.
simulate_activity = $(call simulate_run,$(1),$(2),$(3)) +vcd_arrays \
  --activity $(4) --activity-scope $(5) --activity-from $(6) -timeout $(7)
