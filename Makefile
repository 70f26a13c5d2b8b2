# The machine's flow scripts, process kits and Python, where the environment does not name them:
# CI starts with an empty environment.
FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PDK_ROOT PYTHON_EXE

include tools/tools.mk

# Release 1.0 is built from the sources as VARIANT base. Release 1.1 is VARIANT eco: a patched copy
# of the sources, and an ECO on the routed 1.0 database. Release 2.0 is VARIANT 1ghz: the same
# patched copy, laid out afresh for a clk period of 1000 ps. Release 2.1's base is VARIANT spares:
# release 2.0 laid out again with clusters of spare cells, for fixes made in metal alone. Release
# 2.1 is VARIANT metal_eco: that copy with a second patch, as a metal-only ECO on the base.
# Release 2.2 is VARIANT rev2: release 2.1's copy with a third patch, laid out afresh at 1000 ps.
# Release 3.0 is VARIANT compact: release 2.2's copy with two more patches, laid out afresh at
# 1000 ps on a smaller L.
ECO_SRC     := build/eco/src
ECO_FILES   := $(ECO_SRC)/rtl/files.f
METAL_SRC   := build/metal_eco/src
METAL_FILES := $(METAL_SRC)/rtl/files.f
REV2_SRC    := build/rev2/src
REV2_FILES  := $(REV2_SRC)/rtl/files.f
COMPACT_SRC   := build/compact/src
COMPACT_FILES := $(COMPACT_SRC)/rtl/files.f
ifeq ($(VARIANT),eco)
BUILD          := build/eco
RTL_FILES      := $(ECO_FILES)
TB_DIR         := $(ECO_SRC)/tb
SIGNOFF_CONFIG := signoff/prn_eco.toml
SIGNOFF_DESIGN := $(ECO_FILES)
SIGNOFF_OUT    := build/signoff-eco-views
else ifeq ($(VARIANT),1ghz)
BUILD          := build/1ghz
RTL_FILES      := $(ECO_FILES)
TB_DIR         := $(ECO_SRC)/tb
SIGNOFF_CONFIG := signoff/prn_1ghz.toml
SIGNOFF_DESIGN := $(BUILD)/design.json
SIGNOFF_OUT    := build/signoff-1ghz-views
FLOW_CONFIG    := flow/config_1ghz.mk
FLOW_CONFIGS   := flow/config.mk flow/config_1ghz.mk
BENCH_PERIOD   := 1.0
export PRN_CLK_PERIOD := 1000
else ifeq ($(VARIANT),metal_eco)
BUILD          := build/metal_eco
RTL_FILES      := $(METAL_FILES)
TB_DIR         := $(METAL_SRC)/tb
SIGNOFF_CONFIG := signoff/prn_metal_eco.toml
SIGNOFF_DESIGN := $(BUILD)/design.json
SIGNOFF_OUT    := build/signoff-metal_eco-views
FLOW_CONFIG    := flow/config_spares.mk
FLOW_CONFIGS   := flow/config.mk flow/config_1ghz.mk flow/config_spares.mk
BENCH_PERIOD   := 1.0
export PRN_CLK_PERIOD := 1000
else ifeq ($(VARIANT),rev2)
BUILD          := build/rev2
RTL_FILES      := $(REV2_FILES)
TB_DIR         := $(REV2_SRC)/tb
SIGNOFF_CONFIG := signoff/prn_rev2.toml
SIGNOFF_DESIGN := $(REV2_SRC)/design.json
SIGNOFF_OUT    := build/signoff-rev2-views
FLOW_CONFIG    := flow/config_rev2.mk
FLOW_CONFIGS   := flow/config.mk flow/config_1ghz.mk flow/config_spares.mk flow/config_rev2.mk
BENCH_PERIOD   := 1.0
export PRN_CLK_PERIOD := 1000
else ifeq ($(VARIANT),compact)
BUILD          := build/compact
RTL_FILES      := $(COMPACT_FILES)
TB_DIR         := $(COMPACT_SRC)/tb
SIGNOFF_CONFIG := signoff/prn_compact.toml
SIGNOFF_DESIGN := $(BUILD)/design.json
SIGNOFF_OUT    := build/signoff-compact-views
FLOW_CONFIG    := flow/config_compact.mk
FLOW_CONFIGS   := flow/config.mk flow/config_1ghz.mk flow/config_spares.mk flow/config_rev2.mk flow/config_compact.mk
BENCH_PERIOD   := 1.0
export PRN_CLK_PERIOD := 1000
export PRN_CONFIG_RESET := sampled
else ifeq ($(VARIANT),spares)
BUILD          := build/spares
RTL_FILES      := $(ECO_FILES)
TB_DIR         := $(ECO_SRC)/tb
SIGNOFF_CONFIG := signoff/prn_spares.toml
SIGNOFF_DESIGN := $(BUILD)/design.json
SIGNOFF_OUT    := build/signoff-spares-views
FLOW_CONFIG    := flow/config_spares.mk
FLOW_CONFIGS   := flow/config.mk flow/config_1ghz.mk flow/config_spares.mk
BENCH_PERIOD   := 1.0
export PRN_CLK_PERIOD := 1000
else
BUILD          ?= build/prn
RTL_FILES      ?= rtl/files.f
TB_DIR         := tb
SIGNOFF_CONFIG := signoff/prn.toml
SIGNOFF_DESIGN := design.json
endif
FLOW_CONFIG  ?= flow/config.mk
FLOW_CONFIGS ?= $(FLOW_CONFIG)
BENCH_PERIOD ?= 1.143
NUM_PREGS  ?= 128
PARAMETERS := NUM_PREGS=$(NUM_PREGS)

SYNTH_DIR  := $(BUILD)/synth
ORFS_WORK  := $(BUILD)/orfs
RESULTS    := $(ORFS_WORK)/results/asap7/prn/$(VARIANT)
NETLIST    := $(SYNTH_DIR)/prn_top.v
FUNC_SDC   := constraints/prn_func.sdc
FINAL_DEF  := $(RESULTS)/6_final.def
FINAL_GDS  := $(RESULTS)/6_final.gds
FINAL_V    := $(RESULTS)/6_final.v
ifneq ($(filter eco metal_eco,$(VARIANT)),)
PLACED_DEF := $(FINAL_DEF)
PLACED_V   := $(FINAL_V)
else
PLACED_DEF := $(BUILD)/placed/prn_top.def
PLACED_V   := $(BUILD)/placed/prn_top.v
endif
FLOORPLAN_FILES := $(FLOW_CONFIGS) flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl \
  flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl
ifneq ($(filter 1ghz spares rev2 compact,$(VARIANT)),)
FLOORPLAN_FILES += flow/pins_grade.tcl flow/pins_release1.tcl
endif
ifeq ($(VARIANT),compact)
FLOORPLAN_FILES += flow/pins_compact.tcl
endif
PLACE_FILES     := flow/scan_stitch.tcl flow/report_placed.tcl
ifeq ($(VARIANT),spares)
PLACE_FILES     += flow/spares.tcl flow/spares_scan_stitch.tcl
endif
ifneq ($(filter rev2 compact,$(VARIANT)),)
PLACE_FILES     += flow/spares.tcl flow/spares_cfg_clk.tcl flow/stitch_after_place.tcl flow/scan_port_buffers.tcl
endif
CTS_FILES       := flow/clock_tree.mk flow/clock_tree_prepare.tcl flow/clock_tree_repair.tcl
ifeq ($(VARIANT),compact)
CTS_FILES       += flow/scan_leaf_repair.tcl flow/scan_leaf_order.tcl scripts/scan_order.tcl
endif
ROUTE_FILES     := flow/route.mk
FINAL_FILES     := flow/final_report.tcl

# The flow takes our netlist as its synthesis result, so make must not remake these two.
ORFS_GIVEN := -o $(abspath $(RESULTS)/1_2_yosys.v) -o $(abspath $(RESULTS)/1_2_yosys.sdc)

