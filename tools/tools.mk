# Tool commands of the build; the rest of the Makefile names only these variables.

# synthesis
SYNTH_TOOL ?= gatesyn
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# place and route, OpenROAD's Tcl
PNR_TOOL ?= laypnr
PNR = $(PNR_TOOL) -exit

# pictures of layouts
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# four-state simulation of the reset check, from X and from a random start state
XPROP_SIM = poppy sim --top bshe_xprop_tb -f
XPROP_RANDOM = --two-state=random:7 --two-state-module bshe

# layout commands that OpenROAD lacks, sourced by every layout stage
PNR_HOOKS ?= tools/layout_hooks.tcl
