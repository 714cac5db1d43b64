# Tools of the flow: synthesis, layout and equivalence (tools/README.rst)

# synthesis: tools/synth.tcl OUT_DIR SDC RTL..
SYNTHESIZE := gatesyn tools/synth.tcl

# a layout step: one Tcl script of OpenROAD commands, which exits at its end
LAYOUT := laypnr -exit

# equivalence of a netlist with the RTL: tools/eqcheck.sh NETLIST STAGES WORK_DIR RTL..
# The ready flops' clear pins are driven by registers of their own clock, so a clear that
# ends at a clock edge is taken as settled before it, as the removal checks hold it.
EQUIVALENCE := RACE=hold tools/eqcheck.sh

# negative control: tools/eqcheck_refute.sh POINT DATABASE STAGES WORK_DIR RTL.., passes only
# on a counterexample at the output port POINT
EQUIVALENCE_REFUTE := RACE=hold THREADS=4 tools/eqcheck_refute.sh

# the netlist for equivalence, without the scan outputs: tools/functional_netlist.tcl
FUNCTIONAL_NETLIST := laypnr -exit tools/functional_netlist.tcl

TOOL_VERSIONS := gatesyn --version && laypnr -version && eqcheck --version

# the testbench in the simulator: $(SIMULATE) FILE_LIST --top TOP PLUSARGS..
SIMULATE := poppy sim --seed 1 -f
