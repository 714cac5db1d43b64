# Finishing settings

# Fillers close the rows after routing. Decap cells are left out, because added after
# routing they can break spacing to the wires. Each threshold voltage has its own fillers.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# cells with no logic, left out of the final netlist
set physical_cells {TAPCELL* FILLER* DECAP*}

# macros without a layout in the kit, merged as empty cells
set empty_cells {fakeram.* fakeregfile.*}
