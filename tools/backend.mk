# Tools of the back end's own checks (tools/README.rst)

# four-state simulation of a netlist from unknown state: the command takes a file list,
# then the top option and the top's name
FOUR_STATE_SIMULATE := poppy sim -nospecify --seed 1 -f
FOUR_STATE_TOP := --top
