# Final report
# Leakage recovery runs on the routed database ahead of the final report and the GDS.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_leakage.tcl
