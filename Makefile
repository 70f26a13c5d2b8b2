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
FLOW_FILES := $(wildcard flow/*.tcl flow/*.mk)

# The flow takes our netlist as its synthesis result, so make must not remake these two.
ORFS_GIVEN := -o $(abspath $(RESULTS)/1_2_yosys.v) -o $(abspath $(RESULTS)/1_2_yosys.sdc)

.PHONY: synth floorplan place eqcheck early check-floorplan check-floorplan-fails layout-image ci-flow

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

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v $(FLOW_FILES)
	rm -f $(RESULTS)/2_* $(RESULTS)/3_*
	$(call LAYOUT,$(ORFS_WORK),$(NETLIST),$(ORFS_GIVEN) floorplan)

# GLOBAL PLACEMENT
place: $(PLACED_DEF)

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb
	rm -f $(RESULTS)/3_*
	$(call LAYOUT,$(ORFS_WORK),$(NETLIST),$(ORFS_GIVEN) place)

$(PLACED_DEF): $(RESULTS)/3_place.odb
	! grep -E "$(LAYOUT_LOG_FAULTS)" $(ORFS_WORK)/logs/asap7/prn/base/*.log
	mkdir -p $(dir $@)
	cp $(RESULTS)/3_place.def $@
	cp $(RESULTS)/3_place.v $(PLACED_V)
	cat $(ORFS_WORK)/reports/asap7/prn/base/placed_summary.txt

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
