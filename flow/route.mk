# GLOBAL ROUTE AND ANTENNAS
# Repair again on global-route parasitics, then the antenna passes.
export SKIP_INCREMENTAL_REPAIR      = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final_report.tcl
