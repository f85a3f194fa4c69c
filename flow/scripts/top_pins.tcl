# clk ahead of the grid
# clk goes in before the grid, which keeps the M7 straps clear of it, and every other pin after the
# first placement, as in release 1.3, so that the grid and the supply pins come out as they did then.
set interface_ports clk
source [file join [file dirname [info script]] interface_pins.tcl]
