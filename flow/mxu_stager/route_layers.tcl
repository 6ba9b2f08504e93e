# Stager global routing layers

# Derate the routing layers by 10% instead of the platform's 25%
# The thermal sensor's keep-out closes M1 to M6 over 15 of the stager's 40.5 um, so every
# net between the stager's west and east part crosses the remaining 25 um. At the platform's
# derating that cut overflowed by 2,331 on the clock tree's database, at 10% by 39.
set_global_routing_layer_adjustment M2-M6 0.10
