# Global and detailed routing
# The platform's layer adjustment and clock layers (M4 to M7) stand.

# Closure ECO on the routed database
include $(PROJECT_DIR)/flow/eco.mk
