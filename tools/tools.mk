# TOOLS
# Every tool runs on at most eight threads, pinned to the same cores.
CPUS    ?= 0-7
THREADS ?= 8
PIN     := taskset -c $(CPUS)

# A tool that is missing stops the first recipe that needs it.
GATESYN = $(or $(shell command -v gatesyn),$(error gatesyn is not installed))
LAYPNR  = $(or $(shell command -v laypnr),$(error laypnr is not installed))
EQCHECK = $(or $(shell command -v eqcheck),$(error eqcheck is not installed))
POPPY   = $(or $(shell command -v poppy),$(error poppy is not installed))

# SYNTHESIS
# $(call SYNTHESIZE,out_dir,file_list,sdc,parameters)
SYNTHESIZE = $(PIN) $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4)

# Reference for equivalence: the RTL as word-level cells, without the scan outputs. The RTL
# instantiates clock gate cells, so their libraries come along.
# $(call REFERENCE,out_file,file_list,parameters)
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
REFERENCE = $(PIN) $(GATESYN) ref --top prn_top --threads $(THREADS) \
  $(foreach vt,L R SL,--lib $(NLDM)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  --lib $(NLDM)/fakeregfile_128x64.lib \
  --remove-port scan_out $(foreach parameter,$(3),-G $(parameter)) -f $(2) -o $(1) --findings $(1).findings

# Lines that sum up a run
SYNTH_SUMMARY       := FLOW-040|PROOF-001
EQUIVALENCE_SUMMARY := Verdict

# Messages that stop the flow: a constraint that names nothing, in synthesis or in layout.
SYNTH_LOG_FAULTS  := SDC-002\] [^ ]*\.sdc:
LAYOUT_LOG_FAULTS := WARNING STA-0(349|363|366|471|473)

# PLACE AND ROUTE
# The stock flow, with the router as its OpenROAD, on the settings in FLOW_CONFIG. VARIANT names the
# database: base for release 1.0, eco for the ECO on it, 1ghz for the speed grade.
# $(call LAYOUT,work_dir,netlist,targets)
VARIANT ?= base
LAYOUT = $(PIN) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(1)) SYNTH_NETLIST_FILES=$(abspath $(2)) FLOW_VARIANT=$(VARIANT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) $(3)

# ROUTER SESSIONS
# A script of OpenROAD commands in the router alone, outside the make flow. Its settings come
# from the environment.
# $(call ROUTER,script)
ROUTER = $(PIN) $(LAYPNR) -exit -no_init -threads $(THREADS) $(1)

# EQUIVALENCE
# The checker refuses paths through links, so it runs in the real folder of its job.
# $(call EQUIVALENCE,run_dir,job arguments)
EQUIVALENCE = python3 tools/eqcheck_job.py $(1) $(2) \
  && (cd $$(realpath $(1)) && $(PIN) $(EQCHECK) --config job.yaml)

# SIMULATION
# Four-state simulation, compiled and run at once; the cache folder keeps the compiled design.
# $(call SIMULATE,file_list,other_files,top,cache_dir,plusargs)
SIMULATE = $(PIN) $(POPPY) sim --cache $(4) -f $(1) $(2) --top $(3) --seed 1 $(5)

# CLOCK TREE
# The router's tree builder spends skew on timing unless a bound is given (ps).
export CTS_TOOL_ARGS := -max_skew 30
