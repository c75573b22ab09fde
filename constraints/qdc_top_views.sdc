# The hand-off timing views take the clocks alone. Drivers, loads, derates, uncertainty and the
# crossings belong to the parent's constraints, and the timing model would count a driving cell into
# every arc. scan_en stays free, so that the views carry the shift arcs as well.
create_clock -name core_clk -period 740.7 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
