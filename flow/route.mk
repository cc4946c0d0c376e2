# Global and detailed routing
# The platform's layer adjustment and clock layers (M4 to M7) stand.
