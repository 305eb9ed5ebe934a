# Tool command lines of the flow. Everything outside tools/ names only these variables.

THREADS ?= 4

SYNTH       = gatesyn tools/synth.tcl
PNR         = laypnr -threads $(THREADS) -no_splash -exit
PNR_VERSION = laypnr -version
IMAGE       = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
LAYOUT_CHECK = openroad -no_init -no_splash -exit
STREAM      = klayout -zz
TIMER       = sta -no_init -no_splash -exit
LAYOUT_TIMER = openroad -no_init -no_splash -exit
