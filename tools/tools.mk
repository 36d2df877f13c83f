# Tool commands of the build; the rest of the Makefile names only these variables.

# synthesis
SYNTH_TOOL ?= gatesyn
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# place and route, OpenROAD's Tcl
PNR_TOOL ?= laypnr
PNR = $(PNR_TOOL) -exit

# pictures of layouts
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
