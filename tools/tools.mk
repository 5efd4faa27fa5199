SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# a new version of a tool redoes every stage that it runs
SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version 2>&1 | head -1)
LAYOUT_VERSION := $(shell $(LAYOUT) --version 2>&1 | head -1)

# $(call synthesize,OUTPUT FOLDER,LOG)
# a level reads its hardened blocks as black boxes from LEVEL_BLACKBOXES
synthesize = OUT_DIR=$1 BLACKBOXES="$($(notdir $1)_BLACKBOXES)" $(SYNTHESIS) tools/synth.tcl > $2 2>&1

# $(call layout,SCRIPT,LOG)
# the flow calls the tool's own options through the procs of layout.tcl
layout = LAYOUT_HOOKS=tools/layout.tcl $(LAYOUT) -exit -no_splash -threads $(THREADS) $1 > $2 2>&1
