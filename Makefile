include tools/tools.mk

BUILD      ?= build/prn
RTL_FILES  ?= rtl/files.f
NUM_PREGS  ?= 128
PARAMETERS := NUM_PREGS=$(NUM_PREGS)

SYNTH_DIR  := $(BUILD)/synth
ORFS_WORK  := $(BUILD)/orfs
RESULTS    := $(ORFS_WORK)/results/asap7/prn/base
NETLIST    := $(SYNTH_DIR)/prn_top.v
PLACED_DEF := $(BUILD)/placed/prn_top.def
PLACED_V   := $(BUILD)/placed/prn_top.v
FUNC_SDC   := constraints/prn_func.sdc
FLOORPLAN_FILES := flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl \
  flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_FILES     := flow/scan_stitch.tcl flow/report_placed.tcl
CTS_FILES       := flow/clock_tree.mk flow/clock_tree_prepare.tcl flow/clock_tree_repair.tcl
ROUTE_FILES     := flow/route.mk
FINAL_FILES     := flow/final_report.tcl
FINAL_DEF       := $(RESULTS)/6_final.def
FINAL_GDS       := $(RESULTS)/6_final.gds

# The flow takes our netlist as its synthesis result, so make must not remake these two.
ORFS_GIVEN := -o $(abspath $(RESULTS)/1_2_yosys.v) -o $(abspath $(RESULTS)/1_2_yosys.sdc)

.PHONY: synth floorplan place cts grt route final gds eqcheck early check-floorplan check-floorplan-fails \
  layout-image ci-flow clock-skew clock-skew-fails signoff signoff-slack

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(shell cat $(RTL_FILES) 2>/dev/null) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(call SYNTHESIZE,$(SYNTH_DIR),$(RTL_FILES),$(FUNC_SDC),$(PARAMETERS)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	! grep -E "$(SYNTH_LOG_FAULTS)" $(SYNTH_DIR)/synth.log
	grep -E "$(SYNTH_SUMMARY)" $(SYNTH_DIR)/synth.log

# A new netlist starts the layout afresh, since make inside the flow takes the netlist as given.
$(RESULTS)/1_2_yosys.v: $(NETLIST) $(FUNC_SDC)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	cp $(NETLIST) $@
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc

# FLOORPLAN, MACROS, PINS, TAPS AND GRID
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v $(FLOORPLAN_FILES)
	rm -f $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(call LAYOUT,$(ORFS_WORK),$(NETLIST),$(ORFS_GIVEN) floorplan)

# GLOBAL PLACEMENT
place: $(PLACED_DEF)

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_FILES)
	rm -f $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(call LAYOUT,$(ORFS_WORK),$(NETLIST),$(ORFS_GIVEN) place)

