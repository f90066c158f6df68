# the router's recovery for detailed routing after a functional change
ECO_ROUTE_TCL = tools/eco_route.tcl
export ECO_ROUTE_TCL
