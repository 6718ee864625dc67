# SYNTHESIS
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := $(abspath tools/synth.tcl)
SYNTH_EFFORT ?= medium

# synthesize netlist,reports,top,sources,libraries,dont_use,sdc
define synthesize
	mkdir -p $(dir $(1)) $(2)
	SYNTH_TOP='$(3)' SYNTH_SOURCES='$(4)' SYNTH_LIBS='$(5)' SYNTH_DONT_USE='$(6)' \
	SYNTH_SDC='$(7)' SYNTH_NETLIST='$(1)' SYNTH_REPORTS='$(2)' \
	SYNTH_THREADS=$(NUM_CORES) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 || (tail -30 $(2)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(2)/synth.log || true
endef

# PLACE AND ROUTE
# The router runs the stock flow's OpenROAD scripts in place of openroad.
PNR_EXE ?= /usr/local/bin/laypnr
# Its tree builder takes a bound on skew, routing reserve included, that OpenROAD's lacks.
# 40 ps holds every clock of the partition inside the TSV and strobe limit of 60 ps.
PNR_CTS_ARGS := -max_skew 40

# The top's trees behind each tap are bounded at 20 ps. A timed pair between a partition and a stream
# stage shares only the root of the clock, so 5% derates on both unshared paths take about 56 ps of the
# 120 ps pair limit, and the registers of both levels must lie within about 44 ps of each other.
PNR_TOP_CTS_ARGS := -max_skew 20

# The router's repair also buffers every net into or over a hardened block for crosstalk, which no
# limit asks for. At the top that took 21,443 nets after global route and overflowed, so a hook turns
# it off before global route. The same hook serves the global route that measures the clock taps
# after the tree.
PNR_TOP_SETTINGS := PRE_GLOBAL_ROUTE_TCL=$(abspath tools/top_pre_grt.tcl) TOP_TAP_ROUTE_TCL=$(abspath tools/top_pre_grt.tcl)
include tools/sim.mk
