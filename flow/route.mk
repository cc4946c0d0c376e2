# Global and detailed routing
# The platform's layer adjustment stands. The clock layers come from cts.mk.

# Closure ECO on the routed database
include $(PROJECT_DIR)/flow/eco.mk