.PHONY: synth floorplan place cts grt route final gds equivalence early check-floorplan check-floorplan-fails \
  check-floorplan-chains-fails layout-image readme-image ci-flow clock-skew clock-skew-fails signoff signoff-slack

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(shell cat $(RTL_FILES) 2>/dev/null) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(call SYNTHESIZE,$(SYNTH_DIR),$(RTL_FILES),$(FUNC_SDC),$(PARAMETERS)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	! grep -E "$(SYNTH_LOG_FAULTS)" $(SYNTH_DIR)/synth.log
	grep -E "$(SYNTH_SUMMARY)" $(SYNTH_DIR)/synth.log

ifeq ($(filter eco metal_eco,$(VARIANT)),)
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
	! grep -E "$(LAYOUT_LOG_FAULTS)" $(ORFS_WORK)/logs/asap7/prn/$(VARIANT)/*.log
	mkdir -p $(dir $@)
	cp $(RESULTS)/3_place.def $@
	cp $(RESULTS)/3_place.v $(PLACED_V)
	cat $(ORFS_WORK)/reports/asap7/prn/$(VARIANT)/placed_summary.txt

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
	! grep -E "$(LAYOUT_LOG_FAULTS)" $(ORFS_WORK)/logs/asap7/prn/$(VARIANT)/*.log
	test -s $(FINAL_DEF)

$(FINAL_DEF) $(FINAL_V): $(FINAL_GDS)
endif

# ECO: RELEASE 1.1
# The change comes as a patch to a copy of the 1.0 sources, and as a scripted stage on the routed
# 1.0 database, which stays as make builds it. The patched RTL is synthesized as the reference
# for equivalence and for sign-off.
ECO_PATCH   := eco/throttle_gap.patch
ECO_SOURCES := rtl tb models design.json
START_DIR   := build/prn/orfs/results/asap7/prn/base

.PHONY: eco

# The copy's file lists name its own files, since sign-off reads them from the project's root.
$(ECO_FILES): $(ECO_PATCH) $(shell find $(ECO_SOURCES) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	sed -i 's#^\([a-z]\)#$(ECO_SRC)/\1#' $(ECO_FILES)
	sed -i 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json

ifeq ($(VARIANT),base)
eco: $(FINAL_GDS)
	$(MAKE) --no-print-directory VARIANT=eco eco
else ifeq ($(VARIANT),eco)
eco: $(FINAL_GDS) $(NETLIST)

# Every new cell is placed, stitched, clocked and routed on the 1.0 database by the ECO script;
# the final report and the GDS then come from the flow, as for 1.0.
$(RESULTS)/6_1_fill.odb: $(START_DIR)/6_final.odb $(START_DIR)/6_final.sdc flow/eco_throttle_gap.tcl
	mkdir -p $(RESULTS) $(BUILD)/reports
	START_ODB=$(START_DIR)/6_final.odb END_ODB=$(RESULTS)/eco.odb REPORTS=$(BUILD)/reports \
	  $(call ROUTER,flow/eco_throttle_gap.tcl) > $(BUILD)/eco.log 2>&1 || { tail -20 $(BUILD)/eco.log; exit 1; }
	grep -E "^ECO:" $(BUILD)/eco.log
	cp $(START_DIR)/6_final.sdc $(RESULTS)/5_route.sdc
	cp $(START_DIR)/6_final.sdc $(RESULTS)/6_1_fill.sdc
	mv $(RESULTS)/eco.odb $@

$(FINAL_GDS): $(RESULTS)/6_1_fill.odb $(NETLIST) $(FINAL_FILES)
	rm -f $(RESULTS)/6_final.*
	$(call LAYOUT,$(ORFS_WORK),$(NETLIST),do-6_report do-6_final.sdc do-gds)
	! grep -E "$(LAYOUT_LOG_FAULTS)" $(ORFS_WORK)/logs/asap7/prn/eco/*.log
	test -s $(FINAL_DEF)

$(FINAL_DEF) $(FINAL_V): $(FINAL_GDS)

# The 1.0 database that the ECO starts from is made at its own variant, which redoes only what
# has changed.
$(START_DIR)/6_final.odb $(START_DIR)/6_final.sdc: FORCE
	$(MAKE) --no-print-directory VARIANT=base $(START_DIR)/6_final.gds
endif

.PHONY: FORCE
FORCE:

# SPEED GRADE: RELEASE 2.0
# Release 1.1's patched copy of the sources, laid out afresh for clk at 1000 ps. Its design
# description is the copy's, with clk's period and target at 1.0 ns.
.PHONY: grade

# The pins that the pin placer chose for release 1.0 are committed for the grade in
# flow/pins_release1.tcl, which this target writes again from release 1.0's placed design.
.PHONY: pin-positions

pin-positions:
	$(MAKE) --no-print-directory VARIANT=base place
	python3 scripts/pin_positions.py build/prn/placed/prn_top.def flow/pins_release1.tcl

# The copy's design description with clk's period and target at 1.0 ns
# $(call DESIGN_AT_1NS,source_design)
DESIGN_AT_1NS = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  [clock.update(period_ns=1.0, target_ns=1.0) for clock in design["clocks"] if clock["port"] == "clk"]; \
  print(json.dumps(design, indent=2))' $(1)

ifneq ($(filter 1ghz spares,$(VARIANT)),)
$(SIGNOFF_DESIGN): $(ECO_FILES)
	mkdir -p $(BUILD)
	$(call DESIGN_AT_1NS,$(ECO_SRC)/design.json) > $@
endif

ifeq ($(VARIANT),1ghz)
grade: $(FINAL_GDS) $(SIGNOFF_DESIGN)
else
grade:
	$(MAKE) --no-print-directory VARIANT=1ghz grade
endif

# SPARE CELLS: BASE OF RELEASE 2.1
# Release 2.0's sources and settings, laid out again with clusters of spare cells, so that later
# fixes can be made in metal alone. The clusters are placed ahead of scan stitching and the tree.
.PHONY: spares

ifeq ($(VARIANT),spares)
spares: $(FINAL_GDS) $(SIGNOFF_DESIGN)
else
spares:
	$(MAKE) --no-print-directory VARIANT=spares spares
endif

# Every spare with its place and region, counts, share of cells, area and leakage, and the reach
# of the clusters. Fails on a spare left floating, unclocked or out of its scan chain.
SPARES_DEF ?= $(FINAL_DEF)
SPARES_REPORT_DIR ?= $(BUILD)/spares_report

.PHONY: spares-report spares-report-fails

spares-report:
	mkdir -p $(SPARES_REPORT_DIR)
	DEF=$(SPARES_DEF) $(call ROUTER,scripts/spares_report.tcl) > $(SPARES_REPORT_DIR)/report.txt 2>&1 \
	  || { grep -E "^(FAULT|Error|[0-9]+ faults)" $(SPARES_REPORT_DIR)/report.txt; exit 1; }
	sed -n '/^kind /,$$p' $(SPARES_REPORT_DIR)/report.txt

# The report must fail on a layout with a spare gate input cut from its tie, and a spare flop cut
# from its clock and from its chain, and name each fault. In release 2.2 a cfg_clk spare flop is
# also cut from its clock and moved to the head of chain 0.
SPARES_BROKEN_FAULTS := $(if $(filter rev2 compact,$(VARIANT)),5,3)

spares-report-fails:
	mkdir -p $(SPARES_REPORT_DIR)/broken
	tclsh tests/cases/spares_break.tcl $(SPARES_DEF) $(SPARES_REPORT_DIR)/broken/prn_top.def
	! $(MAKE) --no-print-directory spares-report SPARES_DEF=$(SPARES_REPORT_DIR)/broken/prn_top.def \
	  SPARES_REPORT_DIR=$(SPARES_REPORT_DIR)/broken > $(SPARES_REPORT_DIR)/broken/report.log 2>&1
	grep -E "^FAULT" $(SPARES_REPORT_DIR)/broken/report.txt
	grep -q -E "^FAULT spare_r[0-9]+c[0-9]+_nand2_0/A is floating$$" $(SPARES_REPORT_DIR)/broken/report.txt
	grep -q -E "^FAULT spare_r[0-9]+c[0-9]+_flop is not clocked by clk$$" $(SPARES_REPORT_DIR)/broken/report.txt
	grep -q -E "^FAULT spare_r[0-9]+c[0-9]+_flop is not in a scan chain: nothing shifts into SI$$" $(SPARES_REPORT_DIR)/broken/report.txt
ifneq ($(filter rev2 compact,$(VARIANT)),)
	grep -q -E "^FAULT spare_r[0-9]+c[0-9]+_cfg_flop is not clocked by cfg_clk$$" $(SPARES_REPORT_DIR)/broken/report.txt
	grep -q -E "^FAULT spare_r[0-9]+c[0-9]+_cfg_flop is in chain 0, not in a chain of cfg_clk \(7\)$$" \
	  $(SPARES_REPORT_DIR)/broken/report.txt
endif
	grep -E "^$(SPARES_BROKEN_FAULTS) faults in the spare cells$$" $(SPARES_REPORT_DIR)/broken/report.txt


# METAL ECO: RELEASE 2.1
# The CONTROL field SNAPSHOT_FF and the ID field REVISION, as a second patch on release 2.0's
# copy of the sources. The patch also changes the interface note, which the copy takes from the
# project.
METAL_PATCH := eco/snapshot_ff.patch

$(METAL_FILES): $(METAL_PATCH) $(ECO_FILES) doc/interface.rst
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/doc
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_SOURCES)) $(METAL_SRC)/
	cp doc/interface.rst $(METAL_SRC)/doc/
	patch -s --no-backup-if-mismatch -p1 -d $(METAL_SRC) < $(METAL_PATCH)
	sed -i 's#^$(ECO_SRC)/#$(METAL_SRC)/#' $(METAL_FILES)
	sed -i 's#"$(ECO_SRC)/#"$(METAL_SRC)/#' $(METAL_SRC)/design.json

ifeq ($(VARIANT),metal_eco)
$(SIGNOFF_DESIGN): $(METAL_FILES)
	mkdir -p $(BUILD)
	$(call DESIGN_AT_1NS,$(METAL_SRC)/design.json) > $@
endif

# The ECO stage rewires spare cells of the routed 2.1 base, which stays as make builds it, and
# routes the changed nets alone, every other wire held. The flow's fill, final report and GDS
# steps then run as for any database.
SPARES_RESULTS := build/spares/orfs/results/asap7/prn/spares
ECO_WORK   := build/metal_eco/eco

.PHONY: metal-eco

ifeq ($(VARIANT),metal_eco)
metal-eco: $(FINAL_GDS) $(NETLIST) $(SIGNOFF_DESIGN)

$(RESULTS)/5_route.odb: $(SPARES_RESULTS)/6_final.odb $(SPARES_RESULTS)/6_final.sdc flow/eco_snapshot_ff.tcl \
  flow/eco_route.tcl flow/eco_load.tcl scripts/def_splice.py
	rm -rf $(ECO_WORK) $(RESULTS)
	mkdir -p $(ECO_WORK) $(RESULTS) $(BUILD)/reports
	START_ODB=$(SPARES_RESULTS)/6_final.odb PATCHED_DEF=$(ECO_WORK)/patched.def CHANGED_NETS=$(ECO_WORK)/changed_nets.txt \
	  REGISTER_MAP=$(ECO_WORK)/registers.txt $(call ROUTER,flow/eco_snapshot_ff.tcl) > $(ECO_WORK)/edit.log 2>&1 || { tail -20 $(ECO_WORK)/edit.log; exit 1; }
	grep -E "^ECO:" $(ECO_WORK)/edit.log
	PATCHED_DEF=$(ECO_WORK)/patched.def CHANGED_NETS=$(ECO_WORK)/changed_nets.txt ROUTED_DEF=$(ECO_WORK)/routed.def \
	  REPORTS=$(BUILD)/reports $(call ROUTER,flow/eco_route.tcl) > $(ECO_WORK)/route.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/route.log; exit 1; }
	grep -E "^ECO:" $(ECO_WORK)/route.log
	! test -s $(BUILD)/reports/eco_route_drc.rpt
	python3 scripts/def_splice.py $(ECO_WORK)/patched.def $(ECO_WORK)/routed.def $(ECO_WORK)/changed_nets.txt \
	  $(ECO_WORK)/spliced.def
	SPLICED_DEF=$(ECO_WORK)/spliced.def END_ODB=$(ECO_WORK)/eco.odb REPORTS=$(BUILD)/reports \
	  $(call ROUTER,flow/eco_load.tcl) > $(ECO_WORK)/load.log 2>&1 || { tail -20 $(ECO_WORK)/load.log; exit 1; }
	cp $(SPARES_RESULTS)/6_final.sdc $(RESULTS)/5_route.sdc
	mv $(ECO_WORK)/eco.odb $@

$(FINAL_GDS): $(RESULTS)/5_route.odb $(NETLIST) $(FINAL_FILES)
	rm -f $(RESULTS)/6_*
	$(call LAYOUT,$(ORFS_WORK),$(NETLIST),do-6_1_fill do-6_1_fill.sdc do-6_report do-6_final.sdc do-gds)
	! grep -E "$(LAYOUT_LOG_FAULTS)" $(ORFS_WORK)/logs/asap7/prn/metal_eco/*.log
	test -s $(FINAL_DEF)

$(FINAL_DEF) $(FINAL_V): $(FINAL_GDS)

# The base that the ECO starts from is made at its own variant, which redoes only what has
# changed.
$(SPARES_RESULTS)/6_final.odb $(SPARES_RESULTS)/6_final.sdc: FORCE
	$(MAKE) --no-print-directory VARIANT=spares $(SPARES_RESULTS)/6_final.gds
else
metal-eco:
	$(MAKE) --no-print-directory VARIANT=metal_eco metal-eco
endif

# RELEASE 2.2
# The pick's refill and REVISION 2, as a third patch on release 2.1's copy of the sources, with
# its bench, design description and interface note. The copy is laid out afresh at 1000 ps on the
# 2.1 base's settings, pins and spare pattern.
REV2_PATCH := eco/pick_refill.patch

$(REV2_FILES): $(REV2_PATCH) $(METAL_FILES)
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp -r $(addprefix $(METAL_SRC)/,$(ECO_SOURCES) doc) $(REV2_SRC)/
	patch -s --no-backup-if-mismatch -p1 -d $(REV2_SRC) < $(REV2_PATCH)
	sed -i 's#^$(METAL_SRC)/#$(REV2_SRC)/#' $(REV2_FILES)
	sed -i 's#"$(METAL_SRC)/#"$(REV2_SRC)/#' $(REV2_SRC)/design.json

$(REV2_SRC)/design.json: $(REV2_FILES)

.PHONY: rev2

ifeq ($(VARIANT),rev2)
rev2: $(FINAL_GDS) $(SIGNOFF_DESIGN)
else
rev2:
	$(MAKE) --no-print-directory VARIANT=rev2 rev2
endif

# RELEASE 3.0
# Release 2.2's copy of the sources with two patches: the pick's reload keeps the tags that do not
# land, and the clk side takes cfg_rst_n only as cfg_clk samples it. Each patch brings its tests
# and its part of the interface note. The copy is laid out afresh at 1000 ps on a smaller L,
# with new pin positions and abstract. Its design description is the copy's with the compact flow's
# settings.
COMPACT_PATCHES := eco/pick_reload.patch eco/config_reset.patch

$(COMPACT_FILES): $(COMPACT_PATCHES) $(REV2_FILES)
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r $(addprefix $(REV2_SRC)/,$(ECO_SOURCES) doc) $(COMPACT_SRC)/
	for file in $(COMPACT_PATCHES); do patch -s --no-backup-if-mismatch -p1 -d $(COMPACT_SRC) < $$file || exit 1; done
	sed -i 's#^$(REV2_SRC)/#$(COMPACT_SRC)/#' $(COMPACT_FILES)
	sed -i 's#"$(REV2_SRC)/#"$(COMPACT_SRC)/#' $(COMPACT_SRC)/design.json

$(COMPACT_SRC)/design.json: $(COMPACT_FILES)

.PHONY: compact

ifeq ($(VARIANT),compact)
$(SIGNOFF_DESIGN): $(COMPACT_FILES)
	mkdir -p $(BUILD)
	sed 's#"flow/config_rev2.mk"#"flow/config_compact.mk"#' $(COMPACT_SRC)/design.json > $@
	grep -q '"flow/config_compact.mk"' $@

compact: $(FINAL_GDS) $(SIGNOFF_DESIGN)
else
compact:
	$(MAKE) --no-print-directory VARIANT=compact compact
endif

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
# Rebuilds every stage to GDS and runs the project's own checks, then the whole sign-off, which
# plants each bad input of [[fault]] in a copy of the project and its build, so those checks run
# first. The views take sign-off's parasitics from a timing run of their own. A miss in one check
# does not stop the others.
OWN_CHECKS := equivalence check-floorplan clock-skew scan-shift reset-known instance-count views-level abstract-check
ifneq ($(filter spares metal_eco rev2 compact,$(VARIANT)),)
OWN_CHECKS += spares-report
endif

.PHONY: signoff-level signoff-lane

# The five layouts that start from a netlist are built at once, each on cores of its own, and each
# ECO follows its base on the same cores. Every layout keeps eight threads, which gives the same
# database on any set of cores. The patched copies are made first, since several layouts read them.
LAYOUT_THREADS    := 8
LAYOUT_TARGETS    := eco metal-eco grade rev2 compact
LAYOUT_CPUS_eco       ?= 0-2
LAYOUT_CPUS_metal-eco ?= 3-5
LAYOUT_CPUS_grade     ?= 6-8
LAYOUT_CPUS_rev2      ?= 9-11
LAYOUT_CPUS_compact   ?= 12-14

# The seven configurations are judged in four lanes once every database stands, each lane on
# cores of its own and each configuration with its own log. Release 3.0 has the smallest lane to
# itself, and each other lane takes a long configuration, then a short one.
SIGNOFF_LANES  := 1 2 3 4
SIGNOFF_LANE_1 := rev2:2.2 spares:2.1-base
SIGNOFF_LANE_2 := metal_eco:2.1 base:1.0
SIGNOFF_LANE_3 := 1ghz:2.0 eco:1.1
SIGNOFF_LANE_4 := compact:3.0
SIGNOFF_CPUS_1 ?= 0-3
SIGNOFF_CPUS_2 ?= 4-7
SIGNOFF_CPUS_3 ?= 8-11
SIGNOFF_CPUS_4 ?= 12-14
SIGNOFF_RELEASES := $(sort $(foreach lane,$(SIGNOFF_LANES),$(foreach pair,$(SIGNOFF_LANE_$(lane)),$(lastword $(subst :, ,$(pair))))))

signoff: $(ECO_FILES) $(METAL_FILES) $(REV2_FILES) $(COMPACT_FILES)
	mkdir -p build
	rm -f build/layout-*.status build/signoff-*.status
	$(foreach target,$(LAYOUT_TARGETS),{ $(MAKE) --no-print-directory CPUS=$(LAYOUT_CPUS_$(target)) \
	  THREADS=$(LAYOUT_THREADS) $(target) > build/layout-$(target).log 2>&1; echo $$? > build/layout-$(target).status; } & ) wait
	failed=0; for target in $(LAYOUT_TARGETS); do \
	  if [ "$$(cat build/layout-$$target.status)" = 0 ]; then echo "layout $$target: built"; \
	  else echo "layout $$target: failed"; tail -20 build/layout-$$target.log; failed=1; fi; \
	done; [ $$failed -eq 0 ]
	$(foreach lane,$(SIGNOFF_LANES),$(MAKE) --no-print-directory CPUS=$(SIGNOFF_CPUS_$(lane)) \
	  LANE="$(SIGNOFF_LANE_$(lane))" signoff-lane & ) wait
	failed=0; for release in $(SIGNOFF_RELEASES); do cat build/signoff-$$release.log; done; \
	for release in $(SIGNOFF_RELEASES); do \
	  if [ "$$(cat build/signoff-$$release.status)" = 0 ]; then echo "release $$release: passed"; \
	  else echo "release $$release: failed"; failed=1; fi; \
	done; [ $$failed -eq 0 ]

# One lane of configurations, each given as VARIANT:release
signoff-lane:
	for pair in $(LANE); do \
	  release=$${pair#*:}; \
	  $(MAKE) --no-print-directory VARIANT=$${pair%%:*} signoff-level > build/signoff-$$release.log 2>&1; \
	  echo $$? > build/signoff-$$release.status; \
	done

signoff-level: $(FINAL_GDS) $(PLACED_DEF) $(SIGNOFF_DESIGN)
	passed=0; failed=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -j 4 $$check SCAN_NETLIST=$(FINAL_V) KNOWN_NETLIST=$(FINAL_V) \
	    $(if $(filter compact,$(VARIANT)),EQ_STAGE=routed); then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "own check $$check failed"; fi; \
	done; echo "own checks: $$passed passed, $$failed failed"; \
	taskset -c $(CPUS) signoff run $(SIGNOFF_CONFIG) -j 4; verdict=$$?; \
	echo "own checks of $(VARIANT): $$passed passed, $$failed failed"; [ $$verdict -eq 0 ] && [ $$failed -eq 0 ]

# RELEASE
# The release bars on release 3.0's configuration (release-2.2 to release-1.1: the earlier
# releases'), and the DRC deck on three more draws of windows, each in its own folder. A run of
# the deck checks 48 of the die's windows; the windows of all four runs are counted at the end.
DRC_SEEDS := 2 3 4

.PHONY: release release-2.2 release-2.1 release-2.0 release-1.1 release-level drc-seeds

release:
	$(MAKE) --no-print-directory VARIANT=compact release-level

release-2.2:
	$(MAKE) --no-print-directory VARIANT=rev2 release-level

release-2.1:
	$(MAKE) --no-print-directory VARIANT=metal_eco release-level

release-2.0:
	$(MAKE) --no-print-directory VARIANT=1ghz release-level

release-1.1:
	$(MAKE) --no-print-directory VARIANT=eco release-level

# The four runs go side by side on all the cores that are given; the deck takes most of each. They
# read all that the whole sign-off reads: the design description, the placed layout, and the cell
# models and hand-off views, which are added below where those are defined.
release-level: $(FINAL_GDS) $(PLACED_DEF) $(SIGNOFF_DESIGN)
	taskset -c $(CPUS) signoff run $(SIGNOFF_CONFIG) -j 4 --release --out build/signoff-release-$(VARIANT) \
	  > build/signoff-release-$(VARIANT).log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory drc-seeds; seeds=$$?; wait $$release; verdict=$$?; \
	cat build/signoff-release-$(VARIANT).log; \
	$(PYTHON_EXE) scripts/drc_windows.py build/signoff-release-$(VARIANT) $(DRC_SEEDS:%=build/signoff-drc-$(VARIANT)-%); \
	[ $$verdict -eq 0 ] && [ $$seeds -eq 0 ]

drc-seeds: $(FINAL_GDS) $(SIGNOFF_DESIGN)
	pids=""; for seed in $(DRC_SEEDS); do \
	  taskset -c $(CPUS) signoff run $(SIGNOFF_CONFIG) -j 3 --only drc --seed $$seed --out build/signoff-drc-$(VARIANT)-$$seed \
	    > build/signoff-drc-$(VARIANT)-$$seed.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for seed in $(DRC_SEEDS); do grep -E "^(PASS|FAIL|ERROR) +drc|^ +note: the deck|^SIGNOFF" build/signoff-drc-$(VARIANT)-$$seed.log; done; \
	exit $$failed

# Timing, limits and the tree alone, between layouts.
signoff-slack: $(FINAL_GDS)
	taskset -c $(CPUS) signoff run $(SIGNOFF_CONFIG) -j 4 --only slack,electrical,clocks --out build/signoff-slack-$(VARIANT)

# EQUIVALENCE OF THE PLACED OR ROUTED NETLIST
# Two proofs in a row: the RTL against the synthesized netlist, guided by the synthesis
# stages, then that netlist against the placed one, register by register with scan held off.
# EQ_STAGE=routed proves the routed netlist instead, as release 3.0's own check does.
EQ_DIR   := $(BUILD)/equivalence
EQ_STAGE ?= placed
ifeq ($(EQ_STAGE),routed)
EQ_SOURCE_V   := $(FINAL_V)
EQ_SOURCE_DEF := $(FINAL_DEF)
else
EQ_SOURCE_V   := $(PLACED_V)
EQ_SOURCE_DEF := $(PLACED_DEF)
endif
EQ_PLACED_V := $(EQ_SOURCE_V)
EQ_STAMP    := $(EQ_DIR)/$(EQ_STAGE)_passed

equivalence: $(EQ_STAMP)

# The spare cells drive nothing, but their flops are registers that the synthesized netlist lacks,
# which leaves the proof without an answer. The proof therefore takes a copy of the netlist
# without the unused spares, with each spare flop's chain link joined past it. The spares report
# holds every spare to its ties, clock and chain. After the ECO, the spare flop that holds a
# register of the patched RTL takes that register's name in the copy, from the ECO's list.
ifneq ($(filter spares metal_eco rev2 compact,$(VARIANT)),)
EQ_PLACED_V := $(EQ_DIR)/$(EQ_STAGE)_without_spares.v
EQ_REGISTERS := $(if $(filter metal_eco,$(VARIANT)),$(ECO_WORK)/registers.txt)

$(EQ_PLACED_V): $(EQ_SOURCE_DEF) scripts/spares_strip.py
	mkdir -p $(EQ_DIR)
	python3 scripts/spares_strip.py $(EQ_SOURCE_V) $@ $(EQ_REGISTERS)

$(EQ_STAMP): $(EQ_PLACED_V)
endif

$(EQ_DIR)/reference.v: $(RTL_FILES) $(shell cat $(RTL_FILES) 2>/dev/null)
	mkdir -p $(EQ_DIR)
	$(call REFERENCE,$@,$(RTL_FILES),$(PARAMETERS)) > $(EQ_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/reference.log; exit 1; }

$(EQ_STAMP): $(EQ_DIR)/reference.v $(NETLIST) $(EQ_SOURCE_DEF)
	rm -f $@
	mkdir -p $(EQ_DIR)/rtl $(EQ_DIR)/$(EQ_STAGE)
	$(call EQUIVALENCE,$(EQ_DIR)/rtl,rtl $(EQ_DIR)/reference.v $(NETLIST) $(SYNTH_DIR)/stages) \
	  > $(EQ_DIR)/rtl.out 2>&1 || { tail -30 $(EQ_DIR)/rtl.out; exit 1; }
	grep -E "$(EQUIVALENCE_SUMMARY)" $(EQ_DIR)/rtl.out
	$(call EQUIVALENCE,$(EQ_DIR)/$(EQ_STAGE),paired $(NETLIST) $(EQ_PLACED_V)) \
	  > $(EQ_DIR)/$(EQ_STAGE).out 2>&1 || { tail -30 $(EQ_DIR)/$(EQ_STAGE).out; exit 1; }
	grep -E "$(EQUIVALENCE_SUMMARY)" $(EQ_DIR)/$(EQ_STAGE).out
	touch $@

# EARLY SIGN-OFF ON THE PLACED DESIGN
early: $(PLACED_DEF)
	taskset -c $(CPUS) signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff-early-$(VARIANT)

# FLOORPLAN AND SCAN TARGETS
FLOORPLAN_CHECK = QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan: $(PLACED_DEF) $(NETLIST)
	mkdir -p $(BUILD)/placed
	DEF=$(PLACED_DEF) SYNTH_NETLIST=$(NETLIST) CONFIG="$(FLOW_CONFIGS)" $(FLOORPLAN_CHECK) \
	  > $(BUILD)/placed/check_floorplan.txt 2>&1 \
	  || { grep -v "^\[INFO" $(BUILD)/placed/check_floorplan.txt; exit 1; }
	grep -v "^\[INFO" $(BUILD)/placed/check_floorplan.txt | tail -n +5

# The check must fail on a floorplan that breaks its targets, and say so rather than crash. The
# bad case has no synthesized netlist, so its starting utilization misses too.
check-floorplan-fails:
	mkdir -p $(BUILD)
	! DEF=tests/cases/floorplan_bad.def CONFIG=tests/cases/floorplan_bad.mk $(FLOORPLAN_CHECK) \
	  > $(BUILD)/check_floorplan_bad.txt 2>&1
	grep -E "^[1-9][0-9]* figures miss their targets" $(BUILD)/check_floorplan_bad.txt

# Where the chains are stitched by location, the check must also fail on chains that ignore the
# placement: release 2.2's or 3.0's placed design with every clk chain restitched in instance-list
# order.
CHAINS_BAD := $(BUILD)/chains_bad

ifneq ($(filter rev2 compact,$(VARIANT)),)
check-floorplan-fails: check-floorplan-chains-fails

check-floorplan-chains-fails: $(PLACED_DEF)
	mkdir -p $(CHAINS_BAD)
	DEF=$(PLACED_DEF) COPY=$(CHAINS_BAD)/prn_top.def $(call ROUTER,tests/cases/scan_reorder.tcl) \
	  > $(CHAINS_BAD)/reorder.log 2>&1 || { tail -5 $(CHAINS_BAD)/reorder.log; exit 1; }
	! DEF=$(CHAINS_BAD)/prn_top.def SYNTH_NETLIST=$(NETLIST) CONFIG="$(FLOW_CONFIGS)" $(FLOORPLAN_CHECK) \
	  > $(CHAINS_BAD)/check_floorplan.txt 2>&1
	grep -E "^FAULT" $(CHAINS_BAD)/check_floorplan.txt
	grep -q -E "^FAULT scan chains of clk: scan wire [0-9]+ um is [0-9.]+ x the snake's [0-9]+ um, over 1.25$$" \
	  $(CHAINS_BAD)/check_floorplan.txt
	grep -q -E "^FAULT scan chains of clk: [0-9]+ of [0-9]+ links step back below a band, over [0-9]+$$" \
	  $(CHAINS_BAD)/check_floorplan.txt
	grep -q -E "^2 figures miss their targets$$" $(CHAINS_BAD)/check_floorplan.txt
else
check-floorplan-chains-fails:
	$(MAKE) --no-print-directory VARIANT=rev2 check-floorplan-chains-fails
endif

# PICTURE OF THE PLACED DESIGN
# The README's picture: the routed layout without the grid, scaled down. Needs ImageMagick.
readme-image: $(FINAL_DEF)
	DEF=$(FINAL_DEF) IMAGE=$(BUILD)/final.png QT_QPA_PLATFORM=offscreen \
	  taskset -c $(CPUS) openroad -exit -no_init scripts/layout_image.tcl > $(BUILD)/final_image.log 2>&1
	magick $(BUILD)/final.png -resize 420x doc/images/prn_layout.png

layout-image: $(PLACED_DEF)
	DEF=$(PLACED_DEF) IMAGE=$(BUILD)/placed/prn_top.png QT_QPA_PLATFORM=offscreen \
	  taskset -c $(CPUS) openroad -exit -no_init scripts/layout_image.tcl > $(BUILD)/placed/image.log 2>&1

# KNOWN MISSES
# Each miss is a bench patch on release 2.1's copy of the sources and the run that shows it. The
# run must print exactly the check lines and verdict listed beside the patch. A run that passes
# means the miss was fixed, and the list must change.
KNOWN_MISSES := pick_stall:ffr

# Misses that release 2.2 fixes. The same patched bench and run, with 2.2's RTL in place of 2.1's,
# must pass.
FIXED_IN_REV2 := pick_stall:ffr


.PHONY: known-misses

ifeq ($(VARIANT),metal_eco)
known-misses: $(METAL_FILES) $(REV2_FILES)
	failed=0; for pair in $(KNOWN_MISSES); do \
	  miss=$${pair%%:*}; test=$${pair#*:}; listed=tests/cases/$${miss}_repro.txt; \
	  work=$(BENCH_DIR)/known/$$miss; rm -rf $$work; mkdir -p $$work; cp -r $(METAL_SRC) $$work/src; \
	  patch -s -p1 -d $$work/src < tests/cases/$${miss}_repro.patch; \
	  sed "s#^$(METAL_SRC)/#$$work/src/#" $(METAL_FILES) > $$work/files.f; \
	  $(call SIMULATE,$$work/files.f,$(BENCH_MODELS) $$work/src/tb/prn_model.sv $$work/src/tb/prn_tb.sv,prn_tb,$$work/cache,+test=$$test +period_ns=$(BENCH_PERIOD)) \
	    > $$work/$$test.log 2>&1; \
	  grep -E '^(CHECK FAIL|BENCH (PASS|FAIL))' $$work/$$test.log > $$work/found.txt; \
	  if cmp -s $$listed $$work/found.txt; then \
	    grep '^CHECK FAIL' $$work/found.txt | sed "s/^/known miss $$miss: /"; \
	  elif grep -q '^BENCH PASS' $$work/found.txt; then \
	    echo "known miss $$miss no longer shows: test=$$test passes, so take it off KNOWN_MISSES"; failed=1; \
	  else \
	    echo "known miss $$miss: test=$$test does not fail as $$listed lists"; diff $$listed $$work/found.txt; failed=1; \
	  fi; \
	done; \
	for pair in $(FIXED_IN_REV2); do \
	  miss=$${pair%%:*}; test=$${pair#*:}; work=$(BENCH_DIR)/known/$$miss; \
	  $(call SIMULATE,$(REV2_FILES),$(BENCH_MODELS) $$work/src/tb/prn_model.sv $$work/src/tb/prn_tb.sv,prn_tb,$$work/rev2_cache,+test=$$test +period_ns=$(BENCH_PERIOD)) \
	    > $$work/$$test.rev2.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$work/$$test.rev2.log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "known miss $$miss: fixed in release 2.2, test=$$test passes on its RTL"; \
	  else \
	    echo "known miss $$miss: test=$$test on release 2.2's RTL gives $${verdict:-no verdict}"; \
	    grep '^CHECK FAIL' $$work/$$test.rev2.log; failed=1; \
	  fi; \
	done; exit $$failed
else
known-misses:
	$(MAKE) --no-print-directory VARIANT=metal_eco known-misses
endif

# FIXES OF RELEASE 3.0
# The tests that release 3.0's bench adds for its defects, run alone, each with a check that must
# fail on RTL that has the defect, at both clk periods. The tests of the pick's reload and of reset
# pulses fail on release 2.2's RTL. The test of resets across an access fails on 3.0's RTL with the
# patch below, which takes out the configuration reset's clear of the acknowledge synchronizer.
# Every run must pass on 3.0's RTL. In the design description they close the limits, random and
# reset_cfg runs, since sign-off takes at most twelve runs. The test of resets across an access also
# runs with the cfg_clk edges moved within a clk period, since at 1.0 ns their phase is fixed.
CFG_PHASES     := 3.037 3.237 3.537 3.737 3.937
COMPACT_FIXES  := rev2:pick_reload:pick_reload rev2:pick_random+seed=1:tags_to_spare rev2:cfg_pulse:cfg_pulse_ignored \
  noclear:cfg_ack:cfg_protocol $(CFG_PHASES:%=noclear:cfg_ack+cfg_phase_ns=%:cfg_protocol)
FIXES_DIR      := build/compact/bench/fixes
FIXES_BENCH     = $(BENCH_MODELS) $(COMPACT_SRC)/tb/prn_model.sv $(COMPACT_SRC)/tb/prn_tb.sv
NOCLEAR_PATCH := tests/cases/ack_sync_uncleared.patch
NOCLEAR_DIR   := $(FIXES_DIR)/noclear
NOCLEAR_FILES := $(NOCLEAR_DIR)/files.f

$(NOCLEAR_FILES): $(COMPACT_FILES) $(NOCLEAR_PATCH)
	rm -rf $(NOCLEAR_DIR)
	mkdir -p $(NOCLEAR_DIR)
	cp -r $(COMPACT_SRC)/rtl $(NOCLEAR_DIR)/
	patch -s --no-backup-if-mismatch -p1 -d $(NOCLEAR_DIR) < $(NOCLEAR_PATCH)
	sed 's#^$(COMPACT_SRC)/#$(NOCLEAR_DIR)/#' $(COMPACT_FILES) > $@

# The register port alone, with every synchronizer given a random crossing delay of up to 0.95 ns
# and a first flop that takes the old or the new value within 0.1 ns of its input's change. Writes
# are cut by configuration resets of every length, some with a core reset beside them. 3.0's RTL
# must pass, and so must 2.2's. It must fail without the clear, and with the configuration reset a
# clk cycle late (tests/cases/config_reset_late.patch), at both clk periods. The counts of held
# requests served again, stray writes and acknowledges during a core reset are printed and not judged.
REGS_DIR   := $(FIXES_DIR)/regs
REGS_BENCH := tests/regs/prn_regs_tb.sv
REGS_SYNC  := tests/regs/prn_sync_delayed.sv
REGS_ARGS  := +cross_ns=0.95 +meta_ns=0.1
LATE_PATCH := tests/cases/config_reset_late.patch
LATE_DIR   := $(REGS_DIR)/late

$(LATE_DIR)/rtl/prn_regs.sv: $(COMPACT_FILES) $(LATE_PATCH)
	rm -rf $(LATE_DIR)
	mkdir -p $(LATE_DIR)
	cp -r $(COMPACT_SRC)/rtl $(LATE_DIR)/
	patch -s --no-backup-if-mismatch -p1 -d $(LATE_DIR) < $(LATE_PATCH)

.PHONY: compact-fixes compact-regs

compact-regs: $(REV2_FILES) $(COMPACT_FILES) $(NOCLEAR_FILES) $(LATE_DIR)/rtl/prn_regs.sv $(REGS_BENCH) $(REGS_SYNC)
	mkdir -p $(REGS_DIR)
	failed=0; for base in compact rev2 noclear late; do for period in 1.0 1.143; do \
	  case $$base in compact) rtl=$(COMPACT_SRC)/rtl; want=PASS ;; rev2) rtl=$(REV2_SRC)/rtl; want=PASS ;; \
	    noclear) rtl=$(NOCLEAR_DIR)/rtl; want=FAIL ;; \
	    *) rtl=$(LATE_DIR)/rtl; want=FAIL ;; esac; \
	  printf '%s\n' models/ICGx1_ASAP7_75t_R.sv $$rtl/prn_clock_gate.sv $$rtl/prn_regs.sv $(REGS_SYNC) > $(REGS_DIR)/$$base.f; \
	  log=$(REGS_DIR)/$$base-$$period.log; \
	  $(call SIMULATE,$(REGS_DIR)/$$base.f,$(REGS_BENCH),prn_regs_tb,$(REGS_DIR)/$${base}_cache,+period_ns=$$period $(REGS_ARGS)) > $$log 2>&1; \
	  verdict=$$(grep -E '^REGS (PASS|FAIL)' $$log | tail -1); \
	  echo "register port of $$base at $$period ns: $${verdict:-no verdict}"; \
	  case "$$verdict" in "REGS $$want "*) ;; *) failed=1 ;; esac; \
	done; done; exit $$failed

compact-fixes: $(REV2_FILES) $(COMPACT_FILES) $(NOCLEAR_FILES) compact-regs
	mkdir -p $(FIXES_DIR)
	failed=0; for triple in $(COMPACT_FIXES); do for period in 1.0 1.143; do \
	  base=$${triple%%:*}; pair=$${triple#*:}; run=$${pair%%:*}; check=$${pair#*:}; \
	  args="+test=$$(echo $$run | sed 's/+/ +/g') +period_ns=$$period"; log=$(FIXES_DIR)/$$run-$$period; \
	  case $$base in rev2) files=$(REV2_FILES); name=2.2 ;; *) files=$(NOCLEAR_FILES); name="3.0 without the clear" ;; esac; \
	  $(call SIMULATE,$$files,$(FIXES_BENCH),prn_tb,$(FIXES_DIR)/$${base}_cache,$$args) > $$log.$$base.log 2>&1; \
	  $(call SIMULATE,$(COMPACT_FILES),$(FIXES_BENCH),prn_tb,$(FIXES_DIR)/compact_cache,$$args) > $$log.compact.log 2>&1; \
	  before=$$(grep -E '^BENCH (PASS|FAIL)' $$log.$$base.log | tail -1); after=$$(grep -E '^BENCH (PASS|FAIL)' $$log.compact.log | tail -1); \
	  caught=$$(grep -c -E "^CHECK FAIL $$check " $$log.$$base.log); \
	  echo "$$run at $$period ns: $$name gives $${before:-no verdict} with $$caught $$check failures, 3.0 gives $${after:-no verdict}"; \
	  case "$$before" in "BENCH FAIL"*) [ $$caught -gt 0 ] || failed=1 ;; *) failed=1 ;; esac; \
	  [ "$$after" = "BENCH PASS" ] || failed=1; \
	done; done; exit $$failed

# PICK TRACE
# The pick-stall miss's run with the free list's pick and staging printed at each edge from
# PICK_FROM to PICK_TO, on release 2.1's copy, or on 2.2's with VARIANT=rev2. The patches in
# PICK_PATCH, if any, are applied to the copy in turn after the bench patches. 2.2's bench already
# holds the miss's stimulus, so its copy takes the trace patch alone.
PICK_TEST  ?= ffr
PICK_FROM  ?= 4374
PICK_TO    ?= 4452
PICK_PATCH ?=
PICK_SRC    = $(if $(filter rev2,$(VARIANT)),$(REV2_SRC),$(METAL_SRC))
PICK_DIR    = $(BENCH_DIR)/pick_trace

.PHONY: pick-trace

pick-trace: $(if $(filter rev2,$(VARIANT)),$(REV2_FILES),$(METAL_FILES))
	rm -rf $(PICK_DIR)
	mkdir -p $(PICK_DIR)
	cp -r $(PICK_SRC) $(PICK_DIR)/src
	$(if $(filter rev2,$(VARIANT)),,patch -s -p1 -d $(PICK_DIR)/src < tests/cases/pick_stall_repro.patch)
	patch -s -p1 -d $(PICK_DIR)/src < tests/cases/pick_stall_trace.patch
	for file in $(PICK_PATCH); do patch -s -p1 -d $(PICK_DIR)/src < $$file || exit 1; done
	sed "s#^$(PICK_SRC)/#$(PICK_DIR)/src/#" $(PICK_SRC)/rtl/files.f > $(PICK_DIR)/files.f
	$(call SIMULATE,$(PICK_DIR)/files.f,$(BENCH_MODELS) $(PICK_DIR)/src/tb/prn_model.sv $(PICK_DIR)/src/tb/prn_tb.sv,prn_tb,$(PICK_DIR)/cache,+test=$(PICK_TEST) +period_ns=$(BENCH_PERIOD) +pick_from=$(PICK_FROM) +pick_to=$(PICK_TO)) \
	  > $(PICK_DIR)/$(PICK_TEST).log 2>&1; \
	grep -E '^(PICK|CHECK FAIL|BENCH (PASS|FAIL))' $(PICK_DIR)/$(PICK_TEST).log; \
	grep -q -E '^BENCH (PASS|FAIL)' $(PICK_DIR)/$(PICK_TEST).log

# PICK REFILL: CELLS AND PATHS
# Release 2.2's merge in synthesis, beside release 2.1's netlist: the free list's logic, the first
# pick stage, pick_take, pick_refill and pick_merge, and the take term's pins in the free vector.
.PHONY: pick-refill-cells pick-refill-estimate

pick-refill-cells:
	$(MAKE) --no-print-directory VARIANT=metal_eco synth
	$(MAKE) --no-print-directory VARIANT=rev2 synth
	for variant in metal_eco rev2; do \
	  echo "$$variant:"; grep -E "$(SYNTH_SUMMARY)" build/$$variant/synth/synth.log; \
	  tclsh scripts/pick_refill_cells.tcl build/$$variant/synth/prn_top.v || exit 1; \
	done

# The new terms on the routed 2.1 base at SS, with the base's sign-off parasitics: release 2.2's
# merge gate a tag in front of the first stage and pick_take by the hold term's root (model rtl),
# and a metal-only fix from the spares that the 2.1 ECO left (model metal). Each model changes the
# database in the session alone.
REFILL_BASE_ODB  ?= $(SPARES_RESULTS)/6_final.odb
REFILL_BASE_SPEF ?= build/signoff-spares-views/parasitics/SS.spef
REFILL_TAKEN     ?= $(ECO_WORK)/edit.log
REFILL_DIR       ?= build/spares/pick_refill

pick-refill-estimate:
	test -s $(REFILL_BASE_ODB) || { echo "Error: no routed 2.1 base at $(REFILL_BASE_ODB)"; exit 1; }
	test -s $(REFILL_BASE_SPEF) || { echo "Error: no sign-off parasitics at $(REFILL_BASE_SPEF)"; exit 1; }
	test -s $(REFILL_TAKEN) || { echo "Error: no 2.1 ECO log at $(REFILL_TAKEN)"; exit 1; }
	mkdir -p $(REFILL_DIR)
	for model in rtl metal; do \
	  LIB_FILES="$(call corner_libs,SS)" ODB=$(REFILL_BASE_ODB) SPEF=$(REFILL_BASE_SPEF) SDC=$(FUNC_SDC) \
	    PRN_CLK_PERIOD=1000 MODEL=$$model TAKEN=$(REFILL_TAKEN) REPORTS=$(REFILL_DIR)/reports \
	    $(call ROUTER,scripts/pick_refill_estimate.tcl) > $(REFILL_DIR)/$$model.log 2>&1 \
	    || { tail -20 $(REFILL_DIR)/$$model.log; exit 1; }; \
	  grep -E "^PICK:" $(REFILL_DIR)/$$model.log; \
	done

# Release 2.2's own first placement at SS with the placement estimate and ideal clocks: the worst
# paths through pick_merge and pick_take as synthesis built them.
.PHONY: pick-merge-placed

ifeq ($(VARIANT),rev2)
pick-merge-placed: $(PLACED_DEF)
	mkdir -p $(BUILD)/pick_merge
	LIB_FILES="$(call corner_libs,SS)" ODB=$(RESULTS)/3_place.odb SDC=$(FUNC_SDC) REPORTS=$(BUILD)/pick_merge \
	  $(call ROUTER,scripts/pick_merge_placed.tcl) > $(BUILD)/pick_merge/placed.log 2>&1 \
	  || { tail -20 $(BUILD)/pick_merge/placed.log; exit 1; }
	grep -E "^PICK:" $(BUILD)/pick_merge/placed.log
else
pick-merge-placed:
	$(MAKE) --no-print-directory VARIANT=rev2 pick-merge-placed
endif


# CONTINUOUS INTEGRATION
ci-flow: place equivalence early check-floorplan check-floorplan-fails

# TESTBENCH
# Every run of the self-checking testbench, in the simulator and in Verilator. A run passes when
# its last line from the bench is BENCH PASS.
BENCH_MODELS  := models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_R.sv
BENCH_SOURCES := $(TB_DIR)/prn_model.sv $(TB_DIR)/prn_tb.sv
BENCH_RUNS    := test=workload test=restore test=parity test=limits test=ffr test=wakeup test=regs \
  test=reset_core test=reset_cfg test=overlap test=random+seed=1 test=random+seed=2
BENCH_DIR     := $(BUILD)/bench

.PHONY: bench bench-verilator bench-sim

bench: bench-verilator bench-sim

bench-verilator: $(RTL_FILES)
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

bench-sim: $(RTL_FILES)
	mkdir -p $(BENCH_DIR)/sim
	failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/sim/$$run.log; \
	  $(call SIMULATE,$(RTL_FILES),$(BENCH_MODELS) $(BENCH_SOURCES),prn_tb,$(BENCH_DIR)/sim/cache,+$$(echo $$run | sed 's/+/ +/g') +period_ns=$(BENCH_PERIOD)) \
	    > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "simulator $$run: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# The overlap run must fail on each copy of the RTL that mishandles a flush meeting a restore, a
# recovery or a group on its way out, and the restore run on one that miscounts staged tags in the
# consistency check. Each case is a patch and the run that must catch it.
BROKEN_CASES := overlap_recovery_kept:overlap overlap_restore_kept:overlap overlap_credit_spent:overlap \
  consistency_staged_miscount:restore

.PHONY: bench-fails

bench-fails:
	failed=0; for pair in $(BROKEN_CASES); do \
	  case=$${pair%%:*}; test=$${pair#*:}; \
	  work=$(BENCH_DIR)/broken/$$case; rm -rf $$work; mkdir -p $$work; cp -r rtl $$work/; \
	  patch -s -p1 -d $$work < tests/cases/$$case.patch; \
	  sed "s#^#$$work/#" $(RTL_FILES) > $$work/files.f; \
	  $(call SIMULATE,$$work/files.f,$(BENCH_MODELS) $(BENCH_SOURCES),prn_tb,$$work/cache,+test=$$test +period_ns=$(BENCH_PERIOD)) \
	    > $$work/$$test.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$work/$$test.log | tail -1); \
	  echo "$$case: $${verdict:-no verdict}"; \
	  case "$$verdict" in "BENCH FAIL"*) ;; *) failed=1 ;; esac; \
	done; exit $$failed

# CONTINUOUS INTEGRATION
# The locked limits, the design description, every bench run on the RTL, coverage and mutants, of
# release 1.0 and of the four patched copies, the known misses, 3.0's fixes on 2.2's RTL, the
# testbench in the simulator and its overlap run on broken copies, and the flows through global
# placement of release 1.0, the speed grade, the 2.1 base, release 2.2 and release 3.0. Each step
# counts once.
CI_STEPS := signoff-function eco-function metal-eco-function rev2-function compact-function known-misses compact-fixes \
  bench-sim bench-fails ci-flow grade-flow spares-flow rev2-flow compact-flow

.PHONY: ci ci-lane signoff-function eco-function metal-eco-function rev2-function compact-function grade-flow \
  spares-flow rev2-flow compact-flow

signoff-function: $(RTL_FILES) $(SIGNOFF_DESIGN)
	taskset -c $(CPUS) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff-function-$(VARIANT)

eco-function:
	$(MAKE) --no-print-directory VARIANT=eco signoff-function

metal-eco-function:
	$(MAKE) --no-print-directory VARIANT=metal_eco signoff-function

rev2-function:
	$(MAKE) --no-print-directory VARIANT=rev2 signoff-function

compact-function:
	$(MAKE) --no-print-directory VARIANT=compact signoff-function

# The speed grade's and the 2.1 base's function checks are the ECO configuration's, on the same
# sources, so only their lock, their design description and their flow through global placement
# run here. Where the lock is not at hand, the design check keeps the run from judging nothing.
grade-flow:
	$(MAKE) --no-print-directory VARIANT=1ghz build/1ghz/design.json
	taskset -c $(CPUS) signoff run signoff/prn_1ghz.toml -j $(THREADS) --only lock,design --out build/signoff-lock-1ghz
	$(MAKE) --no-print-directory VARIANT=1ghz ci-flow

spares-flow:
	$(MAKE) --no-print-directory VARIANT=spares build/spares/design.json
	taskset -c $(CPUS) signoff run signoff/prn_spares.toml -j $(THREADS) --only lock,design --out build/signoff-lock-spares
	$(MAKE) --no-print-directory VARIANT=spares ci-flow

# The function checks of 2.2 and 3.0 run in their own steps, so their flow steps check the lock,
# the design description and the flow through global placement.
rev2-flow:
	$(MAKE) --no-print-directory VARIANT=rev2 $(REV2_SRC)/design.json
	taskset -c $(CPUS) signoff run signoff/prn_rev2.toml -j $(THREADS) --only lock,design --out build/signoff-lock-rev2
	$(MAKE) --no-print-directory VARIANT=rev2 ci-flow

compact-flow:
	$(MAKE) --no-print-directory VARIANT=compact build/compact/design.json
	taskset -c $(CPUS) signoff run signoff/prn_compact.toml -j $(THREADS) --only lock,design --out build/signoff-lock-compact
	$(MAKE) --no-print-directory VARIANT=compact ci-flow

# Five lanes of three cores run side by side, once the patched copies that several steps read are
# made. A flow step spends most of its time in early sign-off on one core, so every lane pairs a
# function step with flow steps, and 2.2's function step, the longest, takes the short steps.
CI_LANES   := 1 2 3 4 5
CI_LANE_1  := rev2-function known-misses compact-fixes bench-sim bench-fails
CI_LANE_2  := metal-eco-function rev2-flow
CI_LANE_3  := signoff-function compact-flow
CI_LANE_4  := eco-function spares-flow ci-flow
CI_LANE_5  := compact-function grade-flow
CI_CPUS_1  := 0-2
CI_CPUS_2  := 3-5
CI_CPUS_3  := 6-8
CI_CPUS_4  := 9-11
CI_CPUS_5  := 12-14
CI_THREADS := 3
CI_LANE_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

# Each step prints its wall time, so that the lanes can be balanced.
ci-lane:
	for step in $(LANE); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then verdict=passed; else verdict=failed; fi; \
	  echo "ci step $$step $$verdict in $$(($$(date +%s) - start)) s"; \
	done

# The lanes must hold every step exactly once.
ci: $(ECO_FILES) $(METAL_FILES) $(REV2_FILES) $(COMPACT_FILES)
	test "$(sort $(CI_LANE_STEPS)) $(words $(CI_LANE_STEPS))" = "$(sort $(CI_STEPS)) $(words $(CI_STEPS))" \
	  || { echo "Error: the lanes hold $(CI_LANE_STEPS), not each of $(CI_STEPS) once"; exit 1; }
	mkdir -p build
	rm -f build/ci-lane-*.log
	$(foreach lane,$(CI_LANES),$(MAKE) --no-print-directory CPUS=$(CI_CPUS_$(lane)) THREADS=$(CI_THREADS) \
	  LANE="$(CI_LANE_$(lane))" ci-lane > build/ci-lane-$(lane).log 2>&1 & ) wait
	cat $(CI_LANES:%=build/ci-lane-%.log); \
	passed=$$(cat $(CI_LANES:%=build/ci-lane-%.log) | grep -c -E "^ci step [^ ]+ passed in [0-9]+ s$$"); \
	failed=$$(cat $(CI_LANES:%=build/ci-lane-%.log) | grep -c -E "^ci step [^ ]+ failed in [0-9]+ s$$"); \
	grep -E "^ci step [^ ]+ (passed|failed) in [0-9]+ s$$" $(CI_LANES:%=build/ci-lane-%.log); \
	echo "ci: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -eq $(words $(CI_STEPS)) ]

# CELL MODELS FOR NETLIST SIMULATION
# Functional models of the kit's cells, read from the slow Liberty files. The reader skips the
# clock gate's state table, so the clock gate and the macro take the models in models/.
CELL_LIBS      := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
CELL_MODELS    := $(BUILD)/cells/cells.v
NETLIST_MODELS := models/ICGx1_ASAP7_75t_R.sv models/fakeregfile_128x64.sv

$(CELL_MODELS):
	mkdir -p $(dir $@)
	test $(words $(CELL_LIBS)) -eq 15 || { echo "found $(words $(CELL_LIBS)) of 15 Liberty files"; exit 1; }
	TMPDIR=/tmp yosys -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.part" \
	  > $(dir $@)yosys.log 2>&1 || { tail -20 $(dir $@)yosys.log; exit 1; }
	mv $@.part $@

# SCAN SHIFT
# Every chain of the placed netlist is traced from scan_in to scan_out, then a pattern is
# shifted through all chains in mode shift and must leave each one after exactly its length,
# with its polarity.
# Release 3.0 reorders its clk chains once the tree is built, so they are traced and shifted in
# the routed netlist.
ifeq ($(VARIANT),compact)
SCAN_NETLIST ?= $(FINAL_V)
endif
SCAN_NETLIST ?= $(PLACED_V)
SCAN_DIR     ?= $(BUILD)/scan
SCAN_TRACE    = QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) openroad -exit -no_init scripts/scan_shift.tcl

.PHONY: scan-shift scan-shift-fails

scan-shift: $(CELL_MODELS)
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/chains.f $(SCAN_DIR)/shift.log
	NETLIST=$(SCAN_NETLIST) CHAINS=$(SCAN_DIR)/chains.f $(SCAN_TRACE) > $(SCAN_DIR)/trace.log 2>&1 \
	  || { grep -E "^(Error|chain|[0-9]+ )" $(SCAN_DIR)/trace.log; exit 1; }
	grep -E "^chain|scan flops" $(SCAN_DIR)/trace.log
	printf '%s\n' $(SCAN_NETLIST) $(CELL_MODELS) > $(SCAN_DIR)/netlist.f
	$(call SIMULATE,$(SCAN_DIR)/netlist.f,$(NETLIST_MODELS) $(TB_DIR)/prn_scan_shift_tb.sv,prn_scan_shift_tb,$(SCAN_DIR)/cache,$$(cat $(SCAN_DIR)/chains.f)) \
	  > $(SCAN_DIR)/shift.log 2>&1 || { grep -E -A1 "^ERROR" $(SCAN_DIR)/shift.log | head -10; grep -E "^SCAN" $(SCAN_DIR)/shift.log; exit 1; }
	grep -E "^SCAN PASS" $(SCAN_DIR)/shift.log

# The check must fail on a netlist with one chain link cut, which the trace finds, and on one
# with a flop that does not shift, which the simulation finds.
scan-shift-fails: $(CELL_MODELS)
	mkdir -p $(SCAN_DIR)/broken
	tclsh tests/cases/scan_break.tcl $(SCAN_NETLIST) $(SCAN_DIR)/broken/link_cut.v SI
	! $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_DIR)/broken/link_cut.v \
	  SCAN_DIR=$(SCAN_DIR)/broken/link_cut > $(SCAN_DIR)/broken/link_cut.log 2>&1
	grep -E "^[1-9][0-9]* faults in the scan chains" $(SCAN_DIR)/broken/link_cut/trace.log
	tclsh tests/cases/scan_break.tcl $(SCAN_NETLIST) $(SCAN_DIR)/broken/no_shift.v SE
	! $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_DIR)/broken/no_shift.v \
	  SCAN_DIR=$(SCAN_DIR)/broken/no_shift > $(SCAN_DIR)/broken/no_shift.log 2>&1
	grep -E "^SCAN FAIL [1-9]" $(SCAN_DIR)/broken/no_shift/shift.log

# SCAN MEASURE
# Scan wire of the placed chains against the snake, the chains' lengths, the buffers that repair
# put on the scan links of the routed netlist, and the share of links whose two flops hang on one
# leaf buffer of the tree. Hold slack at FF comes from a sign-off
# report when SCAN_SIGNOFF_REPORT names one (build/signoff/NAME/report.json).
# Release 3.0's chains are measured as the final layout has them, after the reorder by leaf.
ifeq ($(VARIANT),compact)
SCAN_MEASURE_DEF    ?= $(FINAL_DEF)
endif
SCAN_MEASURE_DEF    ?= $(PLACED_DEF)
SCAN_MEASURE_V      ?= $(FINAL_V)
SCAN_MEASURE_DIR    ?= $(BUILD)/scan_measure
SCAN_SIGNOFF_REPORT ?=

.PHONY: scan-measure scan-measure-fails

scan-measure:
	mkdir -p $(SCAN_MEASURE_DIR)
	PLACED_DEF=$(SCAN_MEASURE_DEF) ROUTED_V=$(SCAN_MEASURE_V) $(call ROUTER,scripts/scan_measure.tcl) \
	  > $(SCAN_MEASURE_DIR)/measure.log 2>&1 \
	  || { grep -E "^(FAULT|Error|[0-9]+ faults)" $(SCAN_MEASURE_DIR)/measure.log; exit 1; }
	sed -n '/^chain /,$$p' $(SCAN_MEASURE_DIR)/measure.log
	$(if $(SCAN_SIGNOFF_REPORT),python3 scripts/signoff_hold.py $(SCAN_SIGNOFF_REPORT))

# The measure must fail on a routed netlist with one chain link cut, on the placed netlist, whose
# flops hang on no leaf of a tree, and on a sign-off report that is not there.
scan-measure-fails:
	mkdir -p $(SCAN_MEASURE_DIR)/broken
	tclsh tests/cases/scan_break.tcl $(SCAN_MEASURE_V) $(SCAN_MEASURE_DIR)/broken/link_cut.v SI
	! $(MAKE) --no-print-directory scan-measure SCAN_MEASURE_V=$(SCAN_MEASURE_DIR)/broken/link_cut.v \
	  SCAN_MEASURE_DIR=$(SCAN_MEASURE_DIR)/broken/link_cut > $(SCAN_MEASURE_DIR)/broken/link_cut.log 2>&1
	grep -E "^FAULT chain [0-7] of the routed netlist: net .* reaches 0 scan inputs or outputs$$" \
	  $(SCAN_MEASURE_DIR)/broken/link_cut/measure.log
	! $(MAKE) --no-print-directory scan-measure SCAN_MEASURE_V=$(PLACED_V) \
	  SCAN_MEASURE_DIR=$(SCAN_MEASURE_DIR)/broken/no_tree > $(SCAN_MEASURE_DIR)/broken/no_tree.log 2>&1
	grep -E "^FAULT chain [0-7] of the routed netlist: [0-9]+ flops hang on no leaf buffer of a clock tree$$" \
	  $(SCAN_MEASURE_DIR)/broken/no_tree/measure.log
	! $(MAKE) --no-print-directory scan-measure SCAN_SIGNOFF_REPORT=$(SCAN_MEASURE_DIR)/broken/absent.json \
	  SCAN_MEASURE_DIR=$(SCAN_MEASURE_DIR)/broken/no_report > $(SCAN_MEASURE_DIR)/broken/no_report.log 2>&1
	grep -E "^FAULT no sign-off report at " $(SCAN_MEASURE_DIR)/broken/no_report.log

# KNOWN OUTPUTS AFTER RESET
# Four-state runs of the RTL and of the placed netlist with every input known. From the third
# edge of each reset on, no control output may be unknown.
KNOWN_NETLIST ?= $(PLACED_V)
KNOWN_DIR     ?= $(BUILD)/known
KNOWN_BENCH   := $(TB_DIR)/prn_reset_known_tb.sv

.PHONY: reset-known reset-known-rtl reset-known-netlist reset-known-fails

reset-known: reset-known-rtl reset-known-netlist

reset-known-rtl:
	mkdir -p $(KNOWN_DIR)
	$(call SIMULATE,$(RTL_FILES),$(NETLIST_MODELS) $(KNOWN_BENCH),prn_reset_known_tb,$(KNOWN_DIR)/rtl_cache,) \
	  > $(KNOWN_DIR)/rtl.log 2>&1 || { grep -E "^(KNOWN|[0-9]+ groups)|edges, last at" $(KNOWN_DIR)/rtl.log; exit 1; }
	grep -E "^KNOWN PASS" $(KNOWN_DIR)/rtl.log

reset-known-netlist: $(CELL_MODELS)
	mkdir -p $(KNOWN_DIR)
	printf '%s\n' $(KNOWN_NETLIST) $(CELL_MODELS) > $(KNOWN_DIR)/netlist.f
	$(call SIMULATE,$(KNOWN_DIR)/netlist.f,$(NETLIST_MODELS) $(KNOWN_BENCH),prn_reset_known_tb,$(KNOWN_DIR)/netlist_cache,) \
	  > $(KNOWN_DIR)/netlist.log 2>&1 || { grep -E "^(KNOWN|[0-9]+ groups)|edges, last at" $(KNOWN_DIR)/netlist.log; exit 1; }
	grep -E "^KNOWN PASS" $(KNOWN_DIR)/netlist.log

# The check must fail on a copy of the RTL that drops the reset of one control flop.
reset-known-fails:
	rm -rf $(KNOWN_DIR)/broken
	mkdir -p $(KNOWN_DIR)/broken
	cp -r rtl $(KNOWN_DIR)/broken/
	patch -s -p1 -d $(KNOWN_DIR)/broken < tests/cases/reset_dropped.patch
	sed 's#^#$(KNOWN_DIR)/broken/#' $(RTL_FILES) > $(KNOWN_DIR)/broken/files.f
	! $(call SIMULATE,$(KNOWN_DIR)/broken/files.f,$(NETLIST_MODELS) $(KNOWN_BENCH),prn_reset_known_tb,$(KNOWN_DIR)/broken/cache,) \
	  > $(KNOWN_DIR)/broken/rtl.log 2>&1
	grep -E "^KNOWN FAIL [1-9]" $(KNOWN_DIR)/broken/rtl.log

# INSTANCE COUNT
# Cells of the synthesized netlist, scan flops and clock gates included, against the
# specification's planned 40,000 instances, and their SLVT share.
COUNT_NETLIST ?= $(NETLIST)

.PHONY: instance-count instance-count-fails

instance-count:
	tclsh scripts/instance_count.tcl $(COUNT_NETLIST)

# The check must fail on a netlist with too many SLVT cells, and say so rather than crash.
instance-count-fails:
	mkdir -p $(BUILD)
	! tclsh scripts/instance_count.tcl tests/cases/instance_count_bad.v > $(BUILD)/instance_count_bad.txt 2>&1
	grep -E "^SLVT share .* MISS$$" $(BUILD)/instance_count_bad.txt

# HAND-OFF VIEWS
# The routed block as the core's top takes it, with sign-off's own parasitics from a timing run of
# sign-off on this database. The views are refused when that run's report is of another database.
VIEWS       ?= $(BUILD)/views
VIEWS_BAD   ?= $(VIEWS)_bad
SIGNOFF_OUT ?= build/signoff-views
FINAL_ODB   := $(RESULTS)/6_final.odb
VIEW_MODES   := func shift
VIEW_CORNERS := ss tt ff
MODELS      := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),prn_top_$(mode)_$(corner).lib))
VIEW_FILES  := $(addprefix $(VIEWS)/,prn_top.gds prn_top.v prn_top.lef $(VIEW_CORNERS:%=prn_top_%.spef) $(MODELS) \
  $(VIEW_MODES:%=prn_top_%.sdc))

# Sign-off's outputs: its report, and one extraction for each corner.
CORNER_ss      := SS
CORNER_tt      := TT
CORNER_ff      := FF
SIGNOFF_REPORT := $(SIGNOFF_OUT)/report.json
SIGNOFF_SPEFS  := $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_OUT)/parasitics/$(CORNER_$(corner)).spef)

# The kit's Liberty files of one corner, in the three Vt flavours. The register file has a typical
# view only, which stands in at every corner.
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach file,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(NLDM)/asap7sc7p5t_$(file))) \
  $(NLDM)/fakeregfile_128x64.lib

# Sign-off's report lists each file that it read with its checksum.
signed_off = grep -qF "\"$(1)\": \"$$(sha256sum $(1) | cut -c1-64)\"" $(SIGNOFF_REPORT) \
  || { echo "Error: $(SIGNOFF_REPORT) is not of $(1); run sign-off on this database first" >&2; exit 1; }

# The models and the hand-off SDC come from OpenROAD, the timer of sign-off. Given sign-off's
# parasitics, libraries and constraints, the router's own timer read 11 ps less setup slack at SS.
TIMER = QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_init -threads $(THREADS)
view_mode   = $(word 1,$(subst _, ,$*))
view_corner = $(CORNER_$(word 2,$(subst _, ,$*)))

.PHONY: views views-2.2 views-2.1 views-2.0 views-1.1 views-1.0 views-level views-fails

# The hand-off is release 3.0; the views of the earlier releases stay buildable.
views:
	$(MAKE) --no-print-directory VARIANT=compact views-level

views-2.2:
	$(MAKE) --no-print-directory VARIANT=rev2 views-level

views-2.1:
	$(MAKE) --no-print-directory VARIANT=metal_eco views-level

views-2.0:
	$(MAKE) --no-print-directory VARIANT=1ghz views-level

views-1.1:
	$(MAKE) --no-print-directory VARIANT=eco views-level

views-1.0:
	$(MAKE) --no-print-directory VARIANT=base views-level

views-level: $(VIEW_FILES)
	tclsh scripts/check_views.tcl $(VIEWS) $(SIGNOFF_REPORT)

release-level: $(CELL_MODELS) $(VIEW_FILES)

$(SIGNOFF_REPORT): $(FINAL_GDS) $(SIGNOFF_DESIGN)
	taskset -c $(CPUS) signoff run $(SIGNOFF_CONFIG) -j 4 --only parasitics,slack --out $(SIGNOFF_OUT)

$(SIGNOFF_SPEFS): $(SIGNOFF_REPORT)

$(VIEWS)/prn_top.gds $(VIEWS)/prn_top.v: $(VIEWS)/prn_top.%: $(SIGNOFF_REPORT)
	$(call signed_off,$(FINAL_DEF))
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.$* $@

$(VIEWS)/prn_top.lef: $(FINAL_GDS) flow/views_abstract.tcl
	mkdir -p $(VIEWS)/logs
	ODB=$(FINAL_ODB) LEF=$@.part $(call ROUTER,flow/views_abstract.tcl) > $(VIEWS)/logs/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/abstract.log; exit 1; }
	mv $@.part $@

# The parasitics that sign-off timed, one file for each corner.
$(VIEWS)/prn_top_%.spef: $(SIGNOFF_SPEFS) $(SIGNOFF_REPORT)
	$(call signed_off,$(FINAL_DEF))
	mkdir -p $(VIEWS)
	cp $(SIGNOFF_OUT)/parasitics/$(CORNER_$*).spef $@

# One timing model for each mode and corner, each from a session of its own.
$(MODELS:%=$(VIEWS)/%): $(VIEWS)/prn_top_%.lib: $(SIGNOFF_SPEFS) $(SIGNOFF_REPORT) constraints/prn_func.sdc \
  constraints/prn_shift.sdc flow/views_timing.tcl
	$(call signed_off,$(FINAL_DEF))
	mkdir -p $(VIEWS)/logs
	LIB_FILES="$(call corner_libs,$(view_corner))" DEF=$(FINAL_DEF) SPEF=$(SIGNOFF_OUT)/parasitics/$(view_corner).spef \
	  SDC=constraints/prn_$(view_mode).sdc MODE=$(view_mode) CORNER=$(view_corner) WORK=$(VIEWS)/logs/$* \
	  LIBERTY=$@.part REPORT=$(VIEWS)/logs/ports_$*.rpt \
	  $(TIMER) flow/views_timing.tcl > $(VIEWS)/logs/timing_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/timing_$*.log; exit 1; }
	! grep -E "$(LAYOUT_LOG_FAULTS)" $(VIEWS)/logs/timing_$*.log
	mv $@.part $@

# Each mode's constraints as the top reads them, with the port budgets' reference pins taken on
# the routed block at the slow corner.
$(VIEW_MODES:%=$(VIEWS)/prn_top_%.sdc): $(VIEWS)/prn_top_%.sdc: constraints/prn_%.sdc $(SIGNOFF_SPEFS) \
  $(SIGNOFF_REPORT) flow/views_sdc.tcl
	$(call signed_off,$(FINAL_DEF))
	mkdir -p $(VIEWS)/logs
	LIB_FILES="$(call corner_libs,SS)" DEF=$(FINAL_DEF) SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef SDC=$< \
	  WORK=$(VIEWS)/logs/sdc_$* HANDOFF_SDC=$@.part $(TIMER) flow/views_sdc.tcl > $(VIEWS)/logs/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/sdc_$*.log; exit 1; }
	! grep -E "$(LAYOUT_LOG_FAULTS)" $(VIEWS)/logs/sdc_$*.log
	mv $@.part $@

# The check must fail on views whose slow functional model lacks a port and one pin's arcs, whose
# fast shift model states a setup slack that sign-off did not find, and whose abstract is empty,
# and it must name all four faults.
views-fails: $(VIEW_FILES)
	rm -rf $(VIEWS_BAD)
	tclsh tests/cases/views_break.tcl $(VIEWS) $(VIEWS_BAD)
	! tclsh scripts/check_views.tcl $(VIEWS_BAD) $(SIGNOFF_REPORT) > $(VIEWS_BAD)/check.txt 2>&1
	grep "^FAULT" $(VIEWS_BAD)/check.txt
	grep -q "^FAULT prn_top_func_ss.lib has no pin wk_valid\[3\]$$" $(VIEWS_BAD)/check.txt
	grep -q "^FAULT prn_top_func_ss.lib has no timing arc on data pin rob_flush_valid$$" $(VIEWS_BAD)/check.txt
	grep -q "^FAULT prn_top_shift_ff.lib states setup slack .* sign-off found" $(VIEWS_BAD)/check.txt
	grep -q "^FAULT prn_top.lef is empty$$" $(VIEWS_BAD)/check.txt
	grep -E "^4 faults in the views$$" $(VIEWS_BAD)/check.txt

# ABSTRACT IN A TEST TOP
# The abstract is checked against the routed block's L, then placed in a test top with the
# neighbour in the notch, which leaves a routing channel of ABSTRACT_CHANNEL um in front of the
# reorder buffer's pins. Every signal pin gets a net to a pin of the top, both supplies get
# straps on Pad, and the router must end with no violation and no open net.
KIT_LEF          := $(FLOW_HOME)/platforms/asap7/lef
KIT_TRACKS       := $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
ABSTRACT_LEF     ?= $(VIEWS)/prn_top.lef
ABSTRACT_DEF     ?= $(FINAL_DEF)
ABSTRACT_DIR     ?= $(BUILD)/abstract
ABSTRACT_CHANNEL ?= 2.88
ABSTRACT_TIMEOUT ?= 600

.PHONY: abstract-check abstract-check-fails

abstract-check: $(ABSTRACT_LEF)
	rm -rf $(ABSTRACT_DIR)
	mkdir -p $(ABSTRACT_DIR)
	tclsh scripts/check_abstract.tcl $(ABSTRACT_LEF) $(ABSTRACT_DEF) $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_TRACKS) \
	  > $(ABSTRACT_DIR)/check.txt 2>&1; shapes=$$?; cat $(ABSTRACT_DIR)/check.txt; \
	ABSTRACT=$(ABSTRACT_LEF) WORK=$(ABSTRACT_DIR) CHANNEL=$(ABSTRACT_CHANNEL) TRACKS=$(KIT_TRACKS) \
	  TECH_LEF=$(KIT_LEF)/asap7_tech_1x_201209.lef SC_LEF=$(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	  PLACE_SITE=asap7sc7p5t timeout $(ABSTRACT_TIMEOUT) $(call ROUTER,flow/abstract_top.tcl) \
	  > $(ABSTRACT_DIR)/top.log 2>&1; top=$$?; \
	grep -E "^(FAULT|abstract top|block at|[0-9]+ faults)" $(ABSTRACT_DIR)/top.log; \
	[ $$top -ne 124 ] || echo "FAULT the test top ran past $(ABSTRACT_TIMEOUT) s"; \
	grep -q -E "^(abstract top routed clean|[0-9]+ faults in the abstract top)" $(ABSTRACT_DIR)/top.log \
	  || { echo "FAULT the test top did not finish"; tail -20 $(ABSTRACT_DIR)/top.log; }; \
	[ $$shapes -eq 0 ] && [ $$top -eq 0 ]

# The check must fail on a copy of the abstract with a flush pin moved into the L, the slot in
# front of a retire pin closed and the notch obstructed again, and name each fault. The test top
# on that copy must leave the flush pin open.
ABSTRACT_BAD := $(BUILD)/abstract_bad

abstract-check-fails: $(ABSTRACT_LEF)
	rm -rf $(ABSTRACT_BAD)
	mkdir -p $(ABSTRACT_BAD)
	tclsh tests/cases/abstract_break.tcl $(ABSTRACT_LEF) $(ABSTRACT_BAD)/prn_top.lef
	! $(MAKE) --no-print-directory abstract-check ABSTRACT_LEF=$(ABSTRACT_BAD)/prn_top.lef \
	  ABSTRACT_DIR=$(ABSTRACT_BAD)/check > $(ABSTRACT_BAD)/check.log 2>&1
	grep -E "^FAULT pin rob_flush_valid is not on the notch vertical edge" $(ABSTRACT_BAD)/check/check.txt
	grep -E "^FAULT M4 leaves [0-9.]+ um2 of the L open outside the pin slots" $(ABSTRACT_BAD)/check/check.txt
	grep -E "^FAULT pin rob_retire_valid is set back [0-9.]+ um .* obstructions on M5 cover [0-9.]+ um2 of its slot" \
	  $(ABSTRACT_BAD)/check/check.txt
	grep -E "^FAULT obstructions on M4 cover [0-9.]+ um2 of the notch" $(ABSTRACT_BAD)/check/check.txt
	grep -E "^FAULT (net rob_flush_valid |router violation .* net:rob_flush_valid$$)" $(ABSTRACT_BAD)/check/top.log
	grep -E "^[1-9][0-9]* faults in the abstract$$" $(ABSTRACT_BAD)/check/check.txt

# COMPACT DERIVATIVE ESTIMATES
# Release 3.0's candidate outlines, half the bounding box in sites and rows, estimated from
# release 2.2's placed and routed build and its sign-off: area, wire, routing at the elbow, setup
# at SS and static drop.
COMPACT_BASE     ?= build/rev2
COMPACT_SIGNOFF  ?= build/signoff/prn_rev2
COMPACT_OUTLINES ?= 1104x276 1134x269 1050x276

.PHONY: compact-estimate

compact-estimate:
	python3 scripts/compact_estimate.py --build $(COMPACT_BASE) --signoff $(COMPACT_SIGNOFF) \
	  --macro-lef $(KIT_LEF)/fakeregfile_128x64.lef --release1-pins flow/pins_release1.tcl \
	  $(addprefix --outline ,$(COMPACT_OUTLINES))

# SUPPLY STRAPS OVER THE MACROS
# Width of each net's upright M7 and M9 straps over each register file, from the routed DEF.
.PHONY: macro-straps

macro-straps: $(FINAL_DEF)
	python3 scripts/macro_straps.py $(FINAL_DEF)
