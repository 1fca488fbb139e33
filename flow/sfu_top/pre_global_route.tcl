# The reset gates' paths run through the clear arcs of the synchronizers'
# flops. The SDC sets this variable, but the stage reads the SDC that the tree
# stage wrote, which leaves it out, so repair after global routing would no
# longer see those paths.
set ::sta_preset_clear_arcs_enabled 1

# settings of the router in use, named by the tools' make include
source $::env(ROUTER_SETTINGS_TCL)
