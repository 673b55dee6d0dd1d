# SYNTHESIS AND LAYOUT COMMANDS
# Every call pins its thread count, so that runs repeat exactly.
THREADS ?= 8
SYNTH = gatesyn tools/synth.tcl
SYNTH_EFFORT ?= medium
PNR = laypnr -exit -no_splash -threads $(THREADS)

# EQUIVALENCE
EQUIV_TILE = tools/eqcheck_tile.sh
EQUIV_TILE_FILES = tools/eqcheck_tile.sh tools/eqcheck_tile.yaml
EQUIV_TOP = tools/eqcheck_top.sh
EQUIV_TOP_FILES = tools/eqcheck_top.sh tools/eqcheck_top.yaml