$(PLACED_DEF): $(RESULTS)/3_place.odb
	! grep -E "$(LAYOUT_LOG_FAULTS)" $(ORFS_WORK)/logs/asap7/prn/base/*.log
	mkdir -p $(dir $@)
	cp $(RESULTS)/3_place.def $@
	cp $(RESULTS)/3_place.v $(PLACED_V)
	cat $(ORFS_WORK)/reports/asap7/prn/base/placed_summary.txt

# CLOCK TREE AND REPAIR AT BOTH CORNERS
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_FILES) $(FUNC_SDC)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(call LAYOUT,$(ORFS_WORK),$(NETLIST),$(ORFS_GIVEN) cts)
	$(MAKE) --no-print-directory clock-skew STAGE_DEF=$(RESULTS)/4_cts.def

# GLOBAL ROUTE WITH REPAIR
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(ROUTE_FILES)
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(call LAYOUT,$(ORFS_WORK),$(NETLIST),$(ORFS_GIVEN) grt)

# DETAILED ROUTE, ANTENNAS AND FILL
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(call LAYOUT,$(ORFS_WORK),$(NETLIST),$(ORFS_GIVEN) route)

# FINAL DATABASE, DEF AND GDS
final gds: $(FINAL_GDS)

$(FINAL_GDS): $(RESULTS)/5_route.odb $(FINAL_FILES)
	rm -f $(RESULTS)/6_*
	$(call LAYOUT,$(ORFS_WORK),$(NETLIST),$(ORFS_GIVEN) finish)
	! grep -E "$(LAYOUT_LOG_FAULTS)" $(ORFS_WORK)/logs/asap7/prn/base/*.log
	test -s $(FINAL_DEF)

# CLOCK SKEW AT PORT REGISTERS
# Insertion delay and skew of every clock at both corners, against the specification's bound at
# the registers on port paths.
CLOCK_SKEW  = QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) openroad -exit -no_init scripts/clock_skew.tcl
STAGE_DEF  ?= $(FINAL_DEF)

clock-skew:
	DEF=$(STAGE_DEF) SDC=$(FUNC_SDC) $(CLOCK_SKEW) > $(BUILD)/clock_skew.txt 2>&1 \
	  || { grep -v "^\[" $(BUILD)/clock_skew.txt; exit 1; }
	grep -v "^\[" $(BUILD)/clock_skew.txt

# The check must fail on a layout whose port registers are clocked far apart: the placed one,
# which has no tree yet.
clock-skew-fails:
	mkdir -p $(BUILD)
	! DEF=$(PLACED_DEF) SDC=$(FUNC_SDC) $(CLOCK_SKEW) > $(BUILD)/clock_skew_bad.txt 2>&1
	grep -E "^[1-9][0-9]* port registers? outside the bound" $(BUILD)/clock_skew_bad.txt

# SIGN-OFF
# Rebuilds every stage to GDS and runs the whole sign-off and the project's own checks.
signoff: $(FINAL_GDS) eqcheck check-floorplan check-floorplan-fails clock-skew clock-skew-fails
	taskset -c $(CPUS) signoff run signoff/prn.toml -j 4

# Timing, limits and the tree alone, between layouts.
signoff-slack: $(FINAL_GDS)
	taskset -c $(CPUS) signoff run signoff/prn.toml -j 4 --only slack,electrical,clocks --out build/signoff-slack

# EQUIVALENCE OF THE PLACED NETLIST
# Two proofs in a row: the RTL against the synthesized netlist, guided by the synthesis
# stages, then that netlist against the placed one, register by register with scan held off.
EQ_DIR := $(BUILD)/equivalence

eqcheck: $(EQ_DIR)/passed

$(EQ_DIR)/reference.v: $(RTL_FILES) $(shell cat $(RTL_FILES) 2>/dev/null)
	mkdir -p $(EQ_DIR)
	$(call REFERENCE,$@,$(RTL_FILES),$(PARAMETERS)) > $(EQ_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/reference.log; exit 1; }

$(EQ_DIR)/passed: $(EQ_DIR)/reference.v $(NETLIST) $(PLACED_DEF)
	rm -f $@
	mkdir -p $(EQ_DIR)/rtl $(EQ_DIR)/placed
	$(call EQUIVALENCE,$(EQ_DIR)/rtl,rtl $(EQ_DIR)/reference.v $(NETLIST) $(SYNTH_DIR)/stages) \
	  > $(EQ_DIR)/rtl.out 2>&1 || { tail -30 $(EQ_DIR)/rtl.out; exit 1; }
	grep -E "$(EQUIVALENCE_SUMMARY)" $(EQ_DIR)/rtl.out
	$(call EQUIVALENCE,$(EQ_DIR)/placed,paired $(NETLIST) $(PLACED_V)) \
	  > $(EQ_DIR)/placed.out 2>&1 || { tail -30 $(EQ_DIR)/placed.out; exit 1; }
	grep -E "$(EQUIVALENCE_SUMMARY)" $(EQ_DIR)/placed.out
	touch $@

# EARLY SIGN-OFF ON THE PLACED DESIGN
early: $(PLACED_DEF)
	taskset -c $(CPUS) signoff run signoff/prn.toml --early $(PLACED_DEF) --out build/signoff-early

# FLOORPLAN AND SCAN TARGETS
FLOORPLAN_CHECK = QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan: $(PLACED_DEF)
	DEF=$(PLACED_DEF) CONFIG=flow/config.mk $(FLOORPLAN_CHECK) > $(BUILD)/placed/check_floorplan.txt 2>&1 \
	  || { grep -v "^\[INFO" $(BUILD)/placed/check_floorplan.txt; exit 1; }
	grep -v "^\[INFO" $(BUILD)/placed/check_floorplan.txt | tail -n +5

# The check must fail on a floorplan that breaks its targets, and say so rather than crash.
check-floorplan-fails:
	mkdir -p $(BUILD)
	! DEF=tests/cases/floorplan_bad.def CONFIG=tests/cases/floorplan_bad.mk $(FLOORPLAN_CHECK) \
	  > $(BUILD)/check_floorplan_bad.txt 2>&1
	grep -E "^[1-9][0-9]* figures miss their targets" $(BUILD)/check_floorplan_bad.txt

# PICTURE OF THE PLACED DESIGN
layout-image: $(PLACED_DEF)
	DEF=$(PLACED_DEF) IMAGE=$(BUILD)/placed/prn_top.png QT_QPA_PLATFORM=offscreen \
	  taskset -c $(CPUS) openroad -exit -no_init scripts/layout_image.tcl > $(BUILD)/placed/image.log 2>&1

# CONTINUOUS INTEGRATION
ci-flow: place eqcheck early check-floorplan check-floorplan-fails

# TESTBENCH
# Every run of the self-checking testbench, in the simulator and in Verilator. A run passes when
# its last line from the bench is BENCH PASS.
BENCH_MODELS  := models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_R.sv
BENCH_SOURCES := tb/prn_model.sv tb/prn_tb.sv
BENCH_RUNS    := test=workload test=restore test=parity test=limits test=ffr test=wakeup test=regs \
  test=reset_core test=reset_cfg test=random+seed=1 test=random+seed=2
BENCH_PERIOD  := 1.143
BENCH_DIR     := $(BUILD)/bench

.PHONY: bench bench-verilator bench-sim

bench: bench-verilator bench-sim

bench-verilator:
	mkdir -p $(BENCH_DIR)/verilator
	$(PIN) verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module prn_tb -Mdir $(BENCH_DIR)/verilator \
	  -f $(RTL_FILES) $(BENCH_MODELS) $(BENCH_SOURCES) -o prn_tb > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/verilator/build.log; exit 1; }
	failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/verilator/$$run.log; \
	  $(PIN) $(BENCH_DIR)/verilator/prn_tb +$$(echo $$run | sed 's/+/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "verilator $$run: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

bench-sim:
	mkdir -p $(BENCH_DIR)/sim
	failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/sim/$$run.log; \
	  $(call SIMULATE,$(RTL_FILES),$(BENCH_MODELS) $(BENCH_SOURCES),prn_tb,$(BENCH_DIR)/sim/cache,+$$(echo $$run | sed 's/+/ +/g') +period_ns=$(BENCH_PERIOD)) \
	    > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "simulator $$run: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

