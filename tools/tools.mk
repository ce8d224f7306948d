# Tool invocations

# synthesis
SYNTH_TOOL    = TMPDIR=/tmp gatesyn
SYNTH_SCRIPT  = tools/synth.tcl

# place and route, through OpenROAD-flow-scripts
LAYOUT_EXE    = /usr/local/bin/laypnr

# pictures and DEF reading for checks
OPENROAD      = openroad

# equivalence of the placed netlist with the RTL
include tools/equivalence.mk

# revision B: guard synthesis, repair hook and equivalence
include tools/eco.mk
