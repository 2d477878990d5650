# Tool commands of the compact derivative's synthesis, read by flow/flow.mk in place of those of tools/tools.mk

SYNTHESIZE = gatesyn --run-record $(@D)/synth.run.json tools/synth_compact.tcl
SYNTH_SCRIPT_FILES = tools/synth_compact.tcl tools/compact.mk
