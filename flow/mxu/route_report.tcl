# Top clock groups at the end of the routing stage's global route

# The groups were balanced on the stage's first global route (flow/mxu/route_balance.tcl); the
# flow's repairs and their incremental routes followed. This reports where they stand on the
# global route that detailed routing takes.
::mxu_balance_report "at the end of global routing"
