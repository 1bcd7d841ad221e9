# Delphinus-MOD clock tree, routing and finishing

# Global route: diodes at the lanes' edges first
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/delphinus_mod/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/delphinus_mod/post_global_route.tcl

# Final: the lanes' layout
export ADDITIONAL_GDS += $(LANE)/6_final.gds

# Route: the shared repair after detailed routing, with the same allowance
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/delphinus_mod/detail_route.tcl
