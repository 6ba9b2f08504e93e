# Quadrant clock pin 250 ps late

# Set the top's wire into the clock pin of u_quadrant3 to 250 ps, some 240 ps more than a
# routed wire takes, so that all the quadrant's flops and SRAM clock pins arrive that much late.
proc edit_design {} {
    set outside [get_nets -of_objects [get_pins u_quadrant3/core_clk]]
    set driver [get_ports -quiet -of_objects $outside]
    foreach pin [get_pins -of_objects $outside] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
            set driver $pin
        }
    }
    set count 0
    foreach pin [get_pins -of_objects [get_nets u_quadrant3/core_clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            set_assigned_delay -net -from $driver -to $pin 250
            incr count
        }
    }
    puts "edit: $count clock loads of u_quadrant3 delayed by 250 ps from [get_full_name $driver]"
}
