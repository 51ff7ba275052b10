# ============================================================================
#  port_latency.tcl    Port-register clock insertion of the slice
# ============================================================================

# Mean insertion from the slice's clock pin to each group's registers, in
# ps at SS and FF, as the specification states them for the chip's clock
# tree. Each mean must lie within the tolerance and each group's spread at
# SS and FF within the spread limit.
set port_groups {
    bc   {clk  {bc_valid bc_ready bc_data[*]}}
    rec  {clk  {rec_valid rec_ready rec_data[*]}}
    ahb  {hclk {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hrdata[*] hreadyout hresp irq}}
}
set port_latency {
    bc   {slow 427.8 fast 250.2}
    rec  {slow 418.9 fast 244.9}
    ahb  {slow 153.8 fast 85.2}
}
set port_latency_tolerance 10.0
set port_latency_spread    20.0
