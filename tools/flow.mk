# ==============================================================================
#  flow.mk
#  Tool names and invocations for the flow's rules
# ==============================================================================

SYNTH       := gatesyn
PLACE_ROUTE := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

# Synthesis takes the output folder, EQ_TAPS ("default" keeps the RTL's) and
# the RTL files.
SYNTH_RUN   := $(SYNTH) tools/synth.tcl

# A layout stage is one OpenROAD Tcl script, run to its end.
LAYOUT_RUN  := $(PLACE_ROUTE) -exit

# Pictures of a layout come from OpenROAD, which draws without a display.
DRAW        := openroad
DRAW_RUN    := QT_QPA_PLATFORM=offscreen $(DRAW) -no_init -exit

# OpenROAD's rule checker, which sign-off's routing check runs, lists the nets
# under its markers (scripts/route_markers.tcl).
RULE_CHECK_RUN := openroad -no_splash -no_init -exit

# The router routes listed nets of a routed DEF again.
REROUTE_RUN := $(PLACE_ROUTE) -exit tools/reroute_nets.tcl
