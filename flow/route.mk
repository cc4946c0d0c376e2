# Global and detailed routing
# The platform's layer adjustment and clock layers (M4 to M7) stand.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_trunks.tcl
