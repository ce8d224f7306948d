# Routing settings

# global route: the platform's layer adjustment
export FASTROUTE_TCL = $(PROJECT)/flow/global_route.tcl

# timing and skew on global-route parasitics
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/post_global_route.tcl
